Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) at 938 ps, with scan flops, clock gates, 5% OCV and 28.1 ps
of setup uncertainty. For placement runs it comes from placement parasitics
and ideal clocks, and "before repair" is after ``repair_design`` and before
the placer's ``repair_timing``. Clock tree runs give slack on propagated
clocks and placement parasitics, before and after the repair behind the
tree. Routing runs give it on the global routes before their repair, and on
the extracted routes at the end. Hold is the worst at the fast corner (FF,
0.77 V, 0 C) at the end of the run. Overflow counts the gcell edges over the
capacity that the global router leaves after its reserve for detailed
routing. Area is the die and the utilization (cells, taps and macros over
the core).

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
bank-cts-1      slc_bank  2c9ce11          clock tree     -135.3 / -974.5;    +10.0      not run           400.9 x 155.5        not run
                                                          +2.3 / 0
bank-cts-2      slc_bank  2c9ce11          clock tree     -136.1 / -671.8;    +9.3       not run           400.9 x 155.5        not run
                                                          +27.7 / 0
bank-route-1    slc_bank  2c9ce11          global route   -24.7 / -138.6;     +10.6 at   355 edges         400.9 x 155.5        stopped
                                                          +45.5 / 0 at        global
                                                          global route        route
bank-route-2    slc_bank  2c9ce11          detailed route -27.0 / -27.0;      +11.2 at   not kept          400.9 x 155.5        7
                                                          +36.6 / 0 at        global
                                                          global route        route
bank-route-3    slc_bank  2c9ce11          GDS            -18.7 / -37.2;      +1.2;      109 edges         400.9 x 155.5, 55.1% 0
                                                          +57.9 / 0           -1.65 at
                                                                              sign-off
bank-route-4    slc_bank  2c9ce11          GDS, views     -18.7 / -37.2;      +13.3;     109 edges         400.9 x 155.5, 55.3% 0
                                                          +54.5 / 0           +10.1 at
                                                                              sign-off
bank-route-5    slc_bank  2c9ce11          GDS, views     -36.0 / -471.4;     +12.8;     203 edges         400.9 x 155.5, 55.3% 0
                                                          +38.8 / 0           +12.7 at
                                                                              sign-off
bank-route-6    slc_bank  b2b50e3          GDS, views     -76.6 / -1,461;     +13.5      241 edges         400.9 x 155.5, 55%   0
                                                          +38.5 / 0
bank-route-7    slc_bank  4831778          GDS, views,    -76.6 / -1,461;     +13.8;     241 edges         400.9 x 155.5, 55.3% 0
                                           sign-off       +37.4 / 0;          +12.5 at
                                                          +33.7 at sign-off   sign-off
bank-route-8    slc_bank  4831778,         GDS, views,    -76.6 / -1,461;     +13.8;     241 edges         400.9 x 155.5, 55.3% 0
                          pins of 1f7a9be  sign-off       +37.4 / 0;          +12.5 at
                                                          +33.7 at sign-off   sign-off
top-place-1     slc_top   before 125b04c   global route   -125.0 / -31,273    not run    185 gcells        1,740 x 347.8, 81%   not run
                                                          after repair;
                                                          -191.6 at groute
top-place-2     slc_top   7bc9235          global route   -812.4 / -4.0e6;    not run    1,704 tracks on   1,740 x 359.1, 82%   not run
                                                          -228.4 / -222,448;             1,684 edges
                                                          -287.8 at groute
top-route-1     slc_top   7bc9235          global route   -1,946 / -2.4e6;    not run    9,786 tracks on   1,740 x 359.1, 82%   not run
                                                          -225.0 / -253,769;             9,584 edges
                                                          -262.6 at groute
top-route-2     slc_top   7bc9235          global route   -583.2 / -913,949;  not run    110 tracks on     1,740 x 359.1, 82%   not run
                                                          -192.9 / -217,688;             110 edges
                                                          -178.3 at groute
top-route-3     slc_top   7bc9235          global route   as top-route-2;     not run    54 tracks on      1,740 x 359.1, 82%   not run
                                                          -179.6 at groute               53 edges
top-route-4     slc_top   7bc9235          global route   -960.3 / -936,201;  not run    37 tracks on      1,740 x 359.1, 82%   not run
                                                          -211.7 / -253,204;             34 edges
                                                          -189.8 at groute
top-route-5     slc_top   3555043          GDS            -71.1 / -8,217      +12.6      15 gcells over    1,740 x 359.1, 82%   0
                                                          behind the tree;               the reserve
                                                          -16.5 / -78
