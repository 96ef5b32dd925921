slc_top: clock tree, routing and final layout
=============================================

These runs take the top from placement through its clock tree, routing and
final layout to a GDS with the banks' own layouts in it (``make cts-top
route-top final-top gds-top``). The banks come in by the routed bank's views
and GDS (``TOP_BANK_VIEWS_FROM=routed``, the default). Runs top-route-1 to 4
place the 54,096-cell synthesis of top-place-2 (RTL 7bc9235) and judge it at
global route. Runs top-route-5 to 7 go to the GDS on the RTL of commit
3555043, which takes ``up_rready`` off the hub's decision paths.

Result
------

Top-route-7 is routed with no marker of the router's checker, and its
extracted timing misses setup at SS by 38.1 ps on 56 endpoints, all of them
on paths from input ports. Hold is met at both corners. The spine channel is
40% full and no gcell of it, nor of a junction, is over capacity. Run
top-route-6 read 64.4 ps of setup miss at sign-off against 88.1 ps in the
flow's own extraction.

=============================================== ============ ============ ============
figure                                          top-route-5  top-route-6  top-route-7
=============================================== ============ ============ ============
cells synthesized                               55,265       55,377       55,377
setup WNS, SS, placement (ps)                   +28.6        +26.0        +17.1
setup WNS / TNS, SS, global route look (ps)     -79.7 / -119 -107.4 /     -108.6 /
                                                             -283         -232
setup WNS / TNS, SS, behind the tree (ps)       -71.1 /      -81.5 /      -88.5 /
                                                -8,217       -10,843      -4,479
setup WNS / TNS, SS, extracted (ps)             -16.5 / -78  -88.1 /      -38.1 / -852
                                                             -9,988
hold WNS, FF and SS, extracted (ps)             +12.6, +24.7 +12.4, +26.2 +11.7, +27.9
gcells over the reserve, global route behind    15           12           28
the tree
router markers after mending                    0            0            0
logic cells (taps and fill aside)               108,099      109,534      108,421
SLVT share                                      20.0%        20.0%        18.3%
utilization (cells, taps and banks over core)   82%          82%          82%
=============================================== ============ ============ ============

Top-route-5 read the bank's views of bank-route-4, and top-route-6 and 7
those of bank-route-5, whose insertion delay is 19 ps longer. Top-route-6
puts the clock pads ahead of each head buffer rather than behind it, and
top-route-7 keeps the port buffers through the repairs, repairs the scan
enable's tree, and lengthens the trunk's steps from 90 to 130 um.

The pictures are ``slc_top_final.png``, ``slc_top_final_junction.png`` (the
west junction) and ``slc_top_final_small.png``, all of run top-route-7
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
top-route-7, at SS::

    bank insertion delay (view) 286.5
    hub         target   759.6  mean   771.6  pads 3
    spine_west  target   761.1  mean   768.9  pads 2
    spine_east  target   758.2  mean   762.0  pads 1

A clock gate of the RTL drives up to about 290 registers spread over the hub,
and the tree builder put such a gate high in its tree. On the placement of
top-place-2 the gates were clocked at 315 to 415 ps and their registers at
about 595 ps (SS), so every path into a gate's enable lost 200 ps or more.
Each gate is now copied once for every 32 of its registers, so that each copy
stands at the foot of the tree beside them (400 copies). The copies were
clocked at about 480 ps against 610 ps for their registers.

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
run (54,096 cells)        placed    global    overflow     channel  junc-   mouths   elsewhere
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
========================= ========= ========= ============ ======== ======= ======== =========

The last four columns come from the congestion map (``make congestion-top``):
the share of the horizontal tracks that the busiest cut between the west
spine stage and the hub takes, and the gcells over capacity by place.
Top-route-1 read the bank's views after its clock tree, whose pins stand
where the routed views have them. Placement moves from run to run by some
20 ps at equal settings, so the WNS of top-route-4 does not tell against the
blockages. The segment of top-route-7 reads::

    segment  layer   tracks   wires   share
    west     all       2997    1179   39.3%
    east     all       2997    1197   39.9%
    gcells over capacity: 0 segments, 3 mouths, 0 junctions, 20 elsewhere

