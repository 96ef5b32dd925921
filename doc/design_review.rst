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
