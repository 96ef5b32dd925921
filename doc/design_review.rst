Larissa-SLC design review
=========================

The architecture plan was reviewed against the requirements before any design
work. The review worked concrete cases through the plan and recomputed its
budgets, and it kept only faults that came with a failing case. The plan was
then fixed, and "Larissa-SLC specification" is the result. The table below
gives each finding in the specification's terms, with the testbench run and
case, model or flow run that covers it.

Testbench runs are named as the testbench's ``+test=`` argument. Cases are
the directed inputs that a run reads from ``tests/cases/``. The message
model and the pipeline model are described in "Larissa-SLC protocol models".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Hits at one line every two cycles reserve every R output slot about
       nine cycles ahead. The data of a read miss or a pass-through read then
       never finds a free slot and waits without bound, holding its ID and any
       walk behind it.
     - serious
     - Memory data goes straight into the R buffer and takes the earliest free
       R slots, and the accept stage does not reserve a slot already taken. A
       miss's last beat leaves within 13 cycles of the memory port's R
       handshake ("Larissa-SLC specification", section Responses).
     - tb run ``misses``, case ``tests/cases/r1_hits_with_misses``, and the
       pipeline model
   * - R2
     - A read miss whose entry is freed at install lets a younger read of the
       same ID issue and hit. Its beats reach R before the older miss's beats,
       which breaks the order within the ID.
     - serious
     - An entry is freed only when its last response is in the R or B buffer.
       Each entry records its same-ID predecessor, and a response leaves only
       after its predecessor's last response.
     - tb run ``ordering``, case ``tests/cases/r2_same_id_miss_then_hit``,
       with the per-ID order assertion, and the message model
   * - R3
     - A stream of hits under one ID, spread over the eight banks, waits on the
       same-ID rule until each earlier read is known to hit. That gives about
       one line every eight cycles against the two required.
     - serious
     - Same-ID requests issue back to back, and order is kept at the R and B
       buffers. A younger same-ID request waits only behind a waiting
       predecessor or a read known to have missed.
     - tb run ``ordering``, case ``tests/cases/r3_single_id_hit_stream``,
       which checks two cycles per line in the run
   * - R4
     - One stalled request at the head of a queue (on a set held by an
       outstanding miss, on a set claimed by a walker, or a command waiting
       for a walker) stops every request behind it, so hits to other sets
       do not proceed.
     - serious
     - Every request takes a table entry. One that cannot issue waits in its
       entry while the queue moves on, and only a full table stops a queue.
       Commands wait for a walker in their own entry.
     - tb run ``walks``, cases ``tests/cases/r4_walk_with_traffic`` (hits to
       other sets at unchanged latency during a walk, and hits elsewhere
       behind a same-set miss) and ``tests/cases/r4_three_commands``
   * - R5
     - A reassign of ways 8 to 11 from p to q leaves them in no mask during
       the walk, so an activate of r on ways 8 to 11 is legal. After both
       handoffs q and r share the ways.
     - serious
     - Pending masks, set at acceptance and cleared at handoff, count as
       taken. A command on a partition or on ways with a walk in flight or
       queued is answered SLVERR.
     - tb run ``walks``, case ``tests/cases/r5_reassign_then_activate``
       (SLVERR for the activate, masks disjoint afterwards), and the message model
   * - R6
     - An AW that arrives well before its W beats passes the stall rules, and
       the write issues with no data for its slots.
     - minor
     - A write issues only when all its beats are in the W buffer.
     - tb run ``ordering``, case ``tests/cases/r6_w_lags_aw``
   * - R7
     - Two bank rows of 150 um and a 48 um channel do not fit a 346 um strip.
       The channel between the hub and the spine stage would carry about 1,550
       nets against about 1,300 usable M4 and M6 tracks.
     - serious
     - The four banks of a side have their pins at the column junction beside
       the spine stage, so that segment carries only its side's nets, 992 by
       the count in "Larissa-SLC specification", section Floorplan. The strip
       is about 1,740 by 348 um.
     - global route of ``slc_top`` with the bank abstract, no overflow in the
       spine channel, congestion map in ``runs/``
   * - R8
     - Misses in one bank beyond ``FILL_EVICT_ENTRIES`` (for example three
       reads to bank 0 after boot at one entry) reach the bank with no free
       entry. The fixed-slot pipeline can neither wait nor replay.
     - serious
     - Each issued request reserves one fill and one evict entry of its bank,
       and the bank returns those it does not need at tag check.
     - tb run ``misses``, case ``tests/cases/r8_misses_one_bank``, and the
       pipeline model at one entry
   * - R9
     - Two walkers claim the same set. Both read the 8-way tag row, and each
       rewrites the whole row because the SRAM has no bit mask, so one undoes
       the other's invalidate or retag.
     - minor
     - A walker claims a set only when the other walker does not hold it.
     - tb run ``walks``, case ``tests/cases/r9_concurrent_walks``, and the
       message model with two walkers
   * - R10
     - A double-bit tag error makes a cancel, correct and replay loop repeat
       forever, holding the set and any walk. A single-bit correction with
       replay overruns the 12-cycle limit.
     - serious
     - The tag check is registered before the data address, one more cycle
       that stays inside the limit. A correctable row is compared again from
       its corrected copy without replay. An uncorrectable entry answers
       SLVERR, is rewritten invalid with fresh check bits and is logged.
     - tb run ``errors``, cases ``tests/cases/r10_tag_errors`` and
       ``tests/cases/r10_data_errors`` (single and double errors injected
       through the SRAM simulation models)
   * - R11
     - A reset in mid-traffic with a fill and a writeback outstanding leaves
       the memory controller owing R and B and waiting for W beats. After
       reset, stale beats pair with new transfers.
     - serious
     - The slice, the NoC port and the memory controller share one reset, and
       transfers in flight are dropped at both ends of each link.
     - tb run ``reset``, case ``tests/cases/r11_reset_mid_traffic`` (AXI
       models reset with the slice, an access in the first cycle the readies
       are high)
   * - R12
     - An activate and a data write with the same AWID. If the command takes
       no entry, the write's B overtakes the command's. If it takes an
       ordinary entry, the walker waits on the command's own set forever.
     - serious
     - A command takes an entry marked as configuration, which orders it
       within its ID and matches no set.
     - tb run ``ordering``, case ``tests/cases/r12_command_then_write`` (B
       order and completion), and the message model
   * - R13
     - Sixteen top chains carrying two bank chains each exceed 3,000 flops at
       ``FILL_EVICT_ENTRIES`` = 4 (about 4,200 by the specification's flop
       estimate).
     - minor
     - Each bank chain has a top-level port pair of its own, and the top's
       flops form eight more chains (``scan_in[39:0]``, ``scan_out[39:0]``).
       The longest chain is then about 2,100 flops.
     - scan shift simulation through every chain, with the chain
       lengths held by the floorplan and scan check
   * - R14
     - Balancing the hub's registers to the bank's clock latency was taken to
       use up the port budgets, failing the upstream outputs by about 210 ps.
     - serious as raised
     - None needed, because the port budgets count from the mean clock
       arrival at the port registers. The specification states the insertion
       delay (about 600 ps at SS), the root at the spine center, the balance
       of all registers within 100 ps and the OCV cost on unshared branches.
       Bank outputs get 55% outside.
     - flat timing of the hierarchy at both corners, and the skew script
       across the hierarchy
   * - R15
     - A hit latency figure taken over every read hit fails on a hit that
       waited for a hazard (18 cycles from its handshake), although the limit
       after acceptance holds.
     - minor
     - The latency run's reads meet no hazard and no same-ID miss, with
       ``up_rready`` high, and the figure is defined on that run.
     - tb run ``latency``, case ``tests/cases/r15_latency``,
       ``FIGURE hit_latency_cycles``

