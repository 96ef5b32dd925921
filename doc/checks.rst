Larissa-SLC layout checks
=========================

The slice is laid out as two levels. ``slc_bank`` is hardened once and
placed eight times, and ``slc_top`` holds the hub, the spine and the eight
bank instances. Sign-off judges each level on its own. At the top it times
the banks by their Liberty views and counts the skew of the top's own
registers only, and it does not know the floorplan targets of the
specification. The checks here cover that ground. Each one is a make
target that prints its figures and ends with a one-line verdict (``PASS``
or ``FAIL``), and it exits nonzero on a miss. A check that cannot run, for
a missing file, a line it cannot read or a crash of the layout tool,
fails as well.

=================== ===================== ============================================ ================
target              holds                 limit, from "Larissa-SLC specification"      report
=================== ===================== ============================================ ================
check-flat-timing   setup and hold slack  no negative slack at SS and FF, in modes     flat_timing.txt
                    of the flat hierarchy func and shift (section Clocking)
check-clock-skew    clock arrival at      all registers of both levels within 100 ps   clock_skew.txt
                    every register and    of each other, measured flat (section
                    SRAM clock pin        Clocking), SRAMs included here
check-slvt          SLVT share per level  32% of each level's cells (section Budgets)  slvt.txt
check-bank-area     bank utilization and  54% within the bank's tolerance, and plain   bank_area.txt
                    channels between the  channels of at most 12 um between banks
                    top's banks           (section Floorplan)
check-ir            static drop per net   bank 1.0%, top 2.0% of the supply (section   ir.txt
                    and level             Power grid)
=================== ===================== ============================================ ================

``make layout-checks`` runs all five and goes on after a failure. The
reports are written to ``build/checks/``, together with the session logs
and the layout tool's own path reports. On the placed top and the routed
bank of 20 December the five took two to four minutes on 8 threads,
depending on the load of the machine, most of it in the four flat timing
sessions of 20 to 30 s each.

Inputs
------

By default the checks read the routed databases that the flow leaves in
each level's build folder (``6_final.v``, ``.def``, ``.odb`` and
``.spef``). They never build them, so a missing file fails the check
rather than starting the flow. Every input is a make variable.

===================== ============================== ===============================================
variable              default                        use
===================== ============================== ===============================================
``CHECKS``            ``build/checks``               folder of the reports
``CHECK_STAGE``       ``6_final``                    stage whose files are read at both levels
``CHECK_BANK``        ``build/slc_bank/6_final``     bank files, without their extension
``CHECK_TOP``         ``build/slc_top/6_final``      top files, without their extension
``CHECK_BANK_SPEF``   ``$(CHECK_BANK).spef``         bank parasitics, read once for each instance
``CHECK_TOP_SPEF``    ``$(CHECK_TOP).spef``          top parasitics
``CHECK_BANK_LEF``    ``$(TOP_BANK_LEF)``            bank abstract that gives the outline of the banks
                                                     at the top, the one the top's flow takes
``CHECK_PARASITICS``  ``extracted``                  ``estimated`` to take both from the placement
``CHECK_CLOCK``       ``propagated``                 ``ideal`` for a look at data paths before a tree
===================== ============================== ===============================================

A SPEF named under ``$(CHECKS)/estimated/`` is written from that level's
database by ``estimate_parasitics -placement``, so the checks also run
before routing. For example, the placed databases of both levels are
checked with::

    make layout-checks CHECKS=build/placed CHECK_STAGE=3_place CHECK_PARASITICS=estimated

and a routed bank under a placed top with::

    make layout-checks CHECK_BANK=build/slc_bank/6_final CHECK_TOP=build/slc_top/3_place \
        CHECK_TOP_SPEF=build/checks/estimated/slc_top.spef

Note that a placed design has no clock tree. With propagated clocks its
timing and skew then show the delay of one unbuffered clock net, so they
only tell whether the session runs. With ``CHECK_CLOCK=ideal`` the slack
of the data paths is meaningful, but both checks fail on purpose, because
nothing was timed through a tree.

Flat timing
-----------

The top's netlist and the bank's netlist are linked together, and the
bank's SPEF is read once for each of the eight instances
(``read_spef -path u_bank0`` and so on), then the top's own SPEF. A net
that crosses a bank's pins gets both halves of its wiring. Each corner and
mode is a session of its own in the layout tool (``flow/checks/flat.tcl``),
so that no corner's libraries leak into another's delays.

====== ==================================================
corner libraries
====== ==================================================
ss     SS cells of the R, L and SL flavours, SRAM views
ff     FF cells of the R, L and SL flavours, SRAM views
====== ==================================================

Each corner is timed in both modes, with ``constraints/slc_top.func.sdc``
and ``constraints/slc_top.shift.sdc`` and the clocks propagated. The
SRAMs have a typical view only. The top's SDC names no SRAM, so the
session repeats the bank's derate of their cell delays (0.90 early, 1.10
late). The parasitics are read before the SDC, because the SDC takes its
port budgets from the mean clock arrival once the tree is built.

The table gives the worst setup and hold slack and the total negative
slack of each session. A negative worst slack in any session fails the
check. So does a session timed with ideal clocks, and one in which more
than 1% of the nets have a driver without parasitics, which happens when a
SPEF does not belong to its netlist. A SPEF of the wrong level is refused
by the layout tool outright, which also fails the check.

Clock skew
----------

