Larissa-SLC specification
=========================

Larissa-SLC is one 512 KB slice of the system-level cache of a laptop-class
mobile SoC. Eight slices make the 4 MB cache. A slice sits between a router
column of the NoC on its north side and the controller of two LPDDR5X-8533
x16 channels on its south side. The two channels deliver 34.1 GB/s, which is
one 32-byte beat per cycle at 1,066 MHz, so the slice runs at that clock and
is built to return one 64-byte line every two cycles. It is implemented in
ASAP7. After the base revision signs off at 1,066 MHz, timing ECO rounds on
the routed databases take it to 1,110 MHz.

The slice has two levels. ``slc_bank`` is a hardened partition that holds
64 KB as 16 ways by 64 sets of 64-byte lines. It does the tag lookup, data ECC,
the victim choice and the fill and evict buffering, and it is placed eight
times as ``u_bank0`` to ``u_bank7``. ``slc_top`` is the slice itself. Its hub
holds the two AXI4 ports, the accept stage with its hazard table, the sixteen
partition descriptors and two walkers. A spine stage on each side carries
requests and data between the hub and the four banks of that side.

=============================== =============================================
unit                            contents
=============================== =============================================
upstream port (``up_``)         AR and AW queues, a W buffer of 4 beats, an R
                                buffer of 24 beats, a B buffer, request checks,
                                configuration decode
accept stage and hazard table   the one-cycle issue decision, waiting entries,
                                the R slot schedule, per-bank issue slots and
                                fill and evict credits
partition table                 16 descriptors in flops, command legality
walkers (2)                     set sweep and handoff of ways
spine stage (one per side)      one register stage in each direction, at the
                                junction of the inner and outer bank columns
downstream port (``dn_``)       arbitration of bank line reads, writebacks and
                                pass-through writes, memory data to the R
                                buffer and to the banks
reset and clock gate wrappers   two-flop synchronizer on ``rst_n``, ICG wrapper
``slc_bank`` (8)                two tag SRAMs, sixteen data SRAMs, eight check
                                SRAMs, PLRU state, fill and evict entries
=============================== =============================================

Ports and encodings are given in "Larissa-SLC interface", and the sizes in
the package ``slc_pkg``.

Address map
-----------

A request address has 36 bits. The NoC interleaves lines over the eight
slices by bits [8:6], so a slice only sees lines whose bits [8:6] equal its
strap ``up_slice_id``. Any other address is answered DECERR and touches
nothing. Inside the slice, bits [11:9] pick the bank, so consecutive lines of
one slice (addresses 512 bytes apart) go to consecutive banks.

========= ==================================================
bits      use
========= ==================================================
[35:18]   tag, 18 bits
[17:12]   set, 64 sets
[11:9]    bank
[8:6]     slice, equal to ``up_slice_id``
[5]       beat within the line
[4:0]     byte within the beat
========= ==================================================

For example, address 0x6_AF35_1AE0 belongs to slice 3. It is beat 1 of a line
in bank 5, set 17, with tag 0x1ABCD. The next line of the same slice is at
0x6_AF35_1CE0, in bank 6.

A tag entry has 32 bits: the tag, a valid bit, a dirty bit, the 4-bit
partition ID of the owner, six SEC-DED check bits over those 24 bits, and two
reserved bits written as zero (field positions are in ``slc_pkg``). Tag SRAM
0 holds ways 0 to 7 of a set in one 256-bit row, way ``w`` in bits
``[32*w+31:32*w]``, and tag SRAM 1 holds ways 8 to 15 the same way. The SRAMs
have no bit mask, so a tag update writes back the whole row that the same
request read.

A line is two 256-bit beats. The sixteen data macros (256 words of 128 bits)
form eight pairs. Pair ``p`` holds ways ``2p`` and ``2p+1``, the even macro
bits [127:0] of a beat and the odd macro bits [255:128], at row
``{way[0], set, beat}``. Each pair has a check macro (256 words of 32 bits) with the
eight check bits of each 64-bit word, (72,64) SEC-DED. A read therefore opens
one pair and its check macro. In the example above, if the line sits in way
9, its beat 1 is row 163 of pair 4, and its tag entry is bits [63:32] of row
17 of tag SRAM 1.

Allocation policy
-----------------

A lookup compares all 16 ways, whatever partition owns them, so a hit is
served from any way. A request allocates only when its partition
(AxUSER[3:0]) is ACTIVE with a nonempty way mask, and then only within that
mask. All other requests are non-allocating. A non-allocating read miss reads
the line from memory without installing it, and a non-allocating write miss
goes to memory with the requester's strobes. All descriptors are INACTIVE
after reset, so the slice boots as a pass-through and software turns the
cache on partition by partition.

An allocating write miss first reads the whole line from memory, unless all
64 byte strobes of the line are set. The victim is the pseudo-LRU choice
among the ways of the mask (a 15-bit tree per set, in flops). A way whose
fill is still pending is no victim, and a miss that finds every way of its
mask pending is served without allocating. The memory port
therefore carries line reads, full-line writebacks and strobed pass-through
writes, always as whole-line bursts.

Partitions and configuration
----------------------------

The slice keeps sixteen partition descriptors. Each holds a 16-bit way mask,
a 16-bit pending mask, a 2-bit priority (the QoS of the partition's memory
traffic) and a state: INACTIVE, ACTIVE, DRAINING or ACTIVATING. A way is free
when it is in no mask and no pending mask. Masks and pending masks of all
partitions are disjoint, and a free way holds no valid line. Software changes
the descriptors with configuration packets on the upstream port (opcode 1 in
AxUSER[7:4]). The command word, the register map and the legality rules are
in "Larissa-SLC interface", section Configuration.

=========== ============================= =============================== ============================
command     when decoded                  walker on the swept ways        at handoff (B response)
=========== ============================= =============================== ============================
activate    p ACTIVATING and non-         write back dirty lines,         p ACTIVE with its mask
            allocating (from INACTIVE),   invalidate                      and M
            or still ACTIVE; pending
            mask M
deactivate  p DRAINING, its mask moves to write back dirty lines,         p INACTIVE, its ways free
            pending, non-allocating       invalidate
reassign    p's mask loses M, q's pending write back dirty lines,         q's mask gains M, q ACTIVE
            mask gains M                  retag to q as clean
=========== ============================= =============================== ============================

An activate also serves to give an ACTIVE partition more ways. The
partition then keeps allocating in its own mask during the walk, and at the
handoff M is added to that mask, as a reassign adds M to its target's.
Replacing the mask instead would leave the old ways in no mask while they
still hold the partition's dirty lines, and a later deactivate would sweep
only M.

