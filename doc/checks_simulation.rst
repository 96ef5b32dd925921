Larissa-SLC scan and reset simulations
======================================

After the floorplan every flop of both levels becomes an ASAP7 scan flop
(SDFH), and after the first global placement the flops are stitched into
chains by location. The bank has four chains. The slice brings each bank
chain to a port pair of its own and adds eight chains of the hub's flops,
as "Larissa-SLC specification", section "Scan", lays out. SDFH has only
an inverted output, so each flop inverts what it shifts. The stitching
therefore ends a chain of odd length with an inverter and one of even
length with a buffer, and ``scan_out`` repeats ``scan_in`` unchanged
after exactly as many shift cycles as the chain has flops. Repair may add
buffers and inverter pairs along a chain, which changes neither.

The sign-off does not trace the chains, so we flush them ourselves. The
scan shift simulation shifts a random sequence through every chain of a
scan-inserted netlist and measures each chain's length. The reset
simulation starts a level from X, takes it through reset, some idle time
and a few requests, and watches that its control outputs stay known. It
runs on the RTL of both levels and on their netlists. Both run in the
simulator that the document "Tools" names, in four states. Netlists run
with the kit's cell models and zero delays, and both kinds of run use our
own model of the clock gate (``sim/cells``) and the SRAM models
(``sim/sram``). The scripts and benches are in ``tests/scan`` and
``tests/xcheck``, and the make targets in ``mk/sim.mk``.

Scan shift simulation
---------------------

The bench holds ``scan_en`` high and feeds each chain one bit a cycle from
a seeded random sequence. It changes ``scan_in`` at the falling edge and
records ``scan_out`` just before the next rising edge, so a chain of n
flops shows the bit of cycle t in cycle t + n. Every flop starts at X, so
a chain's output stays unknown until its first bit arrives. The run lasts
as long as the longest chain plus 256 cycles (or an eighth of that length,
if more).

For each chain the script takes the smallest delay after which every
output bit is known and equals the input bit that many cycles earlier,
plain or inverted, over at least 64 cycles. A random sequence matches a
shifted copy of itself nowhere else, so this delay is the chain's length.
A chain passes when the delay equals the length in the chain report of
the stitching (``scan_chains.txt``) and the output is not inverted, as
the report's end cell implies. The script also traces each chain through
the netlist, from port to port across buffers and inverters, and shows
that count beside the others.

At the top the banks run as their own netlist. The script can instead
build a shift model of the bank from the bank's chain report
(``SCAN_TOP_BANKS=model``), which tests the top's wiring of the bank
chains alone.

Reset simulation
----------------

Each level has a bench of its own. Nothing is initialized, so every
register and SRAM row starts at X. ``rst_n`` is low for 24 cycles and the
outputs are watched from the 8th cycle of reset to the end of the run. A
watched output fails on any cycle in which it is X or Z. Payload fields
are judged only while their valid is not low. After reset the bench waits
for the tag initialization, idles for 300 cycles, sends its requests, and
idles for 300 cycles more.

The bank bench plays the hub. It sends a read miss and a write miss that
do not allocate, an allocating read miss that installs its line, a read
hit and a write hit on that line, a one-beat read, and a walk step. It
answers each memory request with fill beats, or with a grant and a write
response, as "Larissa-SLC interface", section "Bank ports" describes.

The top bench drives the upstream port and answers on the downstream
port. It sends a status register read, a read and a write that pass
through to memory, a read for another slice, a set-priority command, an
activate of ways 0 to 3 (which walks every bank), and an allocating write
and a read of that line. Each request must be answered within 3,000 cycles
(30,000 for the activate), or the bench stops sending and fails.

Both benches also fail when too little happens, for instance when no
memory request or response is seen, so a bench that sends nothing cannot
pass.

================= ================================================== ======================
level             output                                             judged
================= ================================================== ======================
bank              ``dout_valid``, ``dout_data``, ``dout_strb``       every cycle
bank              ``sts_init``, ``sts_hold``, ``sts_fill_free``,     every cycle
                  ``sts_evict_free``
bank              ``sts_miss_valid``, ``sts_done_valid``,            every cycle
                  ``sts_mreq_valid``, ``sts_error_valid``
bank              ``dout_resp``                                      with ``dout_valid``
bank              ``sts_miss_entry``                                 with ``sts_miss_valid``
bank              ``sts_done_entry``, ``sts_done_resp``              with ``sts_done_valid``
bank              all other ``sts_mreq_*`` fields                    with ``sts_mreq_valid``
bank              ``sts_error_kind``, ``sts_error_set``,             with ``sts_error_valid``
                  ``sts_error_way``
top               ``up_awready``, ``up_wready``, ``up_arready``      every cycle
top               ``up_bvalid``, ``up_rvalid``                       every cycle
top               ``dn_awvalid``, ``dn_wvalid``, ``dn_arvalid``      every cycle
top               ``dn_rready``, ``dn_bready``                       every cycle
top               ``up_bid``, ``up_bresp``                           with ``up_bvalid``
top               ``up_rid``, ``up_rresp``, ``up_rlast``,            with ``up_rvalid``
                  ``up_rdata``
top               all other ``dn_aw*``, ``dn_w*`` and ``dn_ar*``     with their valid
                  fields
================= ================================================== ======================

``dout_data`` and ``dout_strb`` are judged every cycle because the sides
OR the banks' buses, which the interface allows only while an idle bank
drives zero.

