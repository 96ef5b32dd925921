slc_top: first placement and global route
==========================================

These runs take the top from synthesis through global placement and a
global route (``make place-top groute-top congestion-top image-top``), with
the banks as the placeholder views of ``flow/slc_top/bank_abstract.py``. That
placeholder has the bank's outline, its 735 pins at the east end of the south
edge and the bank's port budgets as timing arcs, so every figure here that
involves a bank is an estimate until the bank's own abstract replaces it. The
RTL of the hub was still changing between the runs, so the size is given
with each figure.

Result
------

The last run synthesized 56,781 cells (18,040 registers) and placed 81,985
after port buffers, scan stitching and repair. The pictures are
``slc_top_place.png``, ``slc_top_junction.png`` (the west junction, where the
four pin fields surround the spine stage) and ``slc_top_congestion.png``.

=============================================== =====================
figure                                          value
=============================================== =====================
placed WNS, SS, 938 ps, scan flops in           -125.0 ps
placed TNS                                      -31,273 ps
WNS after global route (its parasitics)         -191.6 ps
cell area in the hub column, of its rows         9,592 um2, 31%
cell area in the spine channel                  2,047 um2
cells, taps and banks over the core             81%
hub scan chains                                 8 of 2,255 flops each
gcells over capacity (congestion report)        185
=============================================== =====================

The spine channel between each spine stage and the hub is 42% full across
its horizontal layers, with no edge over capacity there (``congestion_map.py``
counts the most guides that cross one cut of that segment)::

    segment  layer   tracks   wires   share
    west     M4        1001     510   50.9%
    west     all       2997    1259   42.0%
    east     M4        1001     525   52.4%
    east     all       2997    1270   42.4%
    gcells over capacity: 0 segments, 5 mouths, 123 junctions, 57 elsewhere

The edges over capacity lie at the junctions, where each shared net reaches
four pin fields on both sides of the bank channel, at the corners where the
channel opens into the hub, and inside the hub. The router still finds free
tracks at each of them, because the capacity it counts is derated by a
quarter.

Decisions
---------

Left free, the placer drew the hub's registers of bank status toward the
junctions: ``u_accept/bank_ready_q[1]`` stood at x = 364 um, about 480 um
from the hub, and the issue decision failed by 154 ps over 654 um.
The floorplan now holds every cell of the top but the spine stages to the hub
column during global placement. A first version also let the hub spill 40 um
into the spine channel. That crowded the channel's mouths (1,148 gcells over
capacity, 827 of them within 25 um of the west mouth), and the hub now keeps
to its column. The regions are dropped before repair, because repair
puts new buffers in their driver's region and legalization then drags them
across the strip.

=============================================== =========== =========== ===========
run (cells synthesized)                         WNS (ps)    TNS (ps)    gcells over
=============================================== =========== =========== ===========
hub free (54,661)                               -185.4      -60,391     not routed
hub in its column and 40 um of channel          -136.1      -31,752     1,148
hub in its column, routability-driven           -149.3      -37,296     59
same, density 0.42 (57,432)                     -151.6      -38,949     2,385
same, sparse hub next to the mouths (57,432)    -209.5      -58,118     829
kept: column, routability-driven (56,781)       -125.0      -31,273     185
=============================================== =========== =========== ===========

Lower density and soft blockages at the mouths pushed hub cells into the
corners where the channel opens and were dropped. Overflow moves by a factor
of several between runs of similar settings, so the junctions and mouths are
close to their capacity.

Long paths
----------

The placed WNS misses the target of -47 ps, and the paths that set it are
in the RTL rather than the placement. Worst endpoints of each kind::

    up_rready -> u_accept/err_id_q[*]                     -125.0   8 ends
    up_rready -> u_upstream/up_rdata[*]                   -122.2   256 ends
    up_rready -> u_accept/u_error_arbiter/mask[*]         -123.0   32 ends
    dn_rid[*] -> u_accept/mq_line[*][*]                    -83.9   8 ends
    u_accept/ent_valid[*] -> u_accept/retry_wseq_q[*]      -55.3
    u_accept/ent_state[*][*] -> g_walker[*].u_walker/ways  -55.1   32 ends
    u_bank7/scan_out[*] -> scan_out[*]                     -43.8

``up_rready`` arrives at 45% of the period and then steers the R output
register, the error responses and the drain arbiter through 300 to 420 ps of
logic. ``dn_rid`` (40% outside) feeds the memory queue's line match. The
hazard table's state reaches the walkers' way masks through about 700 ps of
logic. The scan ports of the far banks miss because the placeholder gives
each bank output 422 ps, which a real chain end will not need.

Not checked
-----------

Hold, the clock tree, detailed routing and the grid's IR drop were not run.
Synthesis holds 56,781 cells, over the 48,000 that the specification's limit
of 32,000 allows a synthesized netlist.

Second run, top-place-2
-----------------------

``make place-top groute-top`` on commit 7bc9235, whose accept stage claims
R slots for memory data, with the bank abstract at the new outline of 400.9
by 155.5 um (strip 1,740 by 359 um). Synthesis gave 54,096 cells. Timing
became much worse::

    before timing repair: wns -812.4 tns -4003968.7
    [INFO RSZ-0094] Found 11956 endpoints with setup violations.
    wns max -228.4
    tns max -222448.0

The worst path is again ``up_rready`` to ``u_upstream/up_rdata[*]``: 422 ps
of input delay, then about 690 ps through the R output selection and a
fan-out of 256 data bits, and the R buffer's clock-gate enables
(``u_upstream/g_line[*].g_half[*].u_gate``) end the repair's list. The
global route overflowed on 1,684 gcell edges (766 gcells at the junctions,
13 at the mouths, none in the channel segments, whose busiest layer is M4
at 50%). The fix belongs in the RTL: the R output register must load from
a head register chosen a cycle earlier, so that ``up_rready`` only enables
it. This run is the open state of the top; it is not within 5% of the
period.