Pending masks make the ways of a walk count as taken from decoding to
handoff. For example, while ways 8 to 11 move from p to q, an activate of r
on ways 8 to 11 finds them in q's pending mask and is answered SLVERR. A
command that names a partition or ways with a walk in flight or queued is
refused the same way, and changes nothing.

A command that needs a walk takes a hazard table entry marked as
configuration, waits there for a free walker and is answered after the
handoff. The walker sweeps sets 0 to 63 of the swept ways in all eight banks,
one set at a time, while requests to other sets go on as usual. A walk step
that finds an uncorrectable tag entry rewrites it invalid and logs it, like a
request would, and the walk goes on. Errors met during a walk show in the
error register. The command's B response is OKAY.

Ordering and hazards
--------------------

The hub keeps order with one structure, the hazard table. A request takes an
entry when the accept stage first sees it, and keeps it until its last
response has left the slice. Once that response is in the R or B buffer,
the entry no longer holds its set (rule 1 below) and counts only for the
order of its ID. A request that can't issue yet waits in its
entry while the queue behind it moves on, so hits to other sets are not held
up behind a stalled request. Only a full table stops a queue.

The table has ``8*FILL_EVICT_ENTRIES + 16`` entries (32 at the planned two
fill and evict entries per bank). Each bank can have at most
``FILL_EVICT_ENTRIES`` misses waiting for memory, which accounts for the
first term. A hit holds its entry from acceptance to its last beat in the R
output register, eleven cycles, and the accept stage takes at most one new
request a cycle, so sixteen more entries cover the hit pipeline with a few
left over for requests waiting on a set or a walker.

=================== ==============================================================
entry field         use
=================== ==============================================================
bank, set           the hazard match (rule 1 below)
ID, direction       same-ID ordering
predecessor         the youngest older entry of the same ID and direction
state               waiting or issued
kind                access, configuration, or error (matches no set)
request             tag, beat, length, partition and W buffer place, kept while
                    waiting
=================== ==============================================================

A configuration entry and an error entry (DECERR, SLVERR forms) match no set
and do not go to a bank. They exist so that their responses keep their place
in the order of their ID. A configuration write is decoded, and its legality
checked, once its W beat is in the W buffer (rule 4 below). That frees the
beat, so a command waiting for a walker holds no W buffer room. Commands are
decoded in the order they were taken, and a request taken while a command
waits for its beat sees the descriptors as they stand without that command.
The entry of an errored write waits as issued until the write's last W beat
has arrived, and its B follows that beat.

The accept decision
~~~~~~~~~~~~~~~~~~~

Each cycle the accept stage takes one registered candidate. A walk step goes
first once every bank has a free fill and evict entry for it. Otherwise the
candidate is a waiting entry whose blocker has cleared, taken round robin over
the entry numbers, or else the older of the requests at the heads of the AR
and AW queues, and a new request that was passed over goes next. An entry that
the round robin reaches while a new request or a walk step has the turn is
kept, and goes at the next retry turn in which it may issue. New requests
enter the table in handshake order, and an AW is older than an AR that
completed its handshake in the same cycle. In that cycle the stage decides
whether the candidate issues. It issues unless one of these rules holds:

1. An older entry, issued or waiting, has the same bank and set. An entry
   whose last response is already buffered does not count.
2. A walker has claimed the candidate's set (in any bank).
3. The bank's issue slot is taken (one request per bank every two cycles),
   the bank has no free fill or evict entry to reserve, or the bank holds its
   input (``sts_hold``).
4. A read finds no free R output slot at a+9 and a+10, or no room in the R
   buffer. A write, a configuration write included, finds its beats not all
   in the W buffer.
5. Its same-ID, same-direction predecessor is waiting, or is a read that is
   known to have missed and has not yet returned its data, or is an error
   read whose own predecessor holds it by this rule.

Rule 5 holds for configuration reads too, since a register read that went
ahead of an older read of its ID could only wait in the R buffer, and enough
of them would take every line while the older read waits for one. An error
read is answered from its entry and never issues, so it is done as soon as it
is taken. It still holds the reads behind it if its own predecessor holds it
by this rule when it is taken, and from then on it follows that predecessor
one cycle late, so a chain of error reads passes the hold on one entry a
cycle. Otherwise the reads behind an error read could take every line of the
R buffer while an older read of their ID waits for one. An errored write needs
no such rule, because the B buffer has a place for every entry. A
configuration read also needs R slot 2 free, also of a memory claim made in
the same cycle, and a free line of the R buffer.

A waiting entry wakes on the event that clears its blocker, and one held by
rule 5 wakes as soon as its predecessor no longer holds it. An access behind
an older one of its set wakes when that one's hit is in or its line is done,
not on every hit of its bank. A write that waits for its beats wakes when one
of its own beats, or the beat just before its first, enters the W buffer, so
a write whose beats follow without a gap issues as soon as they are in.

The descriptor of the request's partition is read in the same cycle and sets
the allocation mask that goes to the bank. The decision cannot be split over
two cycles. A hit issued one cycle after a walker's claim could read or write
a line between its writeback and its invalidate.

Rule 1 is what makes the bank's read-modify-write of a tag row and of a
partly written beat safe, because no second request to the set is in the bank
at the same time. Note that it also makes single-beat reads of one line back
to back wait for each other. We keep that, because the throughput target is
stated for lines spread over the banks.

Responses
~~~~~~~~~

A response leaves the R or B buffer only after the last response of its
same-ID predecessor. Same-ID requests may therefore issue back to back, and a
stream of hits under one ID runs at the full rate. The B buffer has one place
per table entry, so a write response does not wait for room.

R slots are cycles of the R output register. A read reserves its slots at a+9
(and a+10 for two beats) when it issues, so hit beats cannot collide. Any
other beat in the R buffer (memory data of a miss, a configuration read, an
error response, or a hit beat held while ``up_rready`` was low) takes the
earliest free slots once its predecessor has left, and the accept stage does
not reserve a slot that is already taken. Memory data wins when both ask in
the same cycle. A response that claims slots from the R buffer is held from
its claim to its slot and starts there once, so an errored read returns
exactly AxLEN+1 beats.

