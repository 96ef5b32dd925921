slc_bank: clock tree, routing and sign-off at 938 ps
====================================================

These runs take the placed bank through the clock tree, routing and the final
layout to its GDS and the views for the top (``make final-bank views-bank``).
Seven runs decided the flow, bank-cts-1 and 2 and bank-route-1 to 5, all on
the RTL of commit 2c9ce11. Bank-route-6 is the same flow on the frozen RTL
(b2b50e3, with the assertion change of 2e4a291, which leaves the netlist as
it was), bank-route-7 repairs the scan enable's tree and signs off, and
bank-route-8 cuts its supply pins into pieces for the top's grid. The picture
is ``slc_bank_final.png`` (``make image-final-bank``, run bank-route-8).

Result
------

Run bank-route-5 is routed with no router marker, and sign-off finds setup
and hold met in both modes at all three corners. Slack is at SS for setup and
at FF for hold, on propagated clocks.

================================================= ========= ========= =========
figure                                            route-3   route-4   route-5
================================================= ========= ========= =========
setup WNS, SS, extracted (ps)                     +57.9     +54.5     +38.8
setup WNS, SS, sign-off (ps)                      +54.1     +51.0     +37.6
setup TNS, SS (ps)                                0         0         0
hold WNS, FF, extracted (ps)                      +1.2      +13.3     +12.8
hold WNS, FF, sign-off (ps)                       -1.65     +10.1     +12.7
gcell edges over the global router's reserve      109       109       203
router markers after detailed routing             0         0         0
logic cells (taps and fill aside)                 37,492    38,716    39,011
SLVT share                                        11.4%     10.8%     13.5%
utilization (cells, taps and macros over core)    55.1%     55.3%     55.3%
================================================= ========= ========= =========

The clock tree of bank-route-5 has 382 BUFx12 in SLVT. As sign-off measured
it, its skew is 36.7 ps and its mean latency 292.8 ps at SS (227.1 at TT,
191.3 at FF). The clock-pin slew is 38.2 ps at TT (limit 60), and the port
registers lie within 13.9 ps of the mean (limit 46.9).

Stage times on 8 threads, for bank-route-5 on a quiet machine: synthesis 12 s,
floorplan and placement 29 s, clock tree 21 s, routing 44 s, final layout and
GDS 87 s, views 16 s, early views 12 s.

SRAM clock pins
---------------

In bank-cts-1 we took the SRAMs' clock pins off the clock net before the
tree, as had helped at another top on this kit, and hung each one afterwards
on a buffer of its own, fed from the net above the leaf buffer nearest to it.
The western data pairs have no register within about 100 um, so those
buffers drove long wires, and the SRAMs were clocked up to 200 ps after the
registers::

    before repair
    slow     setup  -135.3  tns    -974.5  hold   -97.4  hold tns   -6979.6
    fast     setup   162.0  tns       0.0  hold   -99.7  hold tns  -37705.3

In bank-cts-2 the SRAM pins stay on the clock net as plain sinks of the one
tree. The layout tool then balances them with the registers, and the SRAMs
lie inside the registers' spread.

====================================== ============== ==============
figure (SS, placement parasitics)      bank-cts-1     bank-cts-2
====================================== ============== ==============
register latency (ps)                  250 to 283     304 to 337
SRAM clock arrival (ps)                243 to 482     283 to 354
hold WNS at FF before repair (ps)      -99.7          -47.4
hold buffers added                     2,836          1,511
setup WNS after repair (ps)            +2.3           +27.7
====================================== ============== ==============

Routing
-------

Bank-route-1 stopped at detailed routing, because 4,872 pins of the data and
check macros lay between M4 tracks. The pins are M4 squares at 0.012 um past
a multiple of 0.048 um in the macro, and the rows are 0.27 um, so only every
eighth row puts them on a track. The floorplan now moves each macro row down
to the next such row (at most 1.9 um).

Bank-route-2 routed with seven markers, all M4 spacing between the data pairs,
which stood back to back 0.02 um apart. The pairs now stand 4 um apart (the
two halos), which narrows the pair channels from 16.4 to 12.9 um. Filling
then stopped for want of LVT and SLVT fill cells, since each flavour has its
own implant layer. Fill now takes the DECAP and FILLER cells of all three.