From the two function-mode sessions, the check takes the clock arrival at
the clock pin of every register and SRAM of both levels, midway between
the early and the late arrival so that the derates do not count as skew.
Clock gates are not sinks and are left out. The spread, latest less
earliest over all sinks, must stay within the limit at each corner. The
report also gives the spread of the top's registers, of each bank's
registers and of each bank's SRAMs, and the pins at both ends. A register
clock pin that gets no clock fails the check. The layout tool's own
``report_clock_skew`` and ``report_clock_latency`` figures are in the
session's path report for comparison.

SLVT share
----------

The COMPONENTS of each level's DEF are counted by their flavour suffix
(``_R``, ``_L``, ``_SL``). Taps, fill and decap cells are left out, and so
are macros and banks. The share of SL cells must not exceed
``SLVT_SHARE_MAX`` of the level's flow settings.

Bank utilization and channels
-----------------------------

The specification sets two targets for the area of the slice. Each bank
should be 54% utilized, and two banks side by side in a row should leave a
plain channel of no more than 12 um between them. The first is read from
the bank's DEF and the second from the top's.

The utilization is the area of the cells, taps and macros over the core
(the die less ``CORE_MARGIN`` on each side). Fill and decap cells are left
out, because they take only the room that is left over. The 54% is a
target and not a ceiling, so the figure must lie within
``UTILIZATION_TOLERANCE`` points of the bank's ``CORE_UTILIZATION``, above
or below. The rule and its code are those of the floorplan check.

For the channels, each bank instance in the top's DEF gets the outline of
the bank's abstract, turned by its orientation (``R0``, ``MX``, ``MY`` and
``R180`` keep the width and height). A bank is on the west or the east
side by whether its outline lies west or east of the die's center. For
each bank the check takes the nearest bank on the same side that overlaps
it in y, and the gap in x between the two outlines must not exceed the
top's ``BANK_CHANNEL_MAX``. With two rows of four this gives four
channels. Two banks that overlap fail as well, and so does a bank across
the die's center. The spine channel between the rows and the gap across
the hub in each row are reported for information only. The top's DEF must
hold exactly eight banks, and every statement of its COMPONENTS section
must be readable. Otherwise the check fails as one that cannot run.

The channels inside the bank, such as those of about 10 um between the
data macros of a pair, are not a requirement and are not checked.

The run of ``make check-bank-area CHECK_TOP=build/slc_top/3_place`` on
20 December, with the bank routed at 06:13 and the top placed at 05:52,
gave these figures.

===================================== ============
figure                                value
===================================== ============
bank utilization (target 54 +- 3)     55.3%
four plain channels between banks     11.448 um
spine channel                         48.060 um
gap across the hub, both rows         96.984 um
===================================== ============

Static IR drop
--------------

Each level gets a session of its own (``flow/checks/ir.tcl``) with the
typical-corner cells, one toggle rate of 0.15 on every net and the clock
of the function-mode SDC. The SRAMs draw the estimated powers of the
bank's sign-off limits, and each bank instance at the top draws the
bank's total from its own session, in place of what their Liberty views
give. M8 and M9 get the resistance of the kit's extraction rules, because
the platform gives them none.

The bank is fed where the top's M7 straps cross its M6 supply pins. The
top lays its own straps over each bank, one of each net every 10.8 um, with
VDD 2.7 um right of the bank's middle and VSS 2.7 um left of it, so the
straps stand at one offset in the frame of a bank placed as drawn and at
another in that of a mirrored one. The bank is analysed once for each and
the worst drop counts. The top is fed at the points of the sign-off's bump
list, every 2 um along each M9 strap under a bump.

The drop of a net is the largest difference between its supply and the
voltage at an instance pin, taken from the voltage file of the analysis.
It is given in mV and in percent of the 0.7 V supply, against the
``ir_drop_pct`` of the level's sign-off limits. The specification states
the same shares at 0.63 V (6.3 mV for the bank and 12.6 mV for the top),
which is about 10% tighter than the percentage of 0.7 V, so the mV column
is worth reading against those figures too.

Bad inputs
----------

``make check-layout-cases`` runs ``tests/test_layout_checks.py`` in a few
seconds. It feeds each judging script the cases in ``tests/fixtures/``
and expects every good case to pass and every bad one to fail on its own
fault.

=================================== ===================================================
case                                expected
=================================== ===================================================
four sessions that meet             flat timing passes
a hold miss at ff in mode func      ``ff func: hold misses by 3.2 ps``
a session missing                   cannot check, no session of ff shift
a figures line cut short            cannot check
arrivals within 75 ps               clock skew passes
one bank's registers late           ``the arrivals spread over 131.1 ps``
30% SL cells                        SLVT passes
40% SL cells                        ``slc_bank is 40.0% SLVT``
a DEF cut off in COMPONENTS         cannot check
a bank at 18.6% (target 20 +- 3),   bank area passes
channels of 12 um
two macros on a small die           ``34.5% is not within 3 points of 20%``
one macro on a large die            ``6.2% is not within 3 points of 20%``
one bank 8 um too far east          ``u_bank4 to u_bank6 is 20.000 um, over 12 um``
seven banks at the top              cannot check, 7 bank instances
a top line cut short                cannot check, cannot read line 13
no bank DEF                         cannot check the bank's utilization
drops of 0.6% and 0.5%              IR passes
a hot spot of 1.53% on VDD          ``slc_bank VDD: 1.53% is over 1%``
no analysis of VSS                  cannot check
the bumps of the sign-off list      2,142 VDD and 2,244 VSS feed points
the bump grid, made afresh          the same counts
both lists compared                 equal
=================================== ===================================================

The layout sessions themselves fail on their inputs as the layout tool
does: a missing netlist, database or SPEF ends the session, and so does a
SPEF of the wrong level or an SRAM or macro without a power figure.