One point was kept as it is. Single-beat reads of one line, back to back,
wait for each other under the one-request-per-set rule. That rule is what
makes the read-modify-write of a tag row and of a partial beat safe, and the
throughput target is stated for lines spread over the banks.

Second review
-------------

A second reading of the plan against the requirements raised six more
cases. Each now has a directed case in ``tests/cases/``, which the named
run plays. Cases 1 to 3 held for the design as built, and cases 4 to 6 were
faults that the design had, which the RTL now fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 25 32

   * - case
     - failing case
     - outcome
     - covered by
   * - 1
     - A read miss frees its table entry before the bank has installed the
       line. A write that hits another line of the set in that gap marks it
       dirty, and the install then writes back the tag row that the miss
       read, so the line is clean again and the write is lost. A walk step
       in the gap would be undone the same way.
     - held: every tag row update in the bank reads the row again, changes
       it and writes it back, and a later access or walk step to the set
       waits in the bank until the pending install is done
     - run ``protocol``, case ``review2_1_install_gap``
   * - 2
     - Younger misses of one ID fill the R buffer while the oldest one's
       data has no room, and the memory port's R channel waits for ever.
     - held: a read takes its line of R buffer room at issue and keeps it
       until its response has left, also when it misses, so every issued
       miss has room for its data
     - run ``misses``, case ``review2_2_rbuffer_order``
   * - 3
     - A walk step copies dirty lines into evict entries that the accept
       stage has counted as free for requests, and a request that relies on
       its entry finds it taken.
     - held: a walk step uses only the evict entry that it reserved in the
       accept stage's count
     - run ``walks``, case ``review2_3_walk_entries``
   * - 4
     - Read hits to one side reserve every outbound slot of that side, so a
       writeback or a pass-through write of a bank on that side never gets
       a slot while the stream lasts.
     - fixed: after 16 cycles of waiting, the accept stage books the next
       free outbound pair of that side for the write and reads keep off it
       ("Larissa-SLC specification", section Responses)
     - run ``latency``, case ``review2_4_side_starvation``
   * - 5
     - An activate that gives an ACTIVE partition more ways replaced its
       mask with the new ways, leaving its old ways with dirty lines in no
       mask, where a later deactivate would not sweep them.
     - fixed: an activate of an ACTIVE partition is legal, the partition
       keeps allocating in its own mask during the walk, and the handoff
       adds the new ways to it
     - run ``config``, case ``review2_5_activate_more``
   * - 6
     - A walk held a set until every dirty line of it had been written back
       through one evict entry, hundreds of cycles at a slow memory. Two
       writes to that set fill the W buffer meanwhile, so no other write can
       deliver its data, and hits to other sets stop.
     - fixed: a walk step copies at most one dirty line and the walker
       releases the set after each step, so a claim lasts the drain of the
       set plus one step
     - run ``config``, case ``review2_6_walk_w_buffer``

Case files
----------

The testbench reads one file per case, under these stems, with the extension
it uses:

* ``tests/cases/r1_hits_with_misses``
* ``tests/cases/r2_same_id_miss_then_hit``
* ``tests/cases/r3_single_id_hit_stream``
* ``tests/cases/r4_walk_with_traffic``
* ``tests/cases/r4_three_commands``
* ``tests/cases/r5_reassign_then_activate``
* ``tests/cases/r6_w_lags_aw``
* ``tests/cases/r8_misses_one_bank``
* ``tests/cases/r9_concurrent_walks``
* ``tests/cases/r10_tag_errors``
* ``tests/cases/r10_data_errors``
* ``tests/cases/r11_reset_mid_traffic``
* ``tests/cases/r12_command_then_write``
* ``tests/cases/r15_latency``
