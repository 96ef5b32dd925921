slc_top: size against the limit
===============================

Sign-off's size check counts the top's synthesized cells, buffers and ties
aside: 54,601 on the RTL of 480c725 at high effort, against at most 48,000
(the plan's 16,000 for the top's own logic, twice over in the limit file,
and half as much again). This record keeps what was tried and why the miss
stays open.

Where the cells are
-------------------

Counted in the synthesized netlist of 16a3c90 (the same as top-route-15's),
by unit:

=================== ====== ===== ===== ======= ===== ====== ======
unit                flops  ICG   INV   AOI and AO    other  cells
                                       OAI     and   gates
                                               OA
=================== ====== ===== ===== ======= ===== ====== ======
slc_upstream        8,706  32    1,459 5,794   414   971    17,376
slc_accept          3,999  32    1,901 6,782   321   3,856  16,891
slc_downstream      3,125  6     851   2,481   55    426    6,944
top level           0      0     2,442 1,413   70    1,350  5,275
slc_partition_table 797    0     323   2,144   46    602    3,912
two slc_spine       1,918  6     603   8       0     704    3,239
walkers and reset   178    0     44    582     12    148    964
total               18,723 76    7,623 19,204  918   8,057  54,601
=================== ====== ===== ===== ======= ===== ====== ======

The R buffer alone is 6,144 flops, 666 cells of write multiplexing and
about 5,000 cells of 24-way read multiplexing into ``up_rdata``. The accept
stage's entry state (states, sleep, retry, predecessor flags) takes about
5,400 cells. Of the 7,623 inverters, 4,753 follow a flop, because ASAP7's
flops have only QN and every register keeps its own polarity. Most of them
can't go: 656 drive top-level outputs, 744 bank pins and 1,296 the D pins
of copy registers, and behind 1,641 more the flop's QN is read as well. The
mapping already uses QN wherever one polarity is enough (none of the R
buffer's flops has an inverter).

What was tried
--------------

Fourteen synthesis settings (tools/README.rst, "Size trials of the top")
give 53,578 to 58,884 cells, and the seed alone moves the count by about
1,900. Medium effort, the first try, gave 56,560, and high effort 54,716
(54,601 counted), the current figure.

Two restructurings were measured by synthesis of modified copies of the RTL,
which were not kept and went through no simulation, layout or equivalence
check:

===================================================== ======== =============
change                                                cells    estimate
===================================================== ======== =============
none                                                  54,601   +2 ps
registers at ports and bank pins (1,120 bits) hold    52,174   +0 ps
the complement
the R buffer in a separate block (not timed)          46,199   +4 ps
both                                                  44,375   +4 ps
===================================================== ======== =============

The first keeps the function and saves 2,427 cells, which leaves the top
4,200 over. The second changes the plan: an SRAM would read a cycle late,
and a block of flops would be a level that the plan doesn't have. Either is
a change of the specification, not of the implementation, so the miss stays
in the pending list with its figure.

After the hub mends
-------------------

The RTL of 75ad6a4 mends seven faults of the hub (aging at the memory port,
the starved-response count, the walk turns, the wake rules). Its synthesis
at the same high effort counts 55,748 cells in sign-off's size check of
top-route-17, 1,147 more than 54,601. The flow's count of that netlist is
55,881 with buffers and ties, among them 16,819 in the accept stage and
7,357 in the memory port. A synthesis of nearly the same RTL (before the
keep rule's last change) gave 55,166 by the flow's count, so synthesis
spread covers much of the difference. The miss stays open for the reasons
above.

After the second hub mends
--------------------------

The RTL of cf21167 (the kept retry pick, the claim rule, commands and
errored writes taken at once) adds 19 flops. Sign-off's size check of
top-route-18 counts 58,985 cells, 3,237 more than top-route-17. Synthesis
keeps its effort-2 build this time (5 ps to spare by its estimate, the
effort-3 build rated 8.5% worse), while the effort-3 build of fffb075, the
same RTL but for the AW number's path, counted 56,693 cells by the flow's
count at 0 ps to spare. The area is nearly equal (272,341 against 272,240
um2), so most of the difference is the build that synthesis chose. By the
flow's count the accept stage has 18,373 cells and the upstream port
18,060. The miss stays open for the reasons above.

After the error-read hold
-------------------------

The RTL of af4d25b adds 32 flops to the accept stage. Sign-off's size check
of top-route-19 counts 57,633 cells, 1,352 fewer than top-route-18, since
synthesis kept its effort-3 build this time (0 ps to spare by its estimate,
the effort-2 build rated 6.6% worse). The area is 272,343 um2 against
272,341. By the flow's count the accept stage has 18,878 cells and the
upstream port 17,145. The miss stays open for the reasons above.