About 1,190 wires cross each segment, close to the specification's 992 nets,
and 40% of the tracks against its estimate of 76% after the trunk and
repeaters.

Routing
-------

Behind the tree the global router still leaves some edges over the reserve,
most of them at the mouths' south corners, where the wires turn round the
banks into the hub's strips beside them (12 to 28 gcells, each one to three
tracks over, all with free tracks). The router ends its rounds once no edge
is short of tracks, so a smaller reserve only moves the leftovers: on the
tree of top-route-4, 20% left 32 edges over where 25% left 26. The route
stage therefore asks the router's routability check, which found in every
run that the design will route. ``route_timing.rpt`` of top-route-7::

    global route: 28 gcells over the reserve
    global route, before repair: setup -106.0 (slow), hold 2.0 (fast)
    global route, after repair: setup -71.5 (slow), hold 10.0 (fast)
    detailed route, after repair: setup -38.0 (slow), hold 11.7 (fast)
    detailed route: 0 markers of the router's checker

The detailed router left about 40 end-of-line markers on M2 in each run, all
at the left edge of SDFHx1 flops, whose own M2 shape starts 16 nm inside the
cell. The layout tool's marker mending removes all of them, and fill goes in
after the route. ASAP7's technology LEF states no antenna rules, so the
antenna check finds nothing by construction.

The kit has one set of extraction rules, so ``6_final.spef`` serves both
corners. Sign-off extracts afresh.

Stage times of top-route-7 on 6 threads, with other runs on the machine:
synthesis 21 s, floorplan 26 s, placement 1 min 36 s, global route look 17 s,
clock tree about 1 min 30 s, routing 2 min 12 s, final layout 40 s, GDS merge
about 5 min.

Timing at the ports
-------------------

Every path that misses starts at an input port. The worst run from
``up_rready`` into the enables of the clock gates of the R output and skid
registers, and from ``up_awvalid`` into the request queues. Port budgets
count from the mean clock arrival, and
the constraint's reference register shares no clock path with the register
that captures, so the 5% derates act on the whole latency of both: about 77
ps of the period at the hub's 770 ps. The same spread sets hold, which needs
some 95 ps of delay on each input path at SS. Hold repair puts that delay
near each end, so a path that fans out collects it more than once. The worst
path of top-route-6 carried 240 ps of hold cells on top of 220 ps of logic
and wire. The pads that bring the hub to the banks' latency (about 100 ps in
top-route-7) cost each input path about 10 ps of setup and 10 ps more of hold
delay. The specification's estimate of 30 ps for OCV at a port counts one
side of the clock only.

Sign-off
--------

``signoff run --only slack,electrical`` on top-route-6
(``build/signoff/top_slack``) ended FAIL::

    slack       setup/func/SS  -0.064412 ns, up_awvalid to u_upstream/queue[1][28]$_DFFE_PP_/D;
                               173 of 40737 endpoints miss, by 4.38 ns in all
    electrical  slew/func/SS   46 pins over; worst load_slew61773/A 0.6028 ns (at most 0.32)
    electrical  port_buffers   18 ports meet logic with no buffer or pad between: dn_wready,
                               up_arlen[0], up_arlen[1], up_arlen[2], up_arlen[3] and 13 more

Hold passed at every corner (+1.0 ps at SS, +12.1 ps at FF). The port buffers
and the scan enable's slew led to top-route-7, which keeps the port buffers
through the repairs and repairs the scan enable's tree. A whole ``signoff
run`` of top-route-7 (``build/signoff/slc_top``) had not ended when this
record was written, so no sign-off figure of that run is given here.

Not checked or open
-------------------

* Setup misses at SS on input-port paths (-38.1 ps in the flow's extraction
  of top-route-7, -64.4 ps at sign-off on top-route-6).
* The whole sign-off of top-route-7, and the own layout checks (flat timing,
  skew across the hierarchy, the top's IR) on the top's final layout, have
  not been read.
* The synthesized top is 55,377 cells against the 48,000 that its size
  limit allows.