Memory data also goes to its bank's fill entry over the side's inbound bus,
and it has that bus before write data. No write issues to a side while a
memory beat for that side waits in the memory port's two-beat R queue, so a
beat waits only for write data issued before it was queued, and the last
beat of a line enters the R buffer at most three cycles after the memory
port's R handshake. A memory beat waits for the R buffer's write port only
in a cycle in which a hit or configuration beat is written there, and the
slot of a read that missed brings no beat. A configuration read, and a
two-beat response started from the R buffer, keep off slot 2 when memory
data claims it in the same cycle. The line claims its R slots in the cycle
after that handshake if no older response of its ID is pending. Otherwise it
claims once that response has left, if its last beat is still in the memory
port's R queue then, and else it leaves from the R buffer like any other
beat. It takes the earliest free pair (one slot for a one-beat read) from
slot 2 if its last beat moves in that cycle, and from slot 4 otherwise.
Reads hold slots up to slot 10, and the read decided in the same cycle keeps
off the claim, so the pair starts at slot 11 at the latest. With
``up_rready`` high and no older response of its ID pending, the last beat of
a miss therefore leaves the R port at most 13 cycles after the memory port's
R handshake of that beat. The bound counts from the memory port's R
handshake of the line's last beat, also for a one-beat read. Claims stack,
so a line leaves within 13 cycles of its handshake or right after the latest
slot allowed to the line that claimed before it, whichever is later. For
last beats in consecutive cycles this gives 13 + n cycles for the n-th line
of the run, counting from 0. Two cases lengthen the bound. If hit beats held
by a low ``up_rready`` take the R buffer's single write port until after a
line's slot, the line claims again, up to 13 more cycles each time. A
multi-beat error response holds the output register for its whole length.

Two-beat hits issued every two cycles take every R slot, so without a rule a
configuration read would never find slot 2 free, and a response waiting in
the R buffer would never find a free pair. The accept stage counts the
cycles in which such a response, or a configuration read that its
predecessor does not hold, waits while the R output register is free. The
count restarts when a response starts from the R buffer or a configuration
read executes. At 12, no read issues or is retried until the response or
the configuration read has moved, and the slots behind the last read come
free within ten cycles. With ``up_rready`` high and no older response of its
ID pending, a configuration read or an error response therefore returns its
first beat at most 40 cycles after its AR handshake, whatever hit traffic
runs beside it. A read decided during such a hold waits for its end.

Because reads reserve their side's outbound slots at issue, hits to one side
can take every slot that a writeback or a pass-through write needs at the
grant slots 6 and 7. The memory port counts the cycles in which a side has a
line write queued and its grant pair taken. At 16, the accept stage books
the pair right behind its own reservations on that side (slots 11 and 12,
or 12 and 13 when a two-beat read of that side issues in the same cycle),
reads to that side keep off it, and only that side's writes take part in
the next grant. The count restarts with each grant of the side. A line
write that finds its pair taken is therefore granted within 22 cycles, plus
any cycles in which the memory port holds AW or W, for each write of its
side granted before it. A booking delays reads to that side by at most two
cycles.

A read also reserves room in the R buffer when it issues: one line of two
beats, out of twelve, which a one-beat read takes whole. It keeps that room
until its response has left, whether it hits or misses, so memory data
always has a place to go and needs no reserve of its own. Giving the room
back on a miss would save space but can lock the slice up. Suppose read B
of ID 1 misses, a younger read A of ID 1, issued before the hub learned of
B's miss, also misses, and the rest of the buffer holds hits waiting behind
B. If A's data comes back first, it takes the free room and can't leave
before B, while B's data has no room to enter. The memory port's R channel
waits while the buffer is full.

Fill and evict credits
~~~~~~~~~~~~~~~~~~~~~~

Each issued request and walk step reserves one fill and one evict entry of
its bank, counted in the hub. The bank gives back what it doesn't need when
its tag check resolves, and the rest when the line is installed or written
back (``sts_fill_free``, ``sts_evict_free``). A walk step's fill entry comes
back when the step answers, and its evict entry when the copied line's write
response arrives, or with the answer if nothing was copied. A bank therefore sees no more
misses than it has entries, and its fixed-slot pipeline does not have to wait
or replay. A credit given back at tag check is in the hub's register at a+7,
and the next request to that bank can issue at a+9 at the earliest. A write
hit keeps both entries until its line is written. With full beats they are
back in the hub's register at a+15 and a+16, with partial beats four cycles
later.

Walkers
~~~~~~~

A walker claims a set only when the other walker does not hold it, because
both would rewrite the same tag rows. Before it claims, it keeps one fill and
one evict entry of every bank in the accept stage's count, from the cycle
after its reserve begins with no walk step's entries out (seven cycles later
at one entry a bank, where a kept entry stops every access until the step).
Until then accesses go first. At two entries a bank the two walkers step in
turn: a step issues only when the other walker's step has given back its
entries in every bank, so walks hold at most one entry of a bank and an
access always finds the other. At three or more entries both step at once. From the claim on,
the accept stage issues nothing to that set in any bank. The walker waits
until no issued entry holds the set, sends the walk step to all eight banks,
and releases the set when all eight have answered.

A bank copies at most one dirty line per step, the lowest dirty way of the
swept ways, into the step's own evict entry. In the same row update it
invalidates or retags the clean lines of the swept ways and that line, and
it leaves any other dirty line as it is. It answers once the line is in its
evict entry, and the writeback then goes to memory like a victim's. For a
retag, lines already tagged to the target are left alone, so writes between
steps cannot make a walk repeat. The answer tells the walker whether dirty
lines are left (``sts_done_resp``). The walker claims the set again while
any bank has lines left, and moves to the next set otherwise. It waits for
the write responses of its writebacks before each claim and before the
handoff.

A claim therefore lasts the drain of the accesses already issued to the set
plus one step, 16 to 21 cycles in the testbench's walks. The step does not
grow with the memory's write latency or with the number of dirty lines, so
requests waiting on the set, and the W buffer room that their data takes,
are freed between steps. Write hits and read hits to other sets go on during
a walk over dirty lines (review case 6 of the second review). With one or two
walkers working, a read hit to a set that no walker holds returns its first
beat at most 13 cycles after its AR handshake, with ``up_rready`` high and
nothing older of its ID pending. Taking turns slows two walks at once: two
activates together take about 2,400 cycles, against 1,400 for one. A walk over
dirty lines takes longer than when a step copied all of them: at 150 to 200
cycles of memory write latency, a deactivate of 16 dirty ways took 5,091
cycles against 1,753.

Memory port
~~~~~~~~~~~