Bank-route-3 routed clean and gave the first GDS. Sign-off then found hold at
FF 1.65 ps short on one input, ``din_data[202]`` to ``data_in[202]``, where the
flow's own extraction read +1.2 ps. Hold on the extracted routes read about 9
ps worse than on the global routes, after which the repair had aimed at 10
ps. Bank-route-4 adds a last repair on the extracted routes, which reroutes
what it changes: 1,224 hold buffers took hold at FF from +1.2 to +13.3 ps and
setup at SS from +57.9 to +54.5 ps, with no router marker::

    detailed route: 0 DRC markers
    detailed route, extracted
    slow     setup    54.5  tns       0.0  hold    30.7  hold tns       0.0
    fast     setup   175.9  tns       0.0  hold    13.3  hold tns       0.0

The floorplan check (``make check-bank``) then failed on the placement of
bank-route-4, because placement repair had put a CKINVDCx20 between two
flops of scan chain 0, and the check traces chains through BUF, INV and HB
cells only. The clock inverters are now kept out of the whole flow. That moved
synthesis by two cells (27,738) and gave bank-route-5, whose four chains
trace whole (1,671, 1,671, 1,671 and 1,669 flops) and which meets timing
with less setup slack (+38.8 ps extracted, against +54.5).

The global route of bank-route-5 ends with 203 gcell edges over the capacity
that is left after the 25% reserve for detailed routing, by 209 tracks in all
(140 of them on M6), and with free tracks on each of those edges. On the
routes of bank-route-4, a reserve of 10% counted none, but then 1.2% of the
die was over what detailed routing can fill, against 0.2% at 25%, so we kept
the kit's 25%.

Views for the top
-----------------

``build/slc_bank/views_cts`` holds a first set from the clock tree stage, with
wires estimated from the placement, and ``build/slc_bank/views`` the set from
the final layout: the abstract ``slc_bank.lef``, the timing models
``slc_bank_ss.lib``, ``slc_bank_tt.lib`` and ``slc_bank_ff.lib``, the scan
netlist ``slc_bank.v``, ``slc_bank.spef`` and ``slc_bank.sdc``. Each model is
written in a session with its one corner loaded, from the bank's constraints
less ``set_driving_cell``. The clock-to-output of ``dout_data[0]`` at the
least clock slew and load reads 418, 313 and 255 ps at SS, TT and FF. The kit
has one set of extraction rules, so one SPEF serves all corners. The abstract
closes every layer from M1 to M6 inside a strip of 1 um along the die's edge,
where it keeps the drawn shapes, so that the top reaches the pins on M5 from
the south.

Hold inside the bank reads 4 to 6 ps worse in flat timing of the slice, so
the bank keeps a hold margin of 10 ps in its repairs, and setup a margin of 37
ps for the step from 938 to 901 ps. At sign-off of bank-route-5, setup holds
+37.6 ps at SS, on an input from its pin to its register, and hold +12.7 ps
at FF, between two registers of the control unit.

Sign-off
--------

