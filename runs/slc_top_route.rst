slc_top: clock tree, routing and final layout
=============================================

These runs take the top from placement through its clock tree, routing and
final layout to a GDS with the banks' own layouts in it (``make cts-top
route-top final-top gds-top``). The banks come in by the routed bank's views
and GDS (``TOP_BANK_VIEWS_FROM=routed``, the default). Runs top-route-1 to 4
place the 54,096-cell synthesis of top-place-2 (RTL 7bc9235) and judge it at
global route. Runs top-route-5 to 8 go to the GDS on the RTL of commit
3555043, which takes ``up_rready`` off the hub's decision paths, and
top-route-9 on the frozen RTL (b2b50e3 and 2e4a291), which also takes it off
the R output register's clock gate enables.

Result
------

Top-route-17 is the current layout: the RTL of 75ad6a4 (the hub mends) on
the views of bank-route-8, with the flow of top-route-16 and an ECO stage
that now mends hold behind its clock pads (section Top-route-17 below). Its
whole sign-off at commit 499a232 ends SIGNOFF FAIL with 27 checks passed:
slack (setup +22.7 ps at SS, hold +12.0 ps at FF), port register skew
(26.0 ps against 46.9 ps), the register check against the RTL, IR (0.91%
and 0.54%), drc and lvs pass, size is open (55,748 cells), and levels
failed because the bank's run had not ended when the top's began (below). The own checks miss flat timing (setup
-26.8 ps at SS) and the clock spread across the hierarchy (106.0 ps at SS,
51.1 ps at FF, against 100 ps). SLVT is 21.8% and IR 1.53% and 1.75%.

Top-route-16 came before, on the RTL of 480c725: sign-off setup +30.0 ps
and hold +8.5 ps, port skew 22.9 ps, flat timing +44.3 ps and a clock
spread of 96.2 ps at SS.

Top-route-10 and 11 came before, on the RTL of 4831778:

=============================================== ============ ============
figure                                          top-route-10 top-route-11
=============================================== ============ ============
cells synthesized                               57,220       57,220
hub tree and padding cells                      LVT, RVT     SLVT, SLVT
setup WNS / TNS, SS, behind the tree (ps)       -32.8 / -831 -37.4 /
                                                             -1,173
setup WNS, SS, global route, after repair (ps)  -37.5        -3.5
setup WNS, SS, extracted (ps)                   +9.8         +12.0
setup WNS, SS, sign-off (ps)                    +22.5        +23.5
hold WNS, FF, extracted (ps)                    +10.0        +12.2
hold WNS, sign-off (ps)                         +2.8         +12.2
gcells over the reserve, global route behind    12           1
the tree
router markers after mending                    0            0
clock spread, all sinks, SS / FF (own check)    112.8 / not  97.3 / 42.6
                                                kept
flat timing, hold at SS (ps)                    -32.2        -5.8
SLVT share                                      not kept     31.5%
=============================================== ============ ============

With RVT padding ahead of an LVT tree (top-route-10), the hub's registers
sat some 50 ps after the banks' registers at SS and 28 ps before them at FF,
since RVT slows down more towards the slow corner than the banks' SLVT tree.
The padding targets the banks' latency at SS only, so the gap at the other
corner shows as hold at the ports in flat timing and as 2.8 ps of hold at
sign-off. With the hub's tree and padding in SLVT the two move together. The
SLVT share rose from 18.7% to 31.5% (limit 32%), most of it in the repair's
rebuffering, and is close to its limit.

Top-route-12 to 15
------------------

These runs bring in the bank's supply pins in pieces (bank-route-8), the
top's own M7 grid over the banks and six rows of bumps, the RTL change of
commit 480c725 for sign-off's register check, and synthesis at high effort.

Top-route-12 is top-route-11's RTL (4831778) on bank-route-8 with the new
grid. It routed with no marker, at setup +20.3 ps at SS and hold +12.2 ps
at FF (extracted), so the grid costs no timing. ``make check-ir`` on it read
2.84% on VDD and 3.10% on VSS with the three rows of bumps, and 1.53% and
1.75% with six rows (specification, section Power grid).

Top-route-13 takes the RTL of 480c725, which defines reads past the last
line of the accept stage's arrays and lets registers pair by name. Its
synthesis at medium effort had 56,560 cells and missed its own estimate of
the clock by 48 ps (43 ps before). After layout it missed setup by 33.6 ps
at SS (TNS -736 ps), on paths from ``up_arlen``, ``up_awlen`` and
``up_awvalid`` through the request checks into the AR and AW queues and the
retry arbiter. The worst one::

    422.1 1094.1 ^ input external delay
      5.6 1099.7 ^ up_arlen[6] (in)
      ...  (14 cells, six of them rebuffers)
      0.1 1473.9 ^ u_upstream/queue[1][58]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
     -28.1 1480.8   clock uncertainty
     -40.5 1440.3   library setup time
    -33.6   slack (VIOLATED)

The input delay counts from the late arrival of the reference register that
the constraints find nearest the mean, and the queue register captures at
its early arrival, so a port path pays the tree's whole OCV (about 80 ps at
630 ps of latency) with no reconvergence credit. The top's registers spread
from 558 to 647 ps at SS (1% to 99%, top-route-14), so the clock tree is not
the cause, and 380 ps of logic from the pin did not fit in what is left.
Top-route-14 adds pads ahead of the hub's leaves that come over 30 ps ahead
of the mean (20 leaves, 26 pads) and read -26.1 ps (sign-off -17.6 ps,
``build/signoff/top_r14_slack``, 22 endpoints). Top-route-15 synthesizes at
high effort (commit 7418f7d): 54,716 cells, the estimate met with 2 ps to
spare, and +34.2 ps of setup after layout.

