Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) at 938 ps, with scan flops, clock gates, 5% OCV and 28.1 ps
of setup uncertainty, from placement parasitics and ideal clocks. "Before
repair" is after ``repair_design`` and before the placer's
``repair_timing``. Hold, DRC and detailed routing have not been reached, so
those columns are empty. Area is the die and the utilization (cells, taps
and macros over the core).

=============== ========= ================ ============== =================== ========== ================= ==================== =======
run             level     RTL              stage reached  WNS / TNS (ps)      hold (ps)  overflow          area                 DRC
                                                          before repair;
                                                          after repair
=============== ========= ================ ============== =================== ========== ================= ==================== =======
bank-place-1    slc_bank  before 6707930   placement      -234.6 / -2,925;    not run    not run           409.5 x 150.1, 54.6% not run
                                                          +36.1 / 0
bank-place-2    slc_bank  6707930          placement      -93.1 / -1,056;     not run    not run           409.5 x 150.1        not run
                                                          met
bank-place-3    slc_bank  6845202          placement      -28.4 / -80.4;      not run    not run           416.4 x 150.1        not run
                                                          +64.5 / 0
bank-place-4    slc_bank  2c9ce11          placement      -14.8 / -14.8;      not run    not run           400.9 x 155.5, 54.7% not run
                                                          +64.5 / 0
top-place-1     slc_top   before 125b04c   global route   -125.0 / -31,273    not run    185 gcells        1,740 x 347.8, 81%   not run
                                                          after repair;
                                                          -191.6 at groute
top-place-2     slc_top   7bc9235          global route   -812.4 / -4.0e6;    not run    1,704 tracks on   1,740 x 359.1, 82%   not run
                                                          -228.4 / -222,448;             1,684 edges
                                                          -287.8 at groute
=============== ========= ================ ============== =================== ========== ================= ==================== =======

The top's runs use the generated placeholder abstract of the bank
(``flow/slc_top/bank_abstract.py``), so every top figure that involves a
bank is an estimate. Records: ``slc_bank_place.rst``, ``slc_top_place.rst``.