top-route-6     slc_top   3555043          GDS            -81.5 / -10,843     +12.4;     12 gcells over    1,740 x 359.1, 82%   0
                                                          behind the tree;    +1.0 at    the reserve
                                                          -88.1 / -9,988;     sign-off
                                                          -64.4 / -4,380 at   (SS)
                                                          sign-off
top-route-7     slc_top   3555043          GDS            -88.5 / -4,479      +11.7      28 gcells over    1,740 x 359.1, 82%   0
                                                          behind the tree;               the reserve
                                                          -38.1 / -852
top-route-8     slc_top   3555043          GDS            -60.7 / -7,105      +12.4;     74 gcells over    1,740 x 359.1, 82%   0
                                                          behind the tree;    +12.1 at   the reserve
                                                          -7.9 / -25.4;       sign-off
                                                          -13.8 / -104 at
                                                          sign-off
top-route-9     slc_top   b2b50e3          GDS            -79.6 / -5,939      +12.1;     14 gcells over    1,740 x 359.1, 82%   0
                                                          behind the tree;    +11.9 at   the reserve
                                                          -3.4 / -8.8;        sign-off
                                                          -4.7 / -7.7 at
                                                          sign-off
top-route-10    slc_top   4831778          GDS            -32.8 / -831        +10.0;     12 gcells over    1,740 x 359.1, 82%   0
                                                          behind the tree;    +2.8 at    the reserve
                                                          +9.8 / 0;           sign-off
                                                          +22.5 at sign-off
top-route-11    slc_top   4831778          GDS            -37.4 / -1,173      +12.2;     1 gcell over the  1,740 x 359.1, 82%   0
                                                          behind the tree;    +12.2 at   reserve
                                                          +12.0 / 0;          sign-off
                                                          +23.5 at sign-off
top-route-12    slc_top   4831778          GDS            not kept;           +12.2      not kept          1,740 x 359.1, 82%   0
                                                          +20.3 / 0
top-route-13    slc_top   480c725          GDS            -90.7 / -5,677      +12.4      15 gcells over    1,740 x 359.1, 82%   0
                                                          behind the tree;               the reserve
                                                          -33.6 / -736
top-route-14    slc_top   480c725          GDS            -70.7 / -1,464      +12.6      13 gcells over    1,740 x 359.1, 82%   0
                                                          behind the tree;               the reserve
                                                          -26.1 / -298;
                                                          -17.6 at sign-off
top-route-15    slc_top   480c725,         GDS, sign-off  -29.9 / -271        +12.2;     19 gcells over    1,740 x 359.1, 82%   0
                          flow of 7418f7d                 behind the tree;    +12.2 at   the reserve
                                                          +34.2 / 0;          sign-off
                                                          +31.2 at sign-off
top-route-16    slc_top   480c725,         ECO, GDS,      +34.2 / 0;          +11.3;     0 edges in the    1,740 x 359.1, 82%   0
                          flow of 56a2015  sign-off       +30.0 at sign-off   +8.5 at    ECO's route
                                                                              sign-off
top-route-17    slc_top   75ad6a4,         ECO, GDS,      -23.5 at global     +12.4;     11 gcells over    1,740 x 359.1, 82%   0
                          flow of c8be488  sign-off       route; +18.4 / 0;   +12.0 at   the reserve
                                                          +22.7 at sign-off   sign-off
top-route-18    slc_top   cf21167,         ECO, GDS,      -50.2 at global     +12.1;     45 gcells over    1,740 x 359.1, 82%   0
                          flow of 27ffb85  sign-off       route; +8.6 / 0;    +11.8 at   the reserve
                                                          +5.2 at sign-off    sign-off
top-route-19    slc_top   af4d25b,         ECO, GDS,      -133.9 at global    +12.1;     59 gcells over    1,740 x 359.1, 82%   0
                          flow of 39acdcb  sign-off       route; +5.3 / 0;    +12.1 at   the reserve
                                                          +9.4 at sign-off    sign-off
=============== ========= ================ ============== =================== ========== ================= ==================== =======

The top's place runs use the generated placeholder abstract of the bank
(``flow/slc_top/bank_abstract.py``), so every figure of theirs that involves
a bank is an estimate. The top's route runs use the routed bank's own views.
Top-route-1 to 4 are judged at a global route of the placement, which leaves
the clock net out. Records: ``slc_bank_place.rst``, ``slc_bank_route.rst``,
``slc_top_place.rst``, ``slc_top_route.rst``.