The memory controller keeps no order between reads and writes, so a bank
never lets two transfers of one line overlap on the memory port. A miss or a
writeback whose line has a writeback in flight waits for that write's B. The
downstream port takes line requests from the banks in order of partition
priority, highest first, and round robin over the banks within one priority.
Each bank's line reads leave in the order the bank made them, and so do its
line writes. The priority and the round robin choose among the banks'
oldest reads for AR, and separately among their oldest writes for AW. A
bank's oldest read that nine grants to other banks' reads have passed over
is aged, and while any is aged only the aged ones take part, in turn, so a
line read is sent after at most 16 grants to other banks' reads, whatever the
priorities. Line writes age the same way over write grants, but an aged
write takes part only while its side can be granted, so its wait for a grant
pair stays bounded by the 16-cycle rule of section Responses.

Pipeline and latency
--------------------

A read hit goes through the slice on fixed edges. Edge h is the AR handshake,
where the request is registered. The accept stage decides in the next cycle,
so a read issues at a = h+1.

============ ============ =====================================================
edge         where        event
============ ============ =====================================================
h            hub          AR handshake, request registered as candidate
a = h+1      hub          issued, entry and R slots reserved
a+1          spine        request in the spine register of the bank's side
a+2          bank         B0, input register at the pins
a+3          bank         tag read, both tag SRAMs and the PLRU row
a+4          bank         tag check registered
a+5          bank         data address, the pair's SRAMs read the first beat
a+6          bank         raw beat, pair merge of data and check bits
a+7          bank         corrected beat, SEC-DED, bank output register
a+8          spine        OR of the four banks of the side
a+9          hub          R output register, first beat valid on ``up_rdata``
a+10         hub          second beat
============ ============ =====================================================

The bank's stages do this work:

=============== =============================================================
stage           work
=============== =============================================================
B0              input register at the pins
tag read        both tag SRAMs and the set's PLRU row are read
tag check       raw 16-way compare, syndrome and corrected row of each entry,
                PLRU victim within the mask, all registered
data address    hit way from the raw compare (or from a compare of the corrected
                row when a syndrome was nonzero) to the pair's row address
raw beat        pair merge of data and check bits, registered
corrected beat  SEC-DED decode and correct, bank output register
=============== =============================================================

Splitting the tag check from the data address keeps the tag SRAM read out of
the path that forms the data address. It also lets a corrected tag entry cost
nothing, because the second compare runs from the registered corrected row in
the cycle that follows.

Latency. The first beat is valid at a+9 = h+10, so a read hit returns its
first beat 10 cycles after its AR handshake. The specification's limit is 12
cycles after acceptance. We hold the design to 12 after the handshake, which
is stricter by the one cycle of the accept decision and still leaves two
cycles for a stage that timing closure may call for. The figure holds while
``up_rready`` is high, no older read of the same ID waits for memory, and
no starved response holds reads back (section Responses). A
hit that first waited in its entry returns its first beat nine cycles after
it issues. The testbench's run ``latency`` measures it as
``FIGURE hit_latency_cycles``.

Throughput. A bank's data pair is busy for two cycles per line, one per
beat, so a bank takes one request every two cycles. A bank also takes at
most ``FILL_EVICT_ENTRIES`` reads in any nine cycles, and fewer write hits
(section Fill and evict credits). At two entries eight banks accept one read
a cycle, and write hits faster than the W port brings them. At one entry a
bank takes at most one read in nine cycles and one full-line write hit in
about 18, so neither rate would hold. The accept stage issues one request a
cycle. The R port returns one beat a cycle, which is one two-beat line every
two cycles. The R port is the narrowest of these, so hits spread over the
banks return one line every two cycles. The testbench's run ``workload``
measures this as ``FIGURE cycles_per_line``. Write hits spread over the
banks, full and partial lines in any mix, also run at one line every two
cycles, the W port's rate.

SRAM slots. The fixed slots of issued requests own the SRAMs, the tag SRAMs
at a+3 and one data pair at a+5 and a+6. Since a bank takes a request at most
every two cycles, alternate tag SRAM cycles and the pairs not in use are
free. Installs, eviction reads, partial-beat writes, tag row writes, walk
steps and the tag initialization after reset use those free slots. When such
work has waited longer than a threshold set in the bank, the bank raises
``sts_hold``, and the accept stage skips that bank until the work is done.

================================ ===========================================
request                          bank action after tag check
================================ ===========================================
read hit                         beats at a+7 and a+8, PLRU updated
read miss                        line read into a fill entry, installed when
                                 allocating, data to R from the memory port
write hit, full beats            beats written in their slots, dirty set
write hit, partial beat          old beat read in its slot, merged, written
                                 in a free slot (the macros have no bit mask)
write miss, allocating           line read unless all 64 strobes are set,
                                 merged in the fill entry, installed dirty
write miss, non-allocating       strobed write to memory from an evict entry
victim dirty                     line copied to an evict entry, written back
walk step                        one dirty line of the swept ways copied to
                                 the step's evict entry, the row rewritten,
                                 the line written back
================================ ===========================================

Errors. A correctable tag error costs nothing, as above. An uncorrectable tag
entry answers the request SLVERR, is rewritten invalid with fresh check bits,
and is logged with its bank, set and way. A correctable data error is fixed
on the way out. An uncorrectable data word returns SLVERR for its beat and is
logged. An eviction that reads an uncorrectable word writes the line back as
read and logs the error, because the memory port can't mark bad data. A
failed line fill installs nothing, so the victim keeps its way as it was,
and a dirty victim is written back again when it is next evicted.

Reset
-----

The slice has one clock and one reset domain, and it shares its reset with
the NoC port and the memory controller. There is no part that can be reset
alone. All flops have a synchronous reset, because ASAP7's scan flops have no
asynchronous one. ``rst_n`` passes a two-flop synchronizer in the hub, is
fanned out through registered stages, and is registered once more at each
bank's ``rst_n`` pin.

=================== ======================================================
edge                event
=================== ======================================================
r                   first edge with ``rst_n`` high at the pin
r+1                 synchronized reset released in the hub
r+2, r+3            hub and spine fan-out registers
r+4                 bank reset register released, tag initialization starts
r+4 to r+67         one set a cycle, both tag SRAMs written invalid with
                    fresh check bits
r+68 to r+71        ``sts_init`` low reaches the hub, readies rise
=================== ======================================================

``rst_n`` must stay low for at least 8 cycles, because a shorter pulse can
leave the ports open after ``rst_n`` rises and the hub's count of bank
entries wrong. The readies fall within three cycles and the valids within
five cycles after ``rst_n`` falls, and a transfer in those cycles is dropped
at both ends. All ready and valid outputs then stay low until no bank
reports ``sts_init``, so no port accepts or starts a transfer while the
logic behind it is not ready. A bank holds ``sts_init`` high from reset
until its last set is written. The count above comes out at about 71 cycles.
The RTL may add one fan-out stage, so a testbench can expect the readies low
for at least 64 cycles after ``rst_n`` rises and high within 80, at the same
count after each reset. ``up_wready`` rises only once an AW waits for its W
beats.