The RTL runs show less than the netlists can. In RTL an ``if`` on an
unknown condition takes its ``else`` branch, so a register can look known
one edge after the clock starts, before its reset has acted. The gate
netlist has no such optimism, which is why the bank's netlist is run as
well, and the top's netlist with the bank netlist in it.

Bad inputs
----------

Each check has been seen to fail on a broken copy, made at run time under
the build folder. The make targets of the table run the copy and pass only
when the check fails in the way given.

=========================== ============================================= ========================================
target                      broken copy                                   expected failure
=========================== ============================================= ========================================
``scan-sim-bad-bank``       bank netlist, in which the middle flop of     chain 1 one flop short and inverted, all
                            chain 1 takes its predecessor's scan input    other chains pass
``scan-sim-bad-top``        top netlist, the same on chain 34             chain 34 one flop short and inverted,
                                                                          all other chains pass
``xcheck-bad``, first run   bank RTL without the reset of                 ``sts_init`` unknown
                            ``init_active`` in the tag unit
``xcheck-bad``, second run  slice RTL without the reset of ``run`` in     ``up_arready`` unknown after reset
                            the reset control
``xcheck-bad-bank-netlist`` bank netlist, in which ``u_tag/init_active``  ``sts_init`` unknown
                            takes its own output as data
``xcheck-bad-top-netlist``  top netlist, the same for ``u_reset/run``     ``up_arready`` unknown
=========================== ============================================= ========================================

Targets
-------

The gate-level targets take the final netlists by default. Until those
exist, ``SIM_STAGE=3_place`` runs them on the placed ones, and each
netlist and chain report can also be set alone (``SCAN_BANK_NETLIST``,
``SCAN_BANK_CHAINS``, ``SCAN_TOP_NETLIST``, ``SCAN_TOP_CHAINS``,
``XCHECK_BANK_NETLIST``, ``XCHECK_TOP_NETLIST``). A missing input fails
the target. Results go to ``build/sim``, one folder a target, with the
simulator's log and a report (``scan_sim.rpt`` or ``xcheck.rpt``).

======================== ===============================================
target                   runs
======================== ===============================================
``scan-sim-bank``        scan shift of the bank netlist
``scan-sim-top``         scan shift of the top netlist, banks included
``xcheck-bank``          reset simulation of the bank RTL
``xcheck-bank-netlist``  the same on the bank netlist
``xcheck-top``           reset simulation of the slice RTL
``xcheck-top-netlist``   the same on the top netlist with the bank netlist
``sim-checks``           all of these and the bad inputs
======================== ===============================================

Results
-------

The figures below come from one run of every target of ``mk/sim.mk``
with ``SIM_STAGE=3_place``, on copies of the placed netlists and chain
reports (sha256 prefixes: bank netlist f3adcfbb1e74, bank chains
4964b52aa6cc, top netlist a4812f956e4a, top chains 5b1d570b30a3). The RTL
was that of commit 14f3f9e with the top's edits then in the working tree,
and the slice RTL of 14f3f9e alone passed as well.

Every chain has the length of its report, and none inverts. The netlist
trace gave the same lengths.

================================ ======= ================================= =======
chains                           count   length                            result
================================ ======= ================================= =======
bank netlist                     4       1,671, 1,671, 1,671 and 1,669     pass
top netlist, ports 0 to 31       32      the bank's four, in each bank     pass
top netlist, ports 32 to 39      8       2,266 seven times, then 2,263     pass
================================ ======= ================================= =======

No watched output was unknown in any reset run. The column "known from"
gives the cycle from which every watched output was known, counted from
the start of the run with reset low, and the next column counts from the
release of reset.

============================== ======= ======== ============ =========================== =======
run                            watched cycles   known from   after reset                 result
============================== ======= ======== ============ =========================== =======
bank RTL                       17      1,112    2            ``sts_init`` low at 65      pass
bank netlist                   17      1,112    2            ``sts_init`` low at 65      pass
slice RTL                      16      1,967    5            readies high at 74          pass
top netlist with bank netlist  16      1,967    5            readies high at 74          pass
============================== ======= ======== ============ =========================== =======

Each bad input failed as the table of the previous section expects. The
bank's broken chain 1 showed 1,670 flops, inverted, against 1,671, and the
top's chain 34 showed 2,265, inverted, against 2,266. Without the reset of
``init_active``, ``sts_init`` stayed unknown in all 1,247 watched cycles
of the bank RTL and of the bank netlist, and in the netlist 14 more
outputs followed it. Without the reset of ``run``, the slice RTL's
``up_arready`` was unknown for 69 cycles after reset, until the tag
initialization ended, and in the top netlist it stayed unknown with 14
more outputs.

The whole set took three and a half minutes, at a load average of about
25 on the 15 cores. The top's scan shift took 50 s and its bad-chain run
53 s, the top netlist's reset run 16 s and its bad-input run 53 s. Each of
the others took under 11 s.

What the checks leave out
-------------------------

The shift runs with zero delays, so it says nothing about hold on the
shift paths or about the ``scan_en`` tree's timing, which the sign-off's
shift mode covers. It checks each chain's length and polarity, not the
order of its flops, and it does not capture through the logic, so it is
no ATPG and gives no fault coverage. The reset simulation follows one
reset from X and one short sequence of requests. It does not check
registers inside the design that no watched output shows, nor a reset in
mid-traffic, which the slice bench covers. At the top the bank instances
are filled with the bank netlist given to the target, which need not be
the one whose views the top was built against.