=============================================== ============ ============ ============ ============
figure                                          top-route-12 top-route-13 top-route-14 top-route-15
=============================================== ============ ============ ============ ============
RTL                                             4831778      480c725      480c725      480c725
synthesis effort, cells                         medium,      medium,      medium,      high,
                                                57,212       56,560       56,560       54,716
setup WNS / TNS, SS, behind the tree (ps)       not kept     -90.7 /      -70.7 /      -29.9 /
                                                             -5,677       -1,464       -271
setup WNS, SS, global route, after repair (ps)  not kept     -41.5        -27.2        +31.8
setup WNS / TNS, SS, extracted (ps)             +20.3 / 0    -33.6 / -736 -26.1 / -298 +34.2 / 0
hold WNS, FF, extracted (ps)                    +12.2        +12.4        +12.6        +12.2
gcells over the reserve at global route         not kept     15           13           19
router markers                                  0            0            0            0
SLVT share (flow's count)                       not kept     not kept     22.9%        30.5%
=============================================== ============ ============ ============ ============

Top-route-16: ECO on the routed top
-----------------------------------

Top-route-15's sign-off found one spine register 49.1 ps ahead of the port
registers' mean at SS (limit 46.9 ps). It is the last flop of top scan chain
39, whose output drives ``scan_out[39]`` directly, and so the one spine
register on a port path. The tree is balanced on placement estimates, and
after routing every spine leaf arrives early: the spine stages' registers
read 569 to 611 ps at SS in sign-off, the port registers' mean 628 ps. Only
this one counts for the port skew.

Top-route-16 is top-route-15 with a new stage on the routed database
(``flow/slc_top/eco.tcl``, ``make eco-top``, commits 16a3c90 and 56a2015).
It extracts the routed top, finds the registers on port paths as the timer
sees them (3,737, the same count as sign-off's), pads at its clock pin each
one that comes more than 30 ps ahead of their mean, and places, routes and
extracts the edit. Its report (``build/slc_top/eco_clock.rpt``, the routed
edit's figures rounded here)::

    port registers 3737, mean clock arrival 628.2 ps at the slow corner (extracted)
    routed edit: overflow 0.0 edges 0 violations 0 setup 34.28 hold 10.87 tns 0.0
    g_spine[1].u_spine/hub_sts_mreq_write[1]$_DFF_P_    2 pads   564.9 ->   608.2 ps  (mean   628.2 ->   628.3)
    earliest port register now 20.1 ps ahead of the mean
    slow  setup worst     34.2   hold worst     24.7
    fast  setup worst    221.0   hold worst     11.3

The arrival here is the mean of early and late, 10 ps earlier than the
figure that sign-off gives for the same pin. Hold at FF reads 11.3 ps after
the edit (12.2 ps before), between two data registers of the east spine
stage (``g_spine[1].u_spine/din_data[3]`` to ``din_data[19]``). Rerun at 8
threads after the hooks moved into ``tools/``, the stage gave the same DEF
byte for byte.
The own checks on top-route-16 and bank-route-8 (``make check-flat-timing
check-clock-skew check-slvt check-ir layout-checks``) pass: flat timing
+44.3 ps setup and +3.8 ps hold at SS, +11.3 ps hold at FF, a clock spread of
96.2 ps at SS and 40.0 ps at FF, SLVT 30.5%, IR 1.53% and 1.75%.

The whole sign-off of top-route-16 (``signoff run signoff/slc_top.toml -j 11
--record``, started at commit 16a3c90 on a copy of the layouts, with the
passing whole run of bank-route-8 at 654fe7c; ``build/signoff/slc_top``,
3 h 34 min) ended::

    PASS  bench        15 of 15 items passed (the runs took 58 s in all)
    PASS  rtl          6 of 6 items passed, 1508 s
    PASS  slack        36 of 36 items passed, 1864 s
    PASS  ir           2 of 2 items passed, 4647 s
    PASS  drc          3 of 3 items passed, 11642 s
    FAIL  clocks       10 of 11 items passed, 12779 s
            fail pending/port_skew/func/SS/clk: nothing fails under the
            pending row slc_top:clocks:port_skew/func/SS/clk: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL slc_top (not signed off): 27 passed; failed: clocks;
      open: size; not applicable: frozen, antenna, rebuilt, faults, record

The port skew passes at every corner: 22.9 ps at SS at worst, now on a
register of the downstream port (limit 46.9 ps), and the padded register
sits 18.8 ps after the mean at FF. The clocks check failed only on the
pending row for the old miss, which the run read from its commit and which
is now removed. No run has been made since, so the verdict that the same
figures give without the row (OPEN, on size alone) is read from the report's
items, not from a run. Levels passes with the bank's run of 654fe7c.

=========================================== ============== ==============
figure (whole sign-off)                     top-route-15   top-route-16
=========================================== ============== ==============
port skew, worst, SS (ps, limit 46.9)       49.1           22.9
setup, SS (ps)                              +31.2          +30.0
hold, FF (ps)                               +12.2          +8.5
IR drop, VDD / VSS                          0.92% / 0.78%  0.92% / 0.78%
drc, lvs, rtl, equiv, gatesim               pass           pass
checks passed; failed                       26; clocks,    27; clocks
                                            levels         (pending row)
=========================================== ============== ==============

Setup is the same path as before (``up_slice_id[0]`` to
``u_downstream/dn_awaddr[6]``). Hold at FF is now the scan path into the
padded register (``hub_sts_mreq_valid[3]`` to ``hub_sts_mreq_write[1]/SI``),
which lost 25.8 ps to the pads and keeps 8.5 ps, with the 8 ps of hold
uncertainty already taken. Coverage (99.9% and 98.4%), mutants (28 of 30,
17 of 20), power (1,029 mW) and the register check (18,755 registers) read
as on top-route-15. The drc check ended 11,642 s into the run.

On a new machine with an empty ``build/``, ``make final-top gds-top`` at
commit 2a27252 (8 threads, after the bank's rebuild) remade top-route-16 in
20 minutes, the GDS merge included: the ECO stage's DEF has the same
SHA-256 (4689de61...) and the final report the same slack (setup +34.2 ps
at SS, hold +11.3 ps at FF). Its whole sign-off there, without the pending
row (``signoff run signoff/slc_top.toml -j 9 --record`` at 2a27252, after
the bank's passing whole run on the same machine, 3 h 7 min) ended::

    PASS  slack        36 of 36 items passed, 1435 s
    PASS  clocks       10 of 10 items passed, 10141 s
    PASS  drc          3 of 3 items passed, 11032 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  size         1 of 2 items passed, 69 s
            fail cells: 54601 cells (at most 48000), buffers and ties aside
    SIGNOFF OPEN slc_top (not signed off): 28 passed; open: size; not
      applicable: frozen, antenna, rebuilt, faults, record

Setup (+30.0 ps), hold (+8.5 ps), port skew (22.9 ps), power and every
figure that it wrote to ``runs/signoff.csv`` are those of the run above.
Its bench, coverage and mutants are those of the bench of 2a27252; the
function checks of the later bench are in the testbench's document.

Top-route-17: the hub mends
---------------------------

Top-route-17 lays out the RTL of 75ad6a4, which mends seven faults of the
hub at the slice's ports (commit message of 75ad6a4), with the flow of
top-route-16 on the views of bank-route-8 (``make final-top gds-top``, 8
threads). Synthesis at high effort counts 55,881 cells (55,748 in
sign-off's size check) and estimates the clock met with 3 ps to spare. The
route stage's report::

    global route: 11 gcells over the reserve
    global route, before repair: setup -23.5 (slow), hold -16.9 (fast)
    global route, after repair: setup -10.1 (slow), hold 10.4 (fast)
    detailed route, after repair: setup 17.9 (slow), hold 12.4 (fast)
    detailed route: 0 markers of the router's checker

The ECO stage put three pads on the clock pin of the east spine's
``hub_sts_mreq_write[1]`` (558.5 to 623.7 ps against a mean of 632.3 ps), and
the pads left hold at FF at +2.4 ps, under the flow's 10 ps margin. In a
first trial of the same RTL they broke hold (-9.1 ps) and the stage
stopped, so the stage now mends hold on the extracted wires after the pads
when it falls under the margin (commit c8be488). After the mend the stage
reads setup +18.4 ps at SS and hold +12.4 ps at FF, with the earliest port
register 27.5 ps ahead of the mean.

The own checks on top-route-17 and bank-route-8::

    ss func: setup -26.8 ps (TNS -148.8 ps), hold +16.0 ps    FLAT TIMING FAIL
    ff func: hold +12.4 ps
    all 72127 sinks: 106.0 ps at SS, from g_spine[1].u_spine/hub_sts_fill_free[2]
      (544.7 ps) to u_upstream/g_inbound[0].data[126] (650.7 ps); 51.1 ps at FF
                                                              CLOCK SKEW FAIL
    SLVT: bank 12.8%, top 21.8%                               SLVT CHECK PASS
    channels 11.448 um                                        BANK AREA CHECK PASS
    IR: top 1.53% (VDD), 1.75% (VSS); bank 0.67%, 0.68%       IR CHECK PASS
    scan-sim-top: 40 of 40 chains, hub 8 of 2,348 to 2,349    SCAN SIM PASS
    xcheck-top-netlist                                        XCHECK PASS

Both misses sit in the hub's clock tree after routing. The CTS stage pads
the hub's and the spines' heads to the banks' arrival by placement
estimates (hub mean 645.1 ps, east spine 643.4 ps at SS). After routing the
east spine's registers on the hub side come as early as 544.7 ps, and the
registers of ``up_rdata`` behind the R output gate and its two buffer levels
as late as 674.9 ps, so the top's own registers spread over 106 ps. The
flat run counts the ``up_*`` budgets from the mean arrival over all 72,127
sinks, which the banks' registers (552 to 612 ps) set earlier than the
top's own mean of 632 ps that sign-off uses, and the three worst paths are
the ``up_rdata`` outputs (``up_rdata[68]``: 409 ps of buffers and wire to
the pin). Top-route-16 read 96.2 ps and +44.3 ps. The cure is in the clock
tree: padding the spine's early leaves as the ECO stage pads port
registers, or fewer head pads for the hub, and it has not been tried, so
both misses are in ``signoff/pending``.

The whole sign-off of top-route-17 first ran at commit 4c23c6f (``signoff
run signoff/slc_top.toml -j 9 --record``, beside the bank's whole run of
6485d7e). It passed every check but levels: setup +22.7 ps at SS (``up_awsize[1]``
to ``u_upstream/owner_store[3]``), hold +12.0 ps at FF, port skew 26.0 ps
at SS and 37.0 ps at FF (limit 46.9 ps), IR 0.91% and 0.54%, drc (1,253
of 6,264 windows), lvs and the register check (18,823 registers). Levels
failed with "no run of its own has judged this GDS": the bank's run of
6485d7e ended some 20 minutes after the top's began. Run afterwards,
``signoff run --only levels`` passed. The run was then made again at
499a232, which has the bench's last two cases, beside the bank's whole run
of the same commit in the same build folder::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed, 5362 s
    PASS  mutants      all 28 of 30, control 17 of 20
    PASS  coverage     lines 99.762 % (2939 of 2946), branches 98.295 %
    PASS  drc          (1,253 of 6,264 windows)
    FAIL  levels       0 of 1 items passed, 0 s
            fail slc_bank: no run of its own has judged this GDS
    SIGNOFF FAIL slc_top (not signed off): 27 passed; failed: levels; open:
      size; not applicable: frozen, antenna, rebuilt, faults, record

Levels failed again, with the bank's run in the same folder, since that run
had not ended when the top's began: in both runs the top started before the
bank's run was done, and in the run of top-route-16 after it. Once the bank's
run had ended, ``signoff run --only levels`` passed. The whole run has not
been repeated with the bank's run finished first. Its figures equal those of
the run at 4c23c6f, and ``runs/signoff.csv`` holds them. The power figure,
19.85 mW, leaves out the banks (1,028.75 mW on top-route-16), which was not
looked into. The bench took 49.2 s of processor time beside the bank's run
and CI.

Sign-off of top-route-15
------------------------

The whole sign-off of top-route-15 (``signoff run signoff/slc_top.toml -j 8
--record``, ``build/signoff/slc_top``, with the views and the passing whole
run of bank-route-8) started at commit a64f907. Its log, as far as it had
come when these lines were written::

    OPEN  size         fail cells: 54601 cells (at most 48000), buffers and
                       ties aside; 32000 planned
    PASS  bench        15 of 15 items passed (the runs took 59 s in all)
    PASS  coverage     5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed, 1666 s
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed, 4586 s

Its files give the figures. Setup holds +31.2 ps at SS, from ``up_slice_id[0]``
to ``u_downstream/dn_awaddr[6]`` (``timing/func/SS/setup.rpt``), and hold
+12.2 ps at FF between two registers of a spine stage. The register check,
which found 763 registers apart on top-route-11, passes all six items. The
IR analysis reads 6.47 mV (0.92%) on VDD and 5.44 mV (0.78%) on VSS, worst at
cells of the hub, with 1.03 W in all (``ir/VDD.log``, ``ir/VSS.log``), where
top-route-11 read 11.1% and 10.7%. Mutants: 28 of 30 caught in all (27, and
one that hung) and 17 of 20 in control, as before. The top's own cells draw
20.6 mW, and each bank counts with the 126 mW of its own run.

Later the log added::

    PASS  routing      6 of 6 items passed, 6925 s
    PASS  exceptions   3 of 3 items passed, 12842 s
    PASS  constrained  19 of 19 items passed, 12846 s
    FAIL  clocks       9 of 10 items passed, 12846 s
            fail port_skew/func/SS/clk: 0.049119 ns (at most 0.0469),
            g_spine[1].u_spine/hub_sts_mreq_write[1]$_DFF_P_/CLK at 0.5753,
            mean 0.6244; 1 of 3737 port registers over
    PASS  sdc          20 of 20 items passed, 12860 s

One register of the east spine stage, on a leaf of its own, is clocked
49.1 ps ahead of the mean of the port registers, 2.2 ps over the limit
(top-route-11 read 44.4 ps at worst). The padding after the tree moves a
spine group as a whole to its target, and the pads for early leaves serve
only the hub, so such a leaf stays where the tree builder left it. The next
layout should pad the spine stages' early leaves too, against the mean of
the port registers. The miss stands in ``signoff/pending``, which the run
read before it was found, so the run ends in FAIL.

The run ended after 4 h 20 min::

    PASS  drc          ran 258 rules; 0 wires, vias or pins of the database are
                       missing from the GDS; 0 cells differ
    FAIL  levels       slc_bank: build/signoff/slc_bank/report.json says PASS,
                       but changed since: rtl/top/slc_accept.sv,
                       rtl/top/slc_downstream.sv
    PASS  goals        2 of 2 items passed
    figures: bench_cycles_per_line=1.998 bench_hit_latency_cycles=10
      synth_cells=54716 power_mw=1028.7 setup_slack_ns=0.031235
      hold_slack_ns=0.012233
    SIGNOFF FAIL slc_top (not signed off): 26 passed; failed: clocks, levels;
      open: size

Drc passes on the new grid, with its V6 arrays at 80 nm. Levels failed
because the bank's whole run (bank-route-8) was made before the RTL change
of 480c725, and the bank's bench runs through the top's RTL. The bank's
layout and netlist are the same, and its whole run, repeated at commit
654fe7c, passed again. Levels then passes (``signoff run --only levels``,
``build/signoff/top_levels``): "PASS levels 1 of 1 items passed". The drc windows took longer than in top-route-11's run (75 of
1,253 after 36 minutes, against 21), while the two timing audits held two of
the run's eight slots for about 3 hours and CI ran beside the first 14
minutes. Per window the deck took about as long as before.

Sign-off of top-route-11
------------------------

The whole sign-off of top-route-11 (``signoff run signoff/slc_top.toml -j 8
--record``, ``build/signoff/slc_top``, 3 h 30 min on 8 threads, with the
views and the passing whole run of bank-route-7) ended::

    SIGNOFF FAIL slc_top (not signed off): 21 passed; failed: clocks, sdc,
      constrained, exceptions, levels, record; open: size, rtl, ir
    PASS  slack        setup/func/SS 0.023491 ns, dn_rid[0] to u_accept/mq_beat[1];
          hold/func/SS 0.020803 ns, up_wdata[60] to u_upstream/g_wbuf[3].data[60]
    PASS  clocks       port_skew/func/SS 0.04439 ns (at most 0.0469); slew/func/TT
          29.261 ps (at most 60)
    PASS  drc          ran 258 rules on 1253 of the die's 6264 windows; 0 wires or
          cells missing from the GDS
    PASS  lvs          0 shorts; 0 of 1482 ports lack their label
    PASS  routing      0 of 109525 signal nets open, 0 violations
    PASS  coverage     lines 99.895 % (2848 of 2851), branches 99.004 % (994 of 1004)
    PASS  mutants      all 93.333 % (28 of 30), control 85 % (17 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  power        1029 mW on the run test=workload, mode func, corner TT
    OPEN  size         cells: 57078 cells (at most 48000)
    OPEN  rtl          registers: 763 of 18306 registers' next states differ
    OPEN  ir           drop/VDD 11.099 % (at most 2), 77.7 mV at u_bank5;
                       drop/VSS 10.658 %
    FAIL  levels       slc_bank pass: build/signoff/slc_bank/report.json says PASS;
          pending/* fail: nothing fails under the pending row slc_top:levels

Clocks, sdc, constrained, exceptions, levels and record failed only on their
rows in ``signoff/pending``, written when the timing audit of top-route-9 had
given no verdict, under which nothing failed any more. Each of their own
items passed, and the rows are now removed. The timing audit took 2 h 20 min
of the run: it traces each of the 1,480 port bits on its own, before and
after the exceptions, at 2 to 5 s a search. The run's bench check noted 54 s
of processor time for the twelve runs. A first whole run on top-route-9 was
ended by the kernel's out-of-memory killer during drc's window preparation
(17.8 GB), with other runs on the machine.

Trial of the bank pins in pieces
--------------------------------

To test the fix for the IR drop that the specification plans (section Power
grid), a trial copy of the flow cut each of the bank's 29 M6 supply straps
per net into 1,073 pins of 10.8 um after the grid is built, and gave the top
its own M7 straps over each bank with V6 arrays at 80 nm both ways
(``flow/slc_top/pdn.tcl`` as the trial had it). The bank then routed with
the same timing as bank-route-7 (setup +37.4 ps, hold +13.8 ps at the route
stage), and the top with setup +41.1 ps and hold +11.9 ps. Sign-off's grid
check passed on it. Its IR check read 0.93% on VDD and 0.65% on VSS, but
for a total of 20.1 mW, the top's cells alone: the trial bank has no whole
sign-off run of its own (a ``--only power`` run of it gave 126 mW and was
not taken), so the banks drew nothing, and the figure says nothing yet of
the fix. Sign-off's drc did not run on the trial either, and neither change
is on main.

Top-route-9 is routed with no marker of the router's checker. Sign-off's
slack check misses setup at SS by 4.7 ps on 3 of 40,904 endpoints (TNS
-7.7 ps), all from ``up_wvalid`` into the enables of the W buffer's clock
gates, and hold is met at every corner (+11.9 ps). The electrical check
passes. Top-route-8's misses, from ``up_rready`` into the R output and skid
registers' gates, are gone with the RTL change. The spine channel is 40%
full and 14 gcells of the die are over the global router's reserve behind
the tree.

=============================================== ============ ============ ============
figure                                          top-route-7  top-route-8  top-route-9
=============================================== ============ ============ ============
cells synthesized                               55,377       55,377       57,301
setup WNS, SS, placement (ps)                   +17.1        +45.7        +22.3
setup WNS / TNS, SS, global route look (ps)     -108.6 /     -3.2 / -3    not read
                                                -232
setup WNS / TNS, SS, behind the tree (ps)       -88.5 /      -60.7 /      -79.6 /
                                                -4,479       -7,105       -5,939
setup WNS / TNS, SS, extracted (ps)             -38.1 / -852 -7.9 / -25   -3.4 / -8.8
setup WNS / TNS, SS, sign-off (ps)              not run      -13.8 / -104 -4.7 / -7.7
hold WNS, FF and SS, extracted (ps)             +11.7, +27.9 +12.4, +28.2 +12.1, +18.8
gcells over the reserve, global route behind    28           74           14
the tree
router markers after mending                    0            0            0
logic cells (taps and fill aside)               108,421      109,324      110,315
SLVT share                                      18.3%        19.8%        18.7%
utilization (cells, taps and banks over core)   82%          82%          82%
=============================================== ============ ============ ============

Top-route-5 read the bank's views of bank-route-4, placed at +28.6 ps and
reached -16.5 ps on the extracted routes. Top-route-6 to 8 read those of
bank-route-5, whose insertion delay is 19 ps longer. Top-route-6 puts the
clock pads ahead of each head buffer rather than behind it. Top-route-7 keeps
the port buffers through the repairs, repairs the scan enable's tree, and
lengthens the trunk's steps from 90 to 130 um. Top-route-8 gives the trunk's
nets names of their own, takes the power stacks to the deck's V6 spacing and
M5 width, and places the pins again after the first global placement.
Top-route-9 reads the views of bank-route-6 and cuts the grid's stacked vias
at 80 nm, which makes their M5 pads 344 nm wide instead of 336 nm, a multiple
of the 48 nm step that the deck's M5.W.3 rule forbids. Top-route-8's drc,
stopped at 296 of its windows, had found about 90 such markers in each.

The pictures are ``slc_top_final.png``, ``slc_top_final_junction.png`` (the
west junction) and ``slc_top_final_small.png``, all of run top-route-11
(``make image-final-top``).

Clock tree
----------

The clock enters at the middle of the north edge. A trunk of BUFx12f cells,
one at most every 130 um, runs down the hub to a root at the centre of the
spine channel (870.0, 179.6 um), and from there two branches of four equal
steps reach the junctions at x = 414.8 and 1,325.1 um. Each bank's clock pin
gets a buffer of its own next to it, fed from its junction. The trunk is
placed by ``cts.tcl`` and kept as it is, and the tree builder grows a tree
below each of three heads: the hub's at the root, and each spine stage's at
its junction.

The hub and spine registers must be clocked when the banks' registers are,
at a bank pin's arrival plus the bank's own insertion delay. The bank's
Liberty view gives that delay as the early and late clock tree paths of its
clock pin, and we take their mean at the slew that the pin sees (286.5 ps at
SS for bank-route-5). BUFx4 pads go in ahead of each head until the group's
mean latency is within 15 ps of that target. ``cts_latency.rpt`` of
top-route-8, at SS::

    bank insertion delay (view) 286.5
    hub         target   759.1  mean   752.4  pads 3
    spine_west  target   760.7  mean   758.1  pads 2
    spine_east  target   757.5  mean   771.4  pads 2

A clock gate of the RTL drives up to about 290 registers spread over the hub,
and the tree builder put such a gate high in its tree. On the placement of
top-place-2 the gates were clocked at 315 to 415 ps and their registers at
about 595 ps (SS), so every path into a gate's enable lost 200 ps or more.
Each gate is now copied once for every 32 of its registers, so that each copy
stands at the foot of the tree beside them (400 copies). The copies were
clocked at about 480 ps against 610 ps for their registers. The enables that
``up_rready`` drives still lose that gap, and they set the WNS of
top-route-8.

Congestion at the junctions and the mouths
------------------------------------------

With the routed bank's views in place of the placeholder, the placement of
top-place-2 overflowed on 9,584 gcell edges, most of them in the spine
channel between the spine stages and the hub, where the horizontal layers
came to 79% (M4 91%). The channel carried 1,725 nets past the cut at x =
700 um, against the 992 that the specification counts, and 741 of them ran
between the west spine stage and the west banks. Their cause is the inverter
that synthesis leaves at the top level behind each spine register's QN
output, ahead of the bank pins. The floorplan held every top-level cell in
the hub column, so each of these 744 inverters drew its bank net from the
spine stage to the hub and back.

The floorplan now puts each cell that drives a bank pin, or is driven by one,
into the spine group of that bank's side. We also turned off the repair's
buffering against crosstalk, which no sign-off limit asks for and which
filled the channel with repeaters. What remained over the reserve sat at the
corners where the channel opens into the hub. A smaller reserve on M6 and M7
(10%, against 25% below), which carry little, and soft partial blockages of
40% at the four corners of each mouth inside the hub cut it further.

========================= ========= ========= ============ ======== ======= ======== =========
run                       placed    global    overflow     channel  junc-   mouths   elsewhere
                          WNS (ps)  route WNS (tracks on   (west)   tions
                                    (ps)      edges)
========================= ========= ========= ============ ======== ======= ======== =========
top-route-1, bank views   -225.0    -262.6    9,786 on     79.3%    481     455      65
                                              9,584
top-route-2, inverters    -192.9    -178.3    110 on 110   41.4%    0       5        93
in the spine, no noise
cures
top-route-3, M6 and M7    -192.9    -179.6    54 on 53     41.4%    1       4        40
reserve 10%
top-route-4, blockages    -211.7    -189.8    37 on 34     40.1%    2       8        20
at the mouths
top-route-8, RTL 3555043, +45.7     -3.2      6 on 6       38.5%    2       1        2
pins placed again
========================= ========= ========= ============ ======== ======= ======== =========

The last four columns come from the congestion map (``make congestion-top``):
the share of the horizontal tracks that the busiest cut between the west
spine stage and the hub takes, and the gcells over capacity by place.
Top-route-1 read the bank's views after its clock tree, whose pins stand
where the routed views have them. Placement moves from run to run by some
20 ps at equal settings, so the WNS of top-route-4 does not tell against the
blockages. About 1,180 wires cross each segment of the channel in
top-route-8, close to the specification's 992 nets, and take 40% of its
tracks against the specification's estimate of 76% after the trunk and
repeaters.

Routing
-------

Behind the tree the global router still leaves edges over the reserve, most
of them at the mouths' south corners, where the wires turn round the banks
into the hub's strips beside them (12 to 74 gcells, each one to three tracks
over, all with free tracks). The router ends its rounds once no edge is short
of tracks, so a smaller reserve only moves the leftovers: on the tree of
top-route-4, 20% left 32 edges over where 25% left 26. The route stage
therefore asks the router's routability check, which found in every run that
the design will route. ``route_timing.rpt`` of top-route-8::

    global route: 74 gcells over the reserve
    global route, before repair: setup -103.5 (slow), hold -11.0 (fast)
    global route, after repair: setup -29.4 (slow), hold 10.5 (fast)
    detailed route, after repair: setup -7.9 (slow), hold 12.4 (fast)
    detailed route: 0 markers of the router's checker

The detailed router left about 40 end-of-line markers on M2 in each run, all
at the left edge of SDFHx1 flops, whose own M2 shape starts 16 nm inside the
cell. The layout tool's marker mending removes all of them, and fill goes in
after the route. ASAP7's technology LEF states no antenna rules, so the
antenna check finds nothing by construction.

The kit has one set of extraction rules, so ``6_final.spef`` serves both
corners. Sign-off extracts afresh.

Stage times of top-route-8 on 8 threads, with two sign-off runs on the
machine for the last minutes: synthesis 22 s, floorplan 33 s, placement
1 min 55 s, global route look 14 s, clock tree 1 min 11 s, routing 3 min 2 s,
final layout 29 s, GDS merge 6 min 17 s.

Timing at the ports
-------------------

Every path that missed in top-route-6 and 7 started at an input port. Port
budgets count from the mean clock arrival, and the constraint's reference
register shares no clock path with the register that captures, so the 5%
derates act on the whole latency of both: about 77 ps of the period at the
hub's 770 ps. The same spread sets hold, which needs some 95 ps of delay on
each input path at SS. Hold repair puts that delay near each end, so a path
that fans out collects it more than once. The worst path of top-route-6
carried 240 ps of hold cells on top of 220 ps of logic and wire. The pads
that bring the hub to the banks' latency (about 100 ps) cost each input path
about 10 ps of setup and 10 ps more of hold delay. The specification's
estimate of 30 ps for OCV at a port counts one side of the clock only.

The floorplan places the pins before any cell stands. Placement now places
them again after its first global placement, so that each pin comes next to
the logic it feeds, and the paths from the ports shortened enough to close
but for the two clock gate enables.

Sign-off
--------

Top-route-9 went through every check of sign-off in two ``--only`` runs
beside each other, because drc alone takes about two and a half hours on
the top's 1,253 sampled windows: the decks (``--only drc,lvs``,
``build/signoff/slc_top_decks``) and all other checks (``--record``,
``build/signoff/slc_top``). Gate-level simulation was run once more
(``build/signoff/top_gatesim``) after the bank's assertions were made to
arm only after eight cycles of reset (402ff70).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8899 s
           note: the deck ran on 1253 of the die's 6264 windows
           note: 841757 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 1538 s
   PASS  bench        15 of 15 items passed
   PASS  coverage     5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        fail setup/func/SS: -0.004669 ns, up_wvalid to
                      u_upstream/g_wbuf[1].u_gate/u_cell/ENA; 3 of 40904 endpoints miss
   OPEN  size         fail cells: 57165 cells (at most 48000)
   FAIL  ir           fail drop/VDD: 11.098 % (at most 2), 77.7 mV at u_bank5
                      fail drop/VSS: 10.656 % (at most 2), 74.6 mV at u_bank1
   FAIL  rtl          fail registers: 764 of 18306 registers' next states differ from the RTL
   FAIL  gatesim      12 of 24 items passed (synthesized netlist, second random start:
                      the bank's assertion armed by a random low reset bit)
   PASS  gatesim      24 of 24 items passed (top_gatesim, after 402ff70)

Placement, grid, macros, routing, structure, crossings, equiv, design,
corners, parasitics, mutants (28 of 30, 17 of 20) and lock passed as well.
The timing audit behind clocks, sdc, constrained and exceptions, and the
levels and record checks after it, had not finished 140 minutes into the
run (patience 3), so they have no verdict on top-route-9. The drc markers of top-route-8,
in the M5 pads of the grid's via stacks, are gone with the 80 nm cut pitch.

``signoff run --only slack,electrical`` on top-route-6
(``build/signoff/top_slack``) ended FAIL::

    slack       setup/func/SS  -0.064412 ns, up_awvalid to u_upstream/queue[1][28]$_DFFE_PP_/D;
                               173 of 40737 endpoints miss, by 4.38 ns in all
    electrical  slew/func/SS   46 pins over; worst load_slew61773/A 0.6028 ns (at most 0.32)
    electrical  port_buffers   18 ports meet logic with no buffer or pad between: dn_wready,
                               up_arlen[0], up_arlen[1], up_arlen[2], up_arlen[3] and 13 more

Hold passed at every corner (+1.0 ps at SS, +12.1 ps at FF).

We ran the whole sign-off once, on top-route-7 (``signoff run
signoff/slc_top.toml -j 8 --out build/signoff/slc_top``), and stopped it after
116 minutes in its drc check, which had finished 369 of the top's 1,253
windows at about 3.5 a minute. It therefore gave no verdict. The checks that
it finished:

=================== ========= ==============================================================
check               result    item
=================== ========= ==============================================================
lock, design,       pass      lvs traces metal and vias to the cells' pins (the kit has no
placement, corners,           LVS deck) and the banks to their pins
grid, macros, lvs,
routing
size                fail      55,254 cells synthesized, 48,000 allowed
rtl, structure,     error     the netlist that sign-off writes from the layout gave a trunk
crossings, equiv,             buffer and its net one name (``clk_east_1``), which Yosys
power, ir                     refuses
parasitics          fail      the 22 trunk nets carried no parasitics, by the same names
slack               fail      setup at SS -35.1 ps on 8 ends (hub to the request clock gate
                              of the west spine stage), hold at SS -41.7 ps on 11 ends (spine
                              status into the partition table), both with the trunk's wires
                              unannotated
electrical          fail      31 pins over the slew limit at SS, up to 0.54 ns against
                              0.32 ns, all on the scan enable's tree, most at SE pins of
                              clock gate copies
sdc, exceptions,    error     the timing audit had not finished after 60 minutes
clocks, constrained
bench, coverage     fail      bench runs ``errors`` (a missing case file) and ``writes``
gatesim             fail      every run of the synthesized netlist stops on the bank
                              control's assertion "request without a free fill and evict
                              entry"
mutants             open      as pending
=================== ========= ==============================================================

In the drc windows that had run, two rules beyond those that the bank's
layout also breaks (and passes with) came from the top's power grid:
V6.S.1-2-3 (105,210 markers, V6 cuts 34 nm apart in the stacks from the rails
to M7) and M5.W.2 (15,403, M5 pads of 0.488 um in the same stacks, against
0.48). Top-route-8 takes V6 in those stacks at a pitch of 78 nm and its M7
straps at 0.416 um, which leaves M5 pads of 0.336 um. V6.M7.AUX.2 (120,809)
and V7.M8.AUX.2 (174,596) say that a V6 or V7 cut is narrower than the strap
above it, the kind of marker that the bank's layout has on V2, V4 and V5 and
passes with. Whether sign-off passes them on V6 and V7 is not known yet. A
few hundred markers of other rules have not been traced: M5.W.5 (52), M2.A.1
(48), PSELECT.W.1 (39), NSELECT.W.1 (38), V1.M2.EN.2 (27), M3.A.1 (13),
M2.S.2 and M2.S.6 (6 each), M3.W.1 (5), M6.W.5 (4), M3.S.2 and M3.S.6 (1
each).

On top-route-8, ``--only slack,electrical`` (``build/signoff/top_slack``, 18
minutes) passes electrical, with every port buffered and no slew over the
limit, and fails setup by 13.8 ps at SS on the same clock gate enables::

    slack       setup/func/SS  -0.013793 ns, up_rready to u_upstream/u_out_gate/u_cell_copy387/ENA;
                               18 of 40737 endpoints miss, by 0.104 ns in all
    figures: period_ns=0.938 setup_slack_ns=-0.013793 hold_slack_ns=0.012054

``--only rtl,structure,crossings,equiv,parasitics``
(``build/signoff/top_netlist``) passes equiv (the routed netlist, clock gate
copies included, against the RTL with ``scan_en`` at 0), crossings and
parasitics, the trunk's nets now annotated. Structure fails on 26 constant
outputs and 12 unread inputs of the RTL's ports, which no ``[[allow]]`` entry
lists yet. The rtl check (33 minutes) fails on 253 of 18,189 registers
whose next states differ from the RTL's (``u_accept.fm_first`` the first),
with 458 registers of the RTL and 456 of the netlist left without a partner
(``u_downstream.write_priority`` against ``u_downstream.req_grant_valid``, for
one). Equiv proves the same netlist equal, so these are registers that
synthesis merged or recoded, which the register pairing cannot follow.

Top-route-8's power stacks were checked in its DEF rather than by the deck:
the V6 arrays under the M7 straps have 46 nm between cuts, and the M5 pads are
0.336 um wide.

Not checked or open
-------------------

* Setup misses at SS on the two clock gate enables that ``up_rready`` drives:
  7.9 ps in the flow's extraction of top-route-8 and 13.8 ps at sign-off. No
  run has the 37 ps of margin that the ECO rounds ask for.
* No whole sign-off has given a verdict. Its drc on the whole top would take
  about six hours at the pace seen, and its timing audit (sdc, exceptions,
  clocks, constrained) did not finish within 60 minutes, so the clock checks
  (latency spread of the port registers, clock slew) are unjudged.
* The drop at the bump feed (ir) and power have not been read. Both stopped
  on the netlist's names in top-route-7 and were not run on top-route-8, and
  drc has not run on top-route-8's GDS.
* The global route behind the tree leaves 12 to 74 gcells over the reserve,
  and detailed routing starts on the routability check, not on zero.
* The levels check needs the bank's own sign-off to pass on the same GDS and
  RTL, and the bank's whole run of bank-route-5 ended FAIL.
* The own layout checks (flat timing, skew across the hierarchy, the top's
  IR) have not been run on the top's final layout.
* Outside the layout, the rtl check fails on registers that synthesis merged
  or recoded, structure on the RTL's constant outputs and unread inputs, and
  gate simulation of the synthesized netlist on a bank assertion.
* The synthesized top is 55,377 cells against the 48,000 that its size limit
  allows.