A reset in mid-traffic drops the transfers in flight at both ends of each
link. The slice forgets its queues, its table, its buffers and all lines in
the cache, dirty ones included, and the NoC and the memory controller drop
their side of the same transfers. Software deactivates its partitions first
when it needs their dirty data. After reset all descriptors are INACTIVE with
zero masks and priority, so the first access, in the first cycle the readies
are high, is a pass-through to memory.

Clocking
--------

The slice has one clock, ``clk``. In mode ``func`` it runs at 938 ps (1,066
MHz), and at 901 ps (1,110 MHz) after the ECO rounds. In mode ``shift`` it
runs at 10 ns with ``scan_en`` high. Setup uncertainty is 3% of the period
(28.1 ps at 938 ps) and hold uncertainty 8 ps. Setup is timed at SS, 0.63 V,
100 C with 5% OCV, and hold at SS and FF.

The clock enters at the north edge of the hub and runs down the hub to a root
at the center of the spine channel. Two equal branches of about 456 um run
along the channel to the two column junctions, where the four banks of a side
have their clock pins and the spine stage sits. The hub's registers get a
separate tree from the root, padded so that they arrive at the junction
latency plus the bank's insertion delay. All registers of both levels then
lie within 100 ps of each other, measured flat.

============================ ==================
segment                      delay at SS (est.)
============================ ==================
pin to root (about 174 um)   70 ps
root to junction (456 um)    180 ps
junction to a bank register  350 ps
total insertion              about 600 ps
============================ ==================

Port budgets count from the mean clock arrival at the port's registers, so
the 600 ps of insertion does not come out of them. OCV does. It acts on the
branches that the launching and capturing clocks do not share. At a top-level
port that is the whole insertion, and 5% of 600 ps costs about 30 ps of the
budget. Between a spine register and a bank the clocks share the path down to
the junction, and the cost is 5% of the bank's 350 ps on each side, about 35
ps. Between the hub and a spine register they share only the root, about 50
ps. The registers of each top-level port lie on one local branch, close to
their mean arrival.

The tree is built and balanced on placement estimates. After routing, the
spine stages' leaves arrive some 40 ps ahead of the hub's at SS, which
matters only where a spine register lies on a port path, such as the last
flop of a top scan chain before its ``scan_out`` pin. The flow's ECO stage
therefore times the routed top on extracted wires and pads the clock pin of
each port register that comes more than 30 ps ahead of the port registers'
mean, which keeps it well inside the sign-off limit of 5% of the period
(46.9 ps).

Clock gates are ICG cells behind a wrapper. Their test enable is ``scan_en``,
so all flops shift in mode ``shift``. The path from ``rst_n`` to the first
synchronizer flop is the slice's only timing exception. It gets a maximum
delay of one period and no hold check, because the pin is asynchronous.

Scan
----

Full scan replaces each flop with a scan flop after the floorplan. Each bank
has four chains, each brought to a top-level port pair of its own, and the
top's flops (hub and spine stages) form eight more. Chain ``c`` of
``u_bank<b>`` uses ``scan_in[4*b+c]`` and ``scan_out[4*b+c]``, and top chain
``k`` uses ``scan_in[32+k]`` and ``scan_out[32+k]``. The chains are stitched
by location after the first global placement. Until then the scan ports stand
in the RTL with their outputs tied low. ``scan_en`` gets a buffer tree.

No chain may exceed 3,000 flops at ``FILL_EVICT_ENTRIES`` = 4. The chain
lengths follow from the flop estimate below.

=============================================== =========== ========= =========
bank flops                                      each        at 2      at 4
=============================================== =========== ========= =========
input register (B0)                             359         359       359
request fields carried down the pipeline                    170       170
PLRU rows (64 sets of 15)                                   960       960
tag check (corrected rows 512, flags, victim)               570       570
tag row write data                                          256       256
write data, two beats with strobes                          576       576
data address, raw and corrected beats                       567       567
output and status registers                                 109       109
control, walk, initialization, error log                    100       100
fill entries (line, strobes, address)           621         1,242     2,484
evict entries (line, address)                   543         1,086     2,172
total                                                       5,995     8,323
per chain (four)                                            1,499     2,081
=============================================== =========== ========= =========

=========================================== =========== ========= =========
top flops                                   each        at 2      at 4
=========================================== =========== ========= =========
AR and AW queues (two each)                 67          268       268
W buffer (4 beats)                          289         1,156     1,156
R buffer (24 beats)                         267         6,408     6,408
R output register                                       268       268
B buffer (one place per entry)              10          320       480
hazard table (32 or 48 entries)             65          2,080     3,120
slot schedule, issue slots, credits                     80        80
partition descriptors (16)                  36          576       576
walkers, status and error registers                     140       140
hub registers toward the sides                          742       742
spine stages (both directions, two sides)               1,920     1,920
hub registers of the banks' status                      592       592
downstream port registers                               690       690
reset synchronizer and fan-out                          20        20
total                                                   15,260    16,460
per chain (eight)                                       1,908     2,058
=========================================== =========== ========= =========

The longest chain is about 2,080 flops, 30% below the limit, so the estimate
can grow by 40% before a chain needs splitting. At 10 ns a full load of the
longest chain takes about 21 us. These are estimates and are replaced by the
scan-inserted netlist's counts.

Floorplan
---------

The slice is a strip about 1,740 by 359 um (4.8:1) between the NoC's router
column (north) and the memory controller (south). The hub is a column 96 um
wide at the center. The banks stand in two rows of four, west and east of the
hub, with a spine channel 48 um wide between the rows. The two banks of a row
on one side are separated by a plain channel of 12 um.

====================================================== ==============
dimension                                              um
====================================================== ==============
bank (outline, R0)                                     400.9 x 155.5
width, 8 + 4 x 401 + 2 x 12 + 96 + 8                   1,740
height, 155.5 + 48 + 155.5                             359
hub column                                             x 822 to 918
west junction (between columns)                        x 415, y 179.5
east junction                                          x 1,325, y 179.5
====================================================== ==============

