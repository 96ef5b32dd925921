Larissa-SLC protocol models
===========================

The slice keeps its order and ownership rules in a handful of places: the
hazard table and its stall rules, the R and B buffers, the partition
descriptors, the walkers and the banks' fill and evict entries. We check
these rules in two Murphi models before relying on them in the RTL. The
message model follows requests, walk steps, fills and writebacks as
messages between the hub, one bank and a memory port that keeps no order
between reads and writes. The pipeline model follows the accept stage, the
hazard table, the R slot schedule, one bank and one walker edge by edge,
with the timing of "Larissa-SLC specification", section "Pipeline and
latency".

Both models are explicit-state, at the smallest size where requests meet,
and each run visits every reachable state. ``make model`` runs them with
rumur, outside CI. The files are in ``model/murphi/``, and its README says
how to run one configuration alone.

Message model
-------------

The model holds the hub's hazard table, its R and B buffers, the partition
descriptors and two walkers, one bank with its tag entries and fill and
evict entries, the memory, and the master's own record of what it sent.
The master sends reads, full-line and partial writes, and activate,
deactivate and reassign commands, in any order and at any time. The
accept stage issues a waiting entry when stall rules 1, 2, 3 and 5 let it
(rule 4 is the pipeline model's), and the bank's tag check follows at
once, because the bank pipeline is fixed. Everything after the tag check
is a separate step that can interleave with everything else: the memory's
answer to a line read, the memory taking a line write, its write response,
the install of a fill, each way of a walk step, the walker's claim, step,
release and handoff, and each response leaving toward the master. A miss
picks its victim among all ways of its allocation mask, which covers any
PLRU state.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - property
     - how the model checks it
   * - masks and pending masks disjoint
     - invariant over all descriptors
   * - free ways hold no valid line
     - invariant over every tag entry
   * - commands on walking ways or partitions refused (R5)
     - the two invariants above, since a wrongly legal command breaks one of them
   * - two walkers never hold one set (R9)
     - invariant over the walkers, and the bank flags a second walk step on a set
   * - one line in at most one way
     - invariant over every set
   * - the bank has an entry for every miss and writeback (R8)
     - assertion when a miss, victim or walk step takes a fill or evict entry
   * - no request in a set under a walk step
     - assertion at the tag check
   * - a read returns the latest accepted write
     - the master compares each read with the data of the last write accepted
       before it
   * - no write is lost
     - with nothing in flight, cache and memory hold every accepted write
   * - per-ID response order (R2, R12)
     - the master checks each response against the older requests of its ID and
       direction
   * - no two transfers of one line on the memory port
     - invariant over the fill and evict entries
   * - no deadlock, including the command entry (R12) and the walker's wait
     - the master may stop at any time, and the slice must then empty. A state
       with nothing left to fire before that is a deadlock.

A message that a state does not expect is an error. The bank flags an
install into a way that holds another line, a request or a second walk step
in a set under a walk step, and a miss or writeback with no entry.

Pipeline model
--------------

One firing of the clock rule is one rising edge of ``clk``. Its parameters
are what the outside world does in that cycle: a new request at the head of
the AR or AW queue, the memory answering one line read, a write response, a
walker starting on the walked set. The request kinds are a read hit, a read
miss, a read miss with a dirty victim and a write hit, to the walked set or
to another set. Requests to other sets stand for sets that nobody else
touches, so they never meet each other under rule 1. Whether a read hits is
fixed when it arrives, since the model has no tags.

Each cycle the accept stage takes one candidate, the oldest waiting entry
that can issue or else the request at the head of the queues, and applies
stall rules 1 to 5 with the values registered at the previous edge. The
model uses these edges, counted from the issue edge a of a request and the
send edge w of a walk step:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - edge
   * - request issued, R slots reserved
     - a, slots a+9 and a+10 for a read hit
   * - tag read in the bank
     - a+3
   * - tag check, fill and evict entries taken for a miss
     - a+4
   * - write hit data written
     - a+5, a+6
   * - unneeded entries back in the hub's count, miss known at the hub, line read sent
     - a+8
   * - write hit done at the hub
     - a+8
   * - read hit releases its set
     - a+9
   * - line installed
     - 5 edges after its data reaches the hub
   * - fill entry back in the count, set released
     - 9 edges after the data reaches the hub
   * - evict entry back in the count
     - 6 edges after the write response
   * - walk step: tag read, copies, tag row rewrite
     - w+3, w+4 and w+5, w+6
   * - walk step answered at the hub, set released
     - w+8

The RTL differs from this table in two places, and the model leaves both
out ("Larissa-SLC specification", section Fill and evict credits). A credit
given back at tag check lets the next request to that bank issue at a+9 at
the earliest, where the model issues it at a+8. A write hit keeps its fill
and evict entries until its line is written: with full beats they are in
the hub's register at a+15 and a+16, with partial beats four cycles later,
where the model gives them back for the decision at a+8.

A walk step takes the bank's issue slot and one fill and one evict entry,
like a request. Memory data goes into the R buffer and takes the earliest
free pair of R slots in the 13 cycles ahead, before the accept stage
reserves any in the same cycle. A read hit whose same-ID predecessor has
missed after the hit issued (the hit issued back to back, before the miss
was known) moves to the R buffer when its slot comes, gives back its other
slot, and takes the earliest free pair once the predecessor's last beat has
left.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - property
     - how the model checks it
   * - no bank sees more misses than it has entries (R8)
     - assertion when a miss takes its fill entry and when a writeback takes an
       evict entry
   * - memory data always finds R slots (R1)
     - a response that may leave must get its pair of slots within 6 cycles
   * - a hit never slips past a walker
     - error when a request's tag read (a+3) or write data (a+5, a+6) falls in
       the walked set while the walk step owns it (w+3 to w+6)
   * - R order per ID
     - checked as the first beat of each read leaves
   * - no deadlock
     - once requests stop, the slice must make progress at least every 16 cycles
       until it is empty

Runs and sizes
--------------

A full-size model runs for hours, so ``make model`` checks each model in
three configurations that each keep one kind of meeting at its smallest
size. The constants are set by the Makefile. Figures are from ``make
model``, final run.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12 12

   * - run
     - size
     - states
     - time (s)
   * - messages-access
     - one bank, one set, two lines, two ways, two partitions, two IDs (ID n in
       partition n), two table entries, two fill and evict entries, data one bit
       per line, no commands. Two layouts from the start: partition 0 owns both
       ways and partition 1 is pass-through, or one way each.
     - 17,389,202
     - 70
   * - messages-walk
     - one bank, one set, two lines, two ways, two partitions, one ID, two table
       entries, one fill and evict entry, two walkers, data on one line. All
       commands with all masks, from reset.
     - 17,214,148
     - 45
   * - messages-order
     - one bank, two sets of one line each, two ways, two partitions, two IDs,
       two table entries, one fill and evict entry, two beats of one bit per line
       (partial writes), no commands
     - 11,659,938
     - 43
   * - pipeline-walk
     - one bank, two IDs, two table entries, one fill and evict entry, one
       walker
     - 1,567,317
     - 18
   * - pipeline-walk2
     - as pipeline-walk with two fill and evict entries and one ID
     - 1,237,829
     - 22
   * - pipeline-slots
     - one bank, two IDs, two table entries, one fill and evict entry, read hits
       of other banks filling R slots, no walker
     - 14,669,202
     - 132

The whole of ``make model`` took 6 min 37 s in that run, generation and
compilation included, so each model stays under five minutes. Times are
wall clock on the 15-core machine and vary with its load, while the state
counts do not change from run to run. The master of the message model
keeps at most three requests outstanding, which bounds the R and B
buffers.

What the models leave out
-------------------------

The message model has one bank, so the walker's step to the other seven
banks and any order between banks are not checked. It has no ECC errors,
no request checks (DECERR, SLVERR forms), no configuration reads or set
priority commands, no reset, no memory error responses, no ``sts_hold``
and no limit on the R and B buffers beyond the master's three outstanding
requests. Commands and two-beat data are never in one run. The walk run
has one ID and data on one line only, and only the order run has two
sets. With three table entries none of the configurations we tried finished
in five minutes, so every run has two.

The pipeline model has one bank and one walker, two table entries, and no
tags or data. Hits of other banks are only their R slot reservations, and
one that finds its slots taken tries again in the next cycle instead of
taking a table entry. Memory answers a line read one or two cycles after
the request reaches the memory port and a write within two cycles of the
writeback's start, which keeps every order the real latency can produce
but not the real spacing. ``up_rready`` is always high, the R buffer has no
room limit, write data is always in the W buffer, and B order is left to
the message model.

Findings
--------

Each rule below was found by a counterexample. The model file keeps the
rule as a constant, and ``make counterexamples`` sets it back to the
reading that failed and checks that the run fails with the expected
message. In its final run all eight counterexample runs failed as
expected, with traces of 6 to 18 steps. Each trace is written up as a
directed testbench case.

**A table entry is held until its last response has left the slice.**
With the entry freed as soon as its response is in the R or B buffer, a
younger request of the same ID can take an entry whose predecessor link no
longer points at the buffered response, and its response leaves first.
The run cx-entry-release shows it in six steps: a full-line write of ID 0
allocates and its B waits in the buffer, a second write of ID 0 to the
same line takes the freed entry with no predecessor, hits, and its B
leaves first. The entry stops holding its set once the response is in the
buffer (see the next rule for read misses). The table then also covers
responses that wait for ``up_rready`` or ``up_bready``, and a slow master
fills it and stops the queues. Case ``tests/cases/murphi_entry_release.txt``.

**A read miss holds its set until its line is installed.** The read's data
goes to R straight from the memory port, while the bank installs the line
a few cycles later. If the set is released when the data is in the R
buffer, a younger request to the set reaches the tag check before the
install. In cx-install-hold a read of line A misses, its data comes back,
and a full-line write of A then misses, takes the way reserved for A's
install and writes it, so the install finds its way taken. The hub must
keep the set (for rule 1 and for the walker's wait) until the bank gives
back the fill entry of the miss, which the hub ties to the table entry
through ``sts_mreq_buffer`` and ``sts_mreq_entry``. At one fill and evict
entry the credit stall hides this, so it needs two or more. Case
``tests/cases/murphi_install_hold.txt``.

**Writes of one line leave the bank in the order they were made.** The
rule that a miss or writeback waits for a writeback in flight reads as
"already on the memory port". In cx-write-order a dirty line A is evicted
and waits in an evict entry for its grant, then a pass-through write of A
from another partition takes the second evict entry and is sent first. The
older writeback follows and memory loses the pass-through bytes. The bank
must treat a line as in flight from the moment it enters an evict entry
until its write response, and every write of that line to memory
(writeback or pass-through write) waits for the responses of the older
ones. Case ``tests/cases/murphi_write_order.txt``.

**A walk step writes back its dirty lines in turn.** A walk step reserves
one evict entry, but the swept ways of a set can hold up to sixteen dirty
lines. In cx-walk-evict two dirty lines sit in the two swept ways of one
set and the step has one evict entry. The model copies one line into the
entry, rewrites that way's tag entry, and waits for the write response
before the next line. The specification's form, copying in turn as
entries free and rewriting the row after the last copy, is the same for
every property here, because no other request touches the set while the
walker holds it. The finding confirms that rule of section "Walkers". Case ``tests/cases/murphi_walk_evict.txt``.

**Activate is refused while its partition has a walk.** The activate row
of the command table in "Larissa-SLC interface" asks only for p INACTIVE
and free ways. A partition that is the target q of a reassign in flight is
still INACTIVE, so in cx-activate-walking its activate was accepted and
replaced its pending mask, and the reassigned way, which still held a
line, fell out of every mask. The general rule that a command naming a
partition with a walk in flight or queued is refused covers this, and the
activate row must say so too. Case ``tests/cases/murphi_activate_walking.txt``.

The pipeline model confirmed three rules that the specification already
has, the one-cycle accept decision and the fixes of the design review,
findings R1 and R8. Each check fails when its rule is taken out:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - run
     - rule taken out, what fails
     - case
   * - cx-late-decision
     - decision one cycle late: a hit decided in the cycle of the walker's claim
       issues after the walk step and reads the set inside the step (two fill and
       evict entries, since at one the walker waits for the entry of the hit)
     - ``murphi_late_decision.txt``
   * - cx-slot-starvation
     - memory data waits for two free slots instead of taking the earliest free
       pair: with hits every three cycles it waits past 6 cycles (R1)
     - ``murphi_slot_starvation.txt``
   * - cx-entry-credits
     - no entries reserved at issue: a dirty walk step and a miss with a dirty
       victim need two evict entries in a bank with one (R8)
     - ``murphi_entry_credits.txt``

What the models decide where the specification gives no figure
----------------------------------------------------------------

The pipeline model needs a few timings that the specification leaves to
the bank: a walk step reads the tag row at w+3, copies at w+4 and w+5 and
rewrites the row at w+6, and an install takes five edges after the data
reaches the hub. It also needs the walk step to take the bank's issue slot
and its entries like a request, and the walker to judge "no issued entry
holds the set" on the entries issued up to the previous edge. If the bank's
walk step takes longer, the window in the slip check grows with it, and the
check stays valid as long as the walker releases the set only after the
step's answer.

The message model lets a configuration command wait for a walker as a
waiting entry, so rule 5 holds back younger writes of the same ID until a
walker takes the command. No deadlock came of it.
