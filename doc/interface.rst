Larissa-SLC interface
=====================

This document gives every port of the two levels, the configuration
commands and registers, and what a master sees when requests meet on one
address or resource. Cycle numbers count rising edges of ``clk``. The
sizes come from the package ``slc_pkg`` (``FILL_EVICT_ENTRIES`` fill and
evict entries per bank, ``8*FILL_EVICT_ENTRIES + 16`` hazard table entries).

Slice ports (slc_top)
---------------------

Clock, reset and straps
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===================================================
port           dir   bits  meaning
============== ===== ===== ===================================================
clk            in    1     the only clock, 1,066 MHz in function, 100 MHz in shift
rst_n          in    1     reset, active low, synchronized inside
up_slice_id    in    3     strap, the slice's value of address bits [8:6]
scan_en        in    1     scan shift enable, low in function
scan_in        in    40    scan chain inputs: bit 4b+c is chain c of bank b, bits 32 to 39 the hub's
scan_out       out   40    scan chain outputs, low until the chains are stitched
============== ===== ===== ===================================================

Upstream port (AXI4 slave, from the NoC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the signals below are carried. AxCACHE, AxPROT, AxQOS and AxREGION
have no use in the slice and have no port.

============== ===== ===== ===================================================
port           dir   bits  meaning
============== ===== ===== ===================================================
up_awvalid     in    1
up_awready     out   1
up_awid        in    8
up_awaddr      in    36
up_awlen       in    8
up_awsize      in    3
up_awburst     in    2
up_awlock      in    1     exclusive is served as a normal access, answered OKAY
up_awuser      in    8     [3:0] partition ID, [7:4] opcode
up_wvalid      in    1
up_wready      out   1
up_wdata       in    256
up_wstrb       in    32
up_wlast       in    1
up_bvalid      out   1
up_bready      in    1
up_bid         out   8
up_bresp       out   2
up_arvalid     in    1
up_arready     out   1
up_arid        in    8
up_araddr      in    36
up_arlen       in    8
up_arsize      in    3
up_arburst     in    2
up_arlock      in    1
up_aruser      in    8     [3:0] partition ID, [7:4] opcode
up_rvalid      out   1
up_rready      in    1
up_rid         out   8
up_rdata       out   256
up_rresp       out   2
up_rlast       out   1
============== ===== ===== ===================================================

Downstream port (AXI4 master, to the memory controller)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer is one 64-byte line of two 32-byte beats (AxLEN 1, AxSIZE 5).
Reads are WRAP bursts that start at the beat the requester needs first, so
``dn_araddr[5]`` is the first beat and ``dn_araddr[4:0]`` is zero. Writes
are INCR bursts from beat 0 with ``dn_awaddr[5:0]`` zero. A writeback
carries all strobes, a pass-through write only the requester's. The ID is
``{bank, entry}``: a read names the bank's fill entry, a write its evict
entry. AxQOS carries the partition's 2-bit priority in bits [1:0]. A line
read and a pass-through write take the requester's partition, a writeback
(victim or walk) the partition that owns the line in its tag entry.

============== ===== ===== ===================================================
port           dir   bits  meaning
============== ===== ===== ===================================================
dn_awvalid     out   1
dn_awready     in    1
dn_awid        out   5     {bank[2:0], evict entry[1:0]}
dn_awaddr      out   36
dn_awlen       out   8     always 1
dn_awsize      out   3     always 5
dn_awburst     out   2     always INCR
dn_awqos       out   4     {2'b00, priority}
dn_wvalid      out   1
dn_wready      in    1
dn_wdata       out   256
dn_wstrb       out   32
dn_wlast       out   1
dn_bvalid      in    1
dn_bready      out   1
dn_bid         in    5
dn_bresp       in    2
dn_arvalid     out   1
dn_arready     in    1
dn_arid        out   5     {bank[2:0], fill entry[1:0]}
dn_araddr      out   36
dn_arlen       out   8     always 1
dn_arsize      out   3     always 5
dn_arburst     out   2     always WRAP
dn_arqos       out   4     {2'b00, priority}
dn_rvalid      in    1
dn_rready      out   1
dn_rid         in    5
dn_rdata       in    256
dn_rresp       in    2
dn_rlast       in    1
============== ===== ===== ===================================================

The memory controller may return read data of different IDs interleaved
and in any order, and keeps no order between reads and writes.

Address map
~~~~~~~~~~~

========= =============================================================
bits      use
========= =============================================================
[35:18]   tag
[17:12]   set
[11:9]    bank
[8:6]     slice, must equal ``up_slice_id``
[5]       beat within the line
[4:0]     byte within the beat
========= =============================================================

Requests
--------

A request is checked in this order, and the first rule that applies gives
its answer:

1. Address bits [8:6] differ from ``up_slice_id``: DECERR.
2. Opcode (AxUSER[7:4]) other than 0 or 1: SLVERR.
3. Opcode 1 (configuration): AxLEN must be 0 and AxSIZE 5, else SLVERR.
   A configuration write also needs ``up_wstrb[3:0]`` all set.
4. Opcode 0 (access): the burst must be one of the forms below, else SLVERR.

==================================== =========================================
form                                 beats
==================================== =========================================
AxLEN 0, AxSIZE 5, INCR or WRAP      the beat at address bit [5]
AxLEN 1, AxSIZE 5, INCR, addr[5] 0   beat 0 then beat 1
AxLEN 1, AxSIZE 5, WRAP              the beat at address bit [5], then the other
AxLEN 0, AxSIZE 0 to 4, INCR         one narrow beat at address bit [5]
==================================== =========================================

An errored read returns AxLEN+1 beats with data zero and the error
response. An errored write consumes AxLEN+1 write beats and returns one B
with the error after its last beat. Neither touches the cache or the memory port. A narrow
read returns the whole 32-byte beat that holds the address. A write
changes only the bytes whose strobes are set.

An access allocates in the cache only when its partition (AxUSER[3:0])
is ACTIVE with a nonempty way mask, and only within that mask. All other
accesses look the line up in all 16 ways and, on a miss, go to memory
without installing it. A hit is served from the cache whatever
partition owns the line.

Responses
~~~~~~~~~

Responses of one ID and one direction (read or write) leave in the order
their requests were accepted. Responses of different IDs, and a read and
a write of the same ID, may leave in any order. A write is answered after
the line has been written in the bank, or, for a write that goes to
memory, after the memory port's B. A configuration command that needs a
walk is answered after the walk's handoff.

========================== =======================================================
case                       response
========================== =======================================================
read hit                   OKAY data; first beat 10 cycles after the AR handshake
                           when ``up_rready`` is high and no older read of the same
                           ID waits for memory
read miss                  memory data with the memory port's RRESP
write                      OKAY, or the memory port's BRESP for a write that went
                           to memory, or SLVERR after a failed line fill
uncorrectable tag error    SLVERR for every beat or the B, the entry is rewritten
                           invalid and logged, the line is not written
uncorrectable data error   SLVERR for that beat, logged
corrected error            OKAY with corrected data, not logged
========================== =======================================================

Exclusive accesses are served as normal ones and answered OKAY.

Requests on one address or resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================= ===========================================================
meeting                                           outcome
================================================= ===========================================================
two accesses to one line (any IDs)                served one at a time in acceptance order; the younger
                                                  sees all bytes of the older write
two accesses to one set of one bank               the same, one at a time in acceptance order
a read and a write of one line, both accepted     the one accepted first is served first; AR and AW
in the same cycle                                 handshakes in the same cycle count the AW as older
two walkers on one set                            never: a walker claims a set only when the other does
                                                  not hold it
an access to a set that a walker holds            waits, then sees the line after the walk step (written
                                                  back and invalidated or retagged)
accesses to other sets during a walk              served as usual, but a hit decided in the cycle after a
                                                  walk step waits for its bank, first beat up to 13 cycles
                                                  after the AR handshake. A write whose W beats follow those
                                                  of a write waiting on the held set gets them into the W
                                                  buffer only as that write issues, and while a walk's
                                                  writeback is out, its bank has one entry left for accesses
a configuration command and accesses of one ID    B responses in acceptance order
command on ways or partitions with a walk         SLVERR, nothing changes
in flight or queued
a writeback and a miss to the same line           the miss reads memory only after the writeback's B
two fills or writebacks to one line               never overlap on the memory port
================================================= ===========================================================

Configuration
-------------

A configuration write is a single beat with AxUSER[7:4] = 1. The command
word is ``up_wdata[31:0]``:

======== ==============================================================
bits     field
======== ==============================================================
[3:0]    command: 1 activate, 2 deactivate, 3 reassign, 4 set priority
[7:4]    partition p
[11:8]   partition q, the target of a reassign
[13:12]  priority (activate and set priority)
[31:16]  way mask M
======== ==============================================================

========== ============================================= ======================================== ===================================
command    legal when                                    when decoded                             at handoff (B response)
========== ============================================= ======================================== ===================================
activate   p INACTIVE or ACTIVE, not walking, M nonzero, p ACTIVATING (from INACTIVE) or still    p ACTIVE with its mask and M
           every way of M free                           ACTIVE and allocating, pending mask M,
                                                         priority set, walk queued
deactivate p ACTIVE and not walking                      p DRAINING, mask moves to pending,       p INACTIVE, mask and pending zero
                                                         walk queued
reassign   p ACTIVE, q INACTIVE or ACTIVE, p and q       p's mask loses M, q's pending mask       q's mask gains M, q ACTIVE
           not walking, q not p, M nonzero and within    gains M, walk queued, q keeps its
           p's mask                                      state until the handoff
set        always                                        priority set, B at once in ID order      none
priority
========== ============================================= ======================================== ===================================

A way is free when it is in no partition's mask or pending mask. A
partition is walking from the decoding of a command that names it (as p
or q) until that command's handoff. A command is decoded once the accept
stage has taken it and its W beat has arrived, and commands are decoded in
the order they were taken. Accesses taken while a command waits for its
beat see the descriptors as they stand without that command. An illegal or unknown command is
answered SLVERR and changes nothing. A legal command that needs a walk
waits in its table entry for a free walker. The walker sweeps sets 0 to
63 of the swept ways (M for activate and reassign, p's whole mask for
deactivate) in all eight banks. Dirty lines are written back, then the
entries are invalidated (activate, deactivate) or retagged to q as clean
(reassign). The handoff follows the write response of the walk's last
writeback.

A configuration read is a single beat with AxUSER[7:4] = 1. Address bits
[17:12] select the register, and the value is in ``up_rdata[63:0]``, the
rest zero. Registers 18 to 63 read as zero.

============ =========== ============================================================
register     name        bits
============ =========== ============================================================
0 to 15      descriptor  [15:0] way mask, [31:16] pending mask, [33:32] priority,
                         [35:34] state (0 INACTIVE, 1 ACTIVE, 2 DRAINING, 3 ACTIVATING)
16           status      [0] walker 0 busy, [4:1] its partition p, [10:5] its set,
                         [11] walker 1 busy, [15:12] its p, [21:16] its set,
                         [22] tag initialization running
17           errors      [7:0] uncorrectable tag errors, [15:8] uncorrectable data
                         errors, [23:16] memory error responses, one per R beat and
                         per B with an error response (all saturate at 255),
                         [26:24] bank, [32:27] set and [36:33] way of the last tag error
============ =========== ============================================================

Reset
-----

The slice, the NoC port and the memory controller share one reset.
``rst_n`` must stay low for at least 8 cycles. The readies fall within three
cycles and the valids within five cycles after ``rst_n`` falls, and a
transfer in those cycles is dropped at both ends, as is every transfer in
flight. Every ready output (``up_awready``, ``up_wready``, ``up_arready``,
``dn_rready``, ``dn_bready``) and every valid output then stays low until
the banks have initialized their tag rows, 64 to 80 cycles after ``rst_n``
rises. After reset every descriptor is INACTIVE with
zero masks and priority, so the slice passes every access to memory, and
every tag entry is invalid.

Bank ports (slc_bank)
---------------------

The hub and the bank talk through one register stage in the spine, so a
value that the hub registers at edge t reaches the bank's input register
at t+2, and a value from the bank's output register at edge t reaches the
hub's input register at t+2. Every bank input is registered at the pins
and every bank output comes from a register. The request, inbound data,
grant and write-response fields are shared by the four banks of a side,
each bank with its own valid.

Request and control from the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====================================================
port               bits  meaning
================== ===== ====================================================
clk                1
rst_n              1     registered reset from the hub
scan_en            1
scan_in            4
scan_out           4
req_valid          1     a request or walk step for this bank
req_op             2     0 read, 1 write, 2 walk step
req_set            6
req_tag            18
req_part           4     requester's partition; for a walk step the new owner
req_ways           16    allocation mask (zero: non-allocating); for a walk
                         step the swept ways
req_retag          1     walk step: 1 retag to req_part as clean, 0 invalidate
req_entry          6     table entry, echoed in status; 62 and 63 are walkers
req_first_beat     1     read: the beat to return first
req_two_beats      1     read: return both beats
req_grant_valid    1     the hub grants this bank two outbound slots
req_grant_buffer   2     the evict entry whose line goes out in them
req_bresp_valid    1     the memory port's B for one of this bank's writes
req_bresp_buffer   2     its evict entry
req_bresp_resp     2
================== ===== ====================================================

Inbound data from the hub
~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====================================================
port               bits  meaning
================== ===== ====================================================
din_valid          1     a beat for this bank
din_fill           1     1: memory data for a fill entry, 0: write data
din_buffer         2     fill: the fill entry
din_beat           1     line beat of this data
din_resp           2     fill: the memory port's RRESP
din_data           256
din_strb           32    write data strobes (ones for a fill)
================== ===== ====================================================

Outbound data and status to the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ====================================================
port                 bits  meaning
==================== ===== ====================================================
dout_valid           1     a read beat (hit or tag error) or a granted beat
dout_resp            2     OKAY or SLVERR
dout_data            256   zero when dout_valid is low, so a side can OR banks
dout_strb            32    granted beats: write strobes; zero when idle
sts_init             1     tag initialization running
sts_hold             1     background work has waited too long; skip this bank
sts_miss_valid       1     a read has missed (its data will come from memory)
sts_miss_entry       6
sts_done_valid       1     a write or walk step is complete, or a walk
                           writeback has its response
sts_done_entry       6
sts_done_resp        2     a write's response; for a walk step (entries 62
                           and 63): 0 nothing copied, 1 one line copied,
                           3 copied with dirty lines left, 2 a writeback of
                           the walk has its response
sts_mreq_valid       1     a memory request
sts_mreq_write       1     0 line read into a fill entry, 1 line write from an
                           evict entry
sts_mreq_buffer      2     the fill or evict entry
sts_mreq_tag         18
sts_mreq_set         6
sts_mreq_first_beat  1     read: beat to fetch first
sts_mreq_part        4     partition whose priority the request takes
sts_mreq_entry       6     read: table entry that waits for the data, 63 when
                           none does (a write's line fill)
sts_fill_free        2     fill entries given back this cycle
sts_evict_free       2     evict entries given back this cycle
sts_error_valid      1     an uncorrectable error
sts_error_kind       2     1 tag, 2 data
sts_error_set        6
sts_error_way        4
==================== ===== ====================================================

Timing of the bank ports
~~~~~~~~~~~~~~~~~~~~~~~~

Edges count from a, the edge at which the hub's accept stage registers an
issued request.

======================================== =============== =================
event                                    hub edge        bank edge
======================================== =============== =================
request issued                           a
request in the bank's input register                     a+2
write data, line beat 0 then beat 1      a+1, a+2        a+3, a+4
tag SRAM read                                            a+3
tag check registered                                     a+4
data SRAM read, first and second beat                    a+5, a+6
``sts_miss_valid`` of a read miss                        a+5
read beats in the bank output register                   a+7, a+8
read beats in the R output register      a+9, a+10
grant issued                             g
granted beats, line beat 0 then beat 1                   g+3, g+4
granted beats at the hub                 g+5, g+6
======================================== =============== =================

A read of one beat uses only the first slot. The hub sends fill beats to
a side only in cycles that carry no write data to that side, and grants
outbound slots only where no read has reserved them, so the ORed side
buses never carry two beats at once. Each issued request and walk step
takes one fill and one evict entry of its bank, counted by the hub, and
the bank gives back each entry as soon as it no longer needs it.