Bank size. The bank's macros take 28,393 um2: sixteen data macros of 16.72 by
84 um (22,472 um2), two tag macros of 33.25 by 46.8 um (3,112 um2) and eight
check macros of 8.36 by 42 um (2,809 um2). Its cells take about 4,200 um2 at
two fill and evict entries (6,000 scan flops at about 0.36 um2 and 20,000
other cells at about 0.1 um2), and the first placed bank had 4,285 um2.
Together that is 54% of 400.9 by 155.5 um. The
sixteen data macros in one row need 16 x 16.72 = 268 um plus eight pair
channels of 12.9 um and seven gaps of 4 um between pairs, which sets the width
at 400 um. The plan's height of 150 um would have needed 416 um of width at 54%,
so the height is 576 rows (155.5 um): the 84 um of the data row plus a band
of about 70 um for the tag macros and the logic. At four entries the cells grow to about 5,200
um2 and the bank to 56% in the same outline.

Bank floorplan. Positions here are in the bank's frame (R0), with the pins at
the east end of the south edge. The sixteen data macros stand in one row
along the far (north) edge. Each pair is mirrored so that the pins of both
macros face a shared channel of 12.9 um. Pairs stand 4 um apart (two
keep-outs), because macros back to back break the M4 spacing rule between
their obstructions, and every macro stands on a row where its M4 pins meet
the M4 tracks, since the router reaches those pins only on a track (run
bank-route-5). The band between the data row
and the pins holds the logic, the tag SRAMs at the east end nearest the pins,
and the check macros, each below its pair's channel where the tag SRAMs leave
room and beside them otherwise. Macros block M1 to M4 only, so the bank
routes over them on M5 and M6.

The bank has 735 signal pins. On M5 at every third track (0.144 um), they
fill about 106 um of the south edge from its east end.

Placement of the banks. Each bank is turned so that its pin corner lies at
its side's junction. The four pin fields of a side then surround the spine
stage, each starting within 6 um of the junction in x and 24 um in y.

========== ====== ====== ====== ============= ================= ==============
bank       side   column row    orientation   lower left (um)   pin corner
========== ====== ====== ====== ============= ================= ==============
u_bank0    west   inner  north  MY            421, 204          421, 204
u_bank1    west   inner  south  R180          421, 0            421, 155.5
u_bank2    west   outer  north  R0            8, 204            409, 204
u_bank3    west   outer  south  MX            8, 0              409, 155.5
u_bank4    east   inner  north  R0            919, 204          1,320, 204
u_bank5    east   inner  south  MX            919, 0            1,320, 155.5
u_bank6    east   outer  north  MY            1,332, 204        1,332, 204
u_bank7    east   outer  south  R180          1,332, 0          1,332, 155.5
========== ====== ====== ====== ============= ================= ==============

Nets through the channel. Between the hub and the spine stage, each side's
segment of the spine channel (about 406 um) carries only that side's nets.

============================================= ======
group, per side                               nets
============================================= ======
request fields shared by the four banks       61
inbound data shared by the four banks         294
valids, four per bank                         16
reset and scan enable                         2
outbound data, ORed in the spine stage        291
status, 74 per bank                           296
scan chains, eight per bank                   32
total                                         992
============================================= ======

The channel's 48 um hold 1,000 M4 tracks and 750 M6 tracks. After the clock
trunk, the repeaters and the power vias about three quarters remain, roughly
1,300 tracks, so the segment is about 76% full. The top's global route with
the bank abstract must show no overflow there.

Top-level pins. The upstream port, ``clk`` and ``rst_n`` (713 pins) lie on
the north edge of the hub column and the memory port and scan pins (767) on
its south edge, both inside the middle third of the strip. Pins alternate
between M5 and M7 at about 0.25 um per layer, so 767 pins take about 96 um.
That pin count sets the hub's width. No signal pin lies on a short edge.

Power grid
----------

Each bank has M1 rails, M5 and M6 straps over the macros' M4 supply pins, and
brings its supplies out on its M6 straps. The top has rails of its own in the
hub and the channels, drops M7 straps onto the banks' M6 pins wherever they
cross, and carries an M8 and M9 mesh. The mesh is fed at bumps on M9. Signals
stay on M1 to M6 in the banks and M1 to M7 in the top.

The static drop is limited to 3% per rail in total at 0.63 V, which is
18.9 mV. Because the drops of the two levels add, the bank gets 1.0%
(6.3 mV, from its M6 pins to its cells and macros) and the top 2.0%
(12.6 mV, from the bumps to the banks' pins and to the hub's cells).

Power estimate. The macro powers are given figures. For the standard cells
we take about 1 uW per flop (the Liberty clock-pin energy at SS is about
0.8 fJ a cycle, which is 0.85 uW at 1,066 MHz, plus data), about 0.13 uW per
other cell at 15% activity, and 40% on top for the clock tree and long
wires. All figures here are estimates until the workload's power run.

=================================== ========= ========= ==========
item                                count     each      mW
=================================== ========= ========= ==========
data macros (256x128)               16        2.0       32.0
tag macros (64x256)                 2         1.5       3.0
check macros (256x32)               8         0.6       4.8
standard cells (estimate)           26,000              12.0
bank total                                              51.8
eight banks                                             414.4
top cells (estimate)                25,000              18.0
slice                                                   432
=================================== ========= ========= ==========

The bank's cells put about 12 mW into about 20,000 um2 of logic, 0.6 mW per
1,000 um2. Over a whole bank the load is 51.8 mW in 60,000 um2, or
1.37 uA/um2 at 0.63 V, and that is the densest part of the strip. The slice
draws about 686 mA per rail.

Bump pitch. The bumps stand in six rows 58 um apart (y = 29 + 58j, j = 0 to
5). In the even rows VDD is at x = 45 + 100i and VSS at x = 95 + 100i
(i = 0 to 16), and the odd rows swap the two. That makes 102 bumps per net,
a checkerboard with neighbors of opposite nets 50 um apart along a row and
58 um across. The first layouts had three rows 116 um apart (51 bumps per
net), which the estimate below chose and the measured power overturned.