Bank-route-7 is bank-route-6's flow with the scan enable's tree repaired after
the clock tree and on the global routes, with its case analysis lifted for
those repairs. Its RTL is that of commit 4831778, whose one change since the
freeze (the W buffer's gate enable) lies in the hub, so the bank's netlist is
the same. The route stage's report::

    global route, after repair
    slow     setup    37.3  tns       0.0  hold    26.6  hold tns       0.0
    fast     setup   167.6  tns       0.0  hold    10.6  hold tns       0.0
    detailed route: 0 DRC markers
    extracted
    slow     setup    37.4  tns       0.0  hold    33.7  hold tns       0.0
    fast     setup   175.6  tns       0.0  hold    13.8  hold tns       0.0

Its whole sign-off (``signoff run signoff/slc_bank.toml -j 4 --record``, 83
minutes on 4 threads beside the top's runs, ``build/signoff/slc_bank``) is the
bank's first pass::

    SIGNOFF PASS slc_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
      levels, goals, faults, record
    PASS  slack        setup/func/SS 0.033666 ns, din_data[219] to data_in[219];
          hold 0.012515 ns (worst of all corners)
    PASS  electrical   13 of 13 items passed
    PASS  clocks       slew/func/TT 36.274 ps (at most 60); port_skew/func/SS
          0.01748 ns (at most 0.0469)
    PASS  coverage     lines 99.907 % (1077 of 1078), branches 98.361 % (420 of 427)
    PASS  mutants      all 90 % (27 of 30), control 70 % (14 of 20)
    PASS  drc          ran 258 rules; 0 wires or cells missing from the GDS
    PASS  ir           drop/VDD 0.55043 % (at most 1), drop/VSS 0.53629 %
    PASS  power        126 mW on the run test=workload, mode func, corner TT

Nine mutants still survive with no better test (``mutants/mutants.csv`` of
the run), as in bank-route-6. The bench's twelve runs took 54 s of processor
time in the top's run beside it, against the 40 s that the check notes.

Supply pins in pieces
---------------------

Bank-route-8 is bank-route-7 with its supply pins cut after the power grid
(commit 1f7a9be). Each of the 29 M6 pins of a net, a strap across the whole
bank, becomes 37 pieces of 10.8 um, one M7 pitch of the top, 1,073 a net, so
that the top lands one strap of the net on every piece and sign-off takes a
bank's current in along its whole width. Nothing else changed, and the
routes, the repair and the figures of the route stage are bank-route-7's to
the tenth of a picosecond (setup +37.4 ps at SS, hold +13.8 ps at FF, no
marker). Its whole sign-off (``signoff run signoff/slc_bank.toml -j 6
--record``, 62 minutes, ``build/signoff/slc_bank``)::

    SIGNOFF PASS slc_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
      levels, goals, faults, record
    PASS  slack        setup/func/SS 0.033666 ns, din_data[219] to data_in[219];
          hold 0.012515 ns (worst of all corners)
    PASS  ir           drop/VDD 0.55043 % (at most 1), drop/VSS 0.53629 %
    PASS  drc          ran 258 rules; markers in drc/violations.txt
    PASS  mutants      all 90 % (27 of 30), control 70 % (14 of 20)
    PASS  coverage     lines 99.907 % (1077 of 1078)
    PASS  power        3 of 3 items passed (126.01 mW)

The bank's bench runs through the top's RTL, so the top's levels check took
this run as older than the RTL change of 480c725. The whole run was repeated
at commit 654fe7c (38 minutes on 12 threads) and again ended "SIGNOFF PASS
slc_bank: 27 passed", with the same figures. The bank's own drop is as
before, since sign-off feeds it over its pins either way. The picture ``slc_bank_final.png`` is of this run; it leaves the
pins out, whose 2,146 markers would cover the bank.

On a new machine with an empty ``build/``, ``make final-bank views-bank
gds-bank`` at commit 2a27252 (8 threads) rebuilt bank-route-8 from the
committed files in 5 minutes: the same slack at the end of the route
stage (setup +37.4 ps at SS, hold +13.8 ps at FF). Its whole sign-off there
(``signoff run -j 6 --record``, 55 minutes beside CI) again ended "SIGNOFF PASS
slc_bank: 27 passed" with the figures above, and wrote ``runs/signoff.csv``
unchanged. Its mutant verdicts equal those of a CI run of the same commit,
row for row.

The hub mends of 75ad6a4 change no bank RTL, so the layout stands, but the
bank's bench runs through the hub and its new cases. On another new machine
``make final-bank views-bank gds-bank`` rebuilt bank-route-8 in 6 minutes
(route stage setup +37.6 ps, hold +13.8 ps), and its whole sign-off at
commit 6485d7e (``signoff run -j 6 --record``, 26 minutes, beside the top's
layout and sign-off) ended::

    PASS  bench        15 of 15 items passed (the runs took 37.3 s)
    PASS  coverage     lines 99.907 % (1077 of 1078), branches 98.361 % (420 of 427)
    PASS  mutants      all 93.3 % (28 of 30), control 75 % (15 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 1454 s
    SIGNOFF PASS slc_bank: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Slack (+33.7 ps setup, +12.5 ps hold) and every other figure in
``runs/signoff.csv`` are unchanged but power, 126.005 mW on the new
workload run against 126.014. The surviving mutants are the same seven
(2, 28, 95, 98, 99, 100, 107).

The bench then gained ``low_priority_write`` and ``walk_under_misses``
(219,970 cycles). The whole sign-off at commit 499a232 (``-j 6 --record``,
beside the top's whole run) again ended "SIGNOFF PASS slc_bank: 27
passed" with the same figures, coverage and surviving mutants, and wrote
``runs/signoff.csv`` unchanged. Its bench took 42 s of processor time
beside the top's run ("over 40 s makes gatesim and mutants slow"), and
37.3 s in the function checks of the previous bench at a load of about 12.

The whole sign-off of bank-route-6 (``signoff run --record``, 48 minutes on 6
threads beside the top's drc, ``build/signoff/slc_bank``) ended::

    SIGNOFF FAIL slc_bank (not signed off): 22 passed; failed: bench, coverage,
      mutants, gatesim, electrical, record; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults
    FAIL  electrical   fail slew/func/SS: 10 pins over; worst
          u_tag/check_data[2][21]$_DFFE_PP_/SE 0.464 ns (at most 0.32)
    PASS  slack        setup/func/SS 0.025077 ns, din_data[205] to data_in[205];
          hold/func/FF 0.013054 ns
    PASS  coverage     lines 99.906 % (1059 of 1060), branches 98.349 % (417 of 424)
    PASS  mutants      all 90 % (27 of 30), control 70 % (14 of 20)
    PASS  drc          0 markers beyond the rules that stock blocks break
    PASS  ir           drop/VDD 0.55043 % (at most 1)

Bench, coverage, mutants, gatesim and record failed only on their rows in
``signoff/pending``, which nothing failed under any more and which are now
removed: every bench run passes on the RTL and on both netlists. The one
real miss is the slew of the scan enable's tree, which case analysis hides
from the flow's repair in function mode. Its clock tree measured 53.5 ps of
skew and 283.2 ps of mean latency at SS, and power was 126.0 mW on the
workload run. Nine mutants survived (listed in the run's
``mutants/mutants.csv``), four of them ``read_issued`` of the tag unit stuck
at one. They have no better test yet.

The runs of bank-route-3 to 5 follow.


The whole sign-off of bank-route-3 (61 minutes) failed on hold at FF, by
1.65 ps from ``din_data[202]`` to ``data_in[202]``, in both modes. Those of
bank-route-4 (42 minutes) and bank-route-5 (39 minutes) pass every check that
judges the layout. For bank-route-5 these are slack (setup +37.6 ps at SS,
hold +12.7 ps at FF), clocks, electrical, routing (0 violations, no open or
short), drc (0 markers outside the rules that stock blocks break too), lvs,
placement, grid, ir (0.81%, limit 1.0%), power (126.2 mW), macros, equiv and
rtl. Its verdict is still FAIL, on items that the layout does not decide:

========================= ======================================================
item                      figure
========================= ======================================================
bench test=writes         last beat 14 cycles after the memory port's, 13
                          allowed (cycle 2933, case r1_misses_under_writes), on
                          the RTL, a run that the bench gained during this work
coverage                  stops on the same run
gatesim test=errors       an SRAM fault never injected (cycle 1403, case
                          r10_tag_errors), on the synthesized and the final
                          netlist alike
gatesim test=writes       the same failure as the bench's
mutants (open)            the run without a mutant fails test=writes
record                    ``runs/signoff.csv`` has no row for the bank yet
========================= ======================================================

Unchecked
---------

The SRAMs have typical views only, and no layout, so drc and lvs take them
as their LEF pins. The drc deck ran on 132 of the die's 656 windows. The
early views in ``views_cts`` have not been read by the top's flow, and flat
timing of the slice with these views has not been run.