A bump over a bank feeds its 100 by 116 um cell, 11,600 um2 at 1.37 uA/um2,
which is 15.9 mA. The mesh straps of one net, 2 um wide every 10 um on M8 and
on M9, form a sheet of about 1.8 ohm per square (0.36 ohm per square for a
strap, from the kit's extraction rules, times 10/2). For a bump of radius r0
= 12 um at the center of a round cell of the same area (radius R = 61 um),
the drop to the cell's edge is I x Rs / (2 pi) x (ln(R / r0) - 1/2) = 15.9 mA
x 1.8 ohm / 6.28 x 1.13, about 5.2 mV.

======================== ============ ========== ==================
bump grid (per net)      bumps        mA each    mesh drop (mV)
======================== ============ ========== ==================
150 x 174 um             24           35.8       15.7
100 x 116 um             51           15.9       5.2
100 x 58 um              102          7.9        1.8
50 x 58 um               204          4.0        0.6
======================== ============ ========== ==================

The coarser grid alone exceeds the top's 12.6 mV, and the finest quadruples
the bumps. On this estimate 100 by 116 um was enough, and the first layouts
used it. The measured power (below) moved the grid to 100 by 58 um, and the
top's share then divides as below.

=============================================== ==========
part of the top's drop                          mV (est.)
=============================================== ==========
M8 and M9 mesh from the bumps (measured power)  3.7
M7 straps and vias onto the banks' M6 pins      0.3
hub rails and via stacks                        1.0
margin                                          7.6
top share (2.0%)                                12.6
=============================================== ==========

The margin covers cell power up to about twice the estimate. The M7 figure
assumes M8 straps every 10 um, so that no current runs more than 5 um along
M7 before it reaches a bank's M6 pin.

Measured power. The workload's power run gives a bank 126 mW at TT
(bank-route-7), 2.4 times the estimate above, and the top 1.03 W in all. A
bank then draws 2.9 uA/um2 at 0.7 V, and a bump of the three-row grid feeds
33.5 mA, which costs 10.8 mV in the mesh alone. Six rows halve each bump's
cell to 100 by 58 um, 16.8 mA and 3.7 mV (radius 43 um). The project's own
IR check on top-route-12 read 2.84% on VDD and 3.10% on VSS from three rows
and 1.53% and 1.75% from six, at 0.7 V.

The banks' supply pins. Sign-off's analysis draws a hardened block's
current at the middle of each of its supply pins. The banks first brought
their supplies out on 29 M6 straps per net that cross the whole bank, so the
current of a bank came down the two or three M7 straps nearest its middle,
through V6 arrays of six cuts, and sign-off read 11.1% on top-route-9. The
banks now cut each M6 pin into pieces of one M7 pitch (10.8 um, 1,073 per
net), so that a bank's load enters along its whole width. The top drops one
M7 strap of each net on every piece, with a V6 cut pitch of 80 nm both ways
(15 cuts a crossing, where 0.34 by 0.08 um gave six), and each bump feeds
the M9 straps it covers over their whole chord. Sign-off's IR check then read
0.92% on VDD and 0.78% on VSS on top-route-15, worst at cells of the hub.

Budgets
-------

Cells. The bank's budget below is the trial estimate. The top's cells, first
estimated at 16,000, come out nearer 25,000 from the flop count, since the R
buffer alone holds 6,408 flops. That is still inside the top's size limit of
32,000 cells. About 4,000 repeaters in the spine channel come on top of it
after placement.

================================ ======= ====================================== =======
bank unit                        cells   top unit                               cells
================================ ======= ====================================== =======
tag path                         4,000   upstream port with R and W buffers     12,000
PLRU                             2,500   accept stage and hazard table          3,500
ECC                              3,000   descriptors and walkers                1,500
data registers and merge         5,000   spine stages                           4,000
fill and evict buffers           7,000   hub registers toward the sides         2,000
control and walk                 4,500   downstream port                        2,000
total                            26,000  total                                  25,000
================================ ======= ====================================== =======

Port budgets. The share of the period outside each boundary is given, and the
inside gets the rest less the setup uncertainty and the OCV of the unshared
clock branches.

========================= ========== =========== =========== =================
boundary                  outside    outside ps  inside ps   inside after
                                                             clocking (ps)
========================= ========== =========== =========== =================
upstream (``up_*``)       45%        422         516         458
memory port (``dn_*``)    40%        375         563         505
bank inputs               65%        610         328         283
bank outputs              55%        516         422         377
========================= ========== =========== =========== =================

The bank's budgets follow from the spine stage. The spine register stands at
the junction beside all four pin fields of its side, so the top's part of
each bank path is a short hop of at most about 120 um. The 450 um between the
hub and the spine stage is a separate cycle inside the top and does not
appear in a bank budget. We estimate each boundary path at SS as follows.

============================================ ========= ======= ========
spine register to bank input register        est. ps   level   budget
============================================ ========= ======= ========
spine clock to output                        45        top
route to four pin fields, one buffer         70        top
OCV on the spine register's branch           17        top
top part                                     132       top     610
pin to input register                        30        bank
setup, OCV on the bank's tree, uncertainty   70        bank
bank part                                    100       bank    328
============================================ ========= ======= ========

============================================ ========= ======= ========
bank output register to spine register       est. ps   level   budget
============================================ ========= ======= ========
clock to output, OCV on the bank's tree      62        bank
register to pin (up to about 150 um)         60        bank
bank part                                    122       bank    422
route from four pin fields                   50        top
OR of four banks                             25        top
setup, OCV, uncertainty                      70        top
top part                                     145       top     516
============================================ ========= ======= ========

Each side keeps at least three times its estimate, so either level can close
on its own, and the flat timing of the hierarchy checks the sum. Inputs lean
to the top (65%) because the bank registers them at the pins, where its side
is the shortest hop in the design. Outputs come from the corrected-beat and
status registers, which sit beside the decode and control logic rather than
at the pins, so the bank keeps 45% there and the top's 55% still covers the
OR of four banks.

One-cycle paths to watch. These are where closure will be decided. SRAM
figures come from a typical-only view, which sign-off derates by 10%.

================================================ ==================================
path                                             what it holds
================================================ ==================================
accept decision                                  32 to 48 set compares, two walker
                                                 sets, descriptor read, slots,
                                                 credits and R buffer room
tag SRAM to compare and syndrome                 240 ps of SRAM output, then
                                                 compare, syndrome and correction
registered hit to data SRAM address              hit way to the row address of
                                                 16 macros across 400 um
data SRAM to raw beat                            240 ps of SRAM output, then the
                                                 merge of eight pairs
hub to spine stage                               about 450 um of buffered wire
spine stage to R output register                 about 600 um, merge of the two
                                                 sides and the R buffer bypass
PLRU read and victim choice                      64-way row select and a masked
                                                 tree walk
================================================ ==================================

SLVT. At most 32% of the cells of each level may be SLVT.

1,110 MHz. The ECO rounds may change at most 3% of each level's instances,
and one bank ECO serves all eight placements. The base revision is therefore
repaired with 37 ps of setup margin (938 less 901 ps), so that the paths that
need work at 901 ps are few.

Decisions from the protocol models
----------------------------------

The models' findings and their counterexamples are recorded in "Larissa-SLC
protocol models". These rules follow from them and hold in the RTL:

* A table entry is held until its last response has left the slice, not
  only until it is in the R or B buffer. Otherwise a younger request of the
  same ID takes the freed entry without a predecessor and its response can
  leave first. A slow ``up_rready`` or ``up_bready`` therefore fills the
  table and stops the queues.
* A younger access to the set of a read miss must not see the set before
  the fill is installed. The bank serves it from the pending fill entry,
  whose line it shows to the tag check until the install.
* A line is in flight from the moment it enters an evict entry until its
  write response, and every later transfer of that line waits for it.
* An activate also needs its partition not to be walking, so that the
  target of a reassign in flight cannot be activated.
* A walk step copies at most one dirty line, through its one evict entry,
  and the walker claims the set again for the rest.

The counterexamples are also directed cases in ``tests/cases/murphi_*.txt``,
which the testbench's run ``protocol`` plays.

RTL freeze
----------

The RTL is frozen at commit 2e4a291, the RTL of layouts bank-route-6 and
top-route-9 (its bank assertions aside, which synthesis drops). A later
change to ``rtl/`` needs a reason from a report, a review or a failing
test, and its commit says which. Commit 402ff70 is one: it changes only when
the bank's assertions arm, because sign-off's gate-level runs of the top met
them in the random cycles before the reset reached the banks, and it leaves
the netlists as they were. The second takes ``up_wvalid`` off the W buffer's clock gate enables, which it
reached through logic, as ``up_rready`` reached the R output register's
before b2b50e3 (sign-off slack of top-route-9, -4.7 ps on 3 endpoints). A
slot's gate now opens in every cycle in which ``up_wready`` is high and the
head AW's beats are stored. The slot is free then, so a cycle without a beat
writes only a slot that nothing reads, and the slot's valid bit still
follows the handshake.

The third answers sign-off's register check of top-route-11, in which the
next states of 763 of 18,306 registers of the routed top differed from the
RTL and 460 registers had no partner by name.
The accept stage read its twelve R buffer lines by four-bit numbers and the
downstream port its three W queue places by a two-bit head, which past the
last entry gives X in the RTL and any value in the netlist. Such reads now
give zero there, and the slot payload of an arrival is kept only up to slot
``SLOT_READ_FIRST``, where an issue loads it, so no register takes a bit
without a driver. Sign-off's reading of the RTL also named some registers
otherwise than synthesis. Those of the request queues and the fill map were
unpacked arrays of two dimensions, and those of the two sides' slot schedules
were unpacked arrays of vectors from bit 1. These arrays are now packed
inside, and the downstream port's grant valid register, which the reading
called by the spine's input, has a name of its own. The slice behaves as
before in every reachable state.

Implementation decisions
------------------------

``FILL_EVICT_ENTRIES`` is 2. The first synthesis of the bank with its units
kept as modules gave 20,903 cells at one entry, 26,527 at two and 33,027 at
four, so two comes nearest the planned 26,000. The throughput figures of
section Pipeline and latency hold at two entries and would not at one.

The R output register has a skid register behind it. The accept stage
pushes a beat whenever the skid register is empty, so no decision of the
hub waits for ``up_rready``. The output register's clock gate is enabled by
a push or a full skid register, and ``up_rready`` only selects between
loading and holding in its data path, because the gates' clock runs about
130 ps ahead of their registers' clock (run top-route-8). The skid register
takes every beat pushed while the output register holds one. A beat
pushed while the output register is held waits in the skid register, and
the beats after it go to the R buffer until it has moved on. The latency
table above is unchanged. The R order follows the pushes, which keep their
order up to the port, so a hit can follow the last beat of its same-ID
predecessor in the next cycle, as before. The handshakes of both response
ports reach the table through a register, so an entry and its R buffer line
are freed one cycle after the last beat's handshake.

Three more paths were cut at registers. The memory port's ``dn_rid`` only
indexes the fill map, because the waiting entry's R buffer line and length
are looked up in the cycle after its line read is sent, and no beat of it can
come back sooner. The retry pick starts from a registered view of the waiting
entries, and of the banks' readiness, as they stand after the present
decision. The R buffer beat for the
output register is chosen from registers, and the push alone decides whether
the register takes it.

Cells per unit at the first placements (runs bank-place-4 and top-place-2
in ``runs/``), against the plan. The bank's modules do not follow the plan's
split exactly: the tag and data modules hold their own SEC-DED logic, so
the plan's 3,000 cells of ECC are split evenly between their rows, and the
bank's top level holds the pin registers of both directions.

============================== ======= ========= =====================================
bank unit (module)             plan    measured  note
============================== ======= ========= =====================================
tag path with tag ECC (tag)    5,500   7,638     sixteen entry decoders, the corrected
                                                 row and the registered row write
PLRU (plru)                    2,500   2,145
data and data ECC (data)       6,500   8,335     encoders before the SRAM registers
fill and evict buffers         7,000   2,613     two entries each
control and walk (control)     4,500   3,887
pin registers (top level)      none    3,122     B0 and output registers
total                          26,000  27,740    6.7% over
============================== ======= ========= =====================================

The top is far off its estimate of 16,000. Its synthesized netlist holds
54,096 cells, against 48,000 that the size limit allows (1.5 times the
locked 32,000), so the size check will fail until the RTL shrinks.

============================== ======= ========= =====================================
top unit (module)              plan    measured  why
============================== ======= ========= =====================================
upstream port (upstream)       8,000   17,156    the R buffer alone is 24 beats of 256
                                                 bits, 6,144 flops and their read mux
accept and hazard table        2,500   16,499    32 entries of bank, set, tag, ID,
(accept)                                         predecessors and state, their compares,
                                                 and the R slot schedule
descriptors and walkers        1,500   4,659     legality of every command over all
                                                 sixteen descriptors
spine stages (spine, two)      2,500   3,240
downstream port (downstream)   1,500   7,221     a request queue per bank and the fill
                                                 entry maps
hub top level                  none    5,291     registers toward the sides, reset
total                          16,000  54,096    3.4 times the estimate
============================== ======= ========= =====================================

These rules are settled in this specification:

* a read keeps its R buffer room until its response has left, also when it
  misses (section Responses)
* the B buffer has one place per table entry (section Responses)
* a walk goes on past an uncorrectable tag entry, and the command's B is OKAY
  (section Partitions and configuration)
* the scan port order, bank chains first (section Scan)
* the bump grid (section Power grid)
