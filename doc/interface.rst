==============================
Hartberg-TRK tracker interface
==============================

The tracker has two levels. The top, ``tracker``, holds eight instances of the lane partition, ``lane``, whose
ports are the lane bus seen by the top's bonders. This document gives what is seen at the ports of both levels:
the formats, the register map, the handshakes and the outcome wherever two requests meet on one address or
resource. How the block works inside is in the specification (*Hartberg-TRK tracker specification*), which also
derives the port budgets.

A cycle is a ``core_clk`` cycle unless a lane clock is named. A signal high in cycle *t* is high between the
edge that starts cycle *t* and the edge that ends it. A valid/ready transfer happens at the edge that ends a
cycle in which valid and ready are both high. Bit 0 is the least significant bit, dword *n* of a wider field is
bits [32\ *n*\ +31:32\ *n*] and byte *n* is bits [8\ *n*\ +7:8\ *n*]. A *time* is the 48-bit count of core
cycles since core reset.

Top ports
=========

The top has the parameter ``TRACKED_PATHS`` (48, legal 48 to 128). Below, *k* is a lane (0 to 7) and *s* a
stream (0 to 3).

=================  ===  =====  ===============  ==========================================================
Port               Dir  Width  Clock            Meaning
=================  ===  =====  ===============  ==========================================================
``phy_data_k``     in   66     ``lane_rclk_k``  PHY word of lane *k*, bit 0 first on the line, changes 150
                                                to 1,500 ps after ``lane_rclk_k`` rises at the pin
``lane_rclk_k``    in   1                       recovered clock, 303.03 MHz (151.5 MHz in Gen 2x2 mode)
``lane_rst_n_k``   in   1      asynchronous     PHY reset of lane *k*, active low
``core_clk``       in   1                       1.0625 GHz
``core_rst_n``     in   1      asynchronous     core reset, active low
``scan_clk``       in   1                       100 MHz, shift only
``scan_mode``      in   1                       1 selects ``scan_clk`` for every clock root
``scan_en``        in   1      ``scan_clk``     shift enable
``scan_in``        in   136    ``scan_clk``     [12\ *k*\ +5:12\ *k*] the ``lane_rclk`` chains of lane *k*,
                                                [12\ *k*\ +11:12\ *k*\ +6] its ``core_clk`` chains, [135:96] the
                                                top's 40 chains
``scan_out``       out  136    ``scan_clk``     same split; the chains are stitched in layout, and the RTL
                                                ties these outputs low
``cap_tdata``      out  256    ``core_clk``     capture beat, 470 ps budget on every ``cap_`` port
``cap_tkeep``      out  32     ``core_clk``     byte enables, whole dwords
``cap_tlast``      out  1      ``core_clk``     last beat of a flush
``cap_tvalid``     out  1      ``core_clk``     beat valid
``cap_tready``     in   1      ``core_clk``     capture memory ready
``trig_data``      out  128    ``core_clk``     trigger record, 330 ps budget on every ``trig_`` port
``trig_valid``     out  1      ``core_clk``     record valid
``trig_ready``     in   1      ``core_clk``     trigger logic ready
``cfg_req_data``   in   64     ``core_clk``     configuration request, 420 ps budget on every ``cfg_`` port
``cfg_req_valid``  in   1      ``core_clk``     request valid
``cfg_req_ready``  out  1      ``core_clk``     request accepted
``cfg_rsp_data``   out  64     ``core_clk``     response
``cfg_rsp_valid``  out  1      ``core_clk``     response valid
``cfg_rsp_ready``  in   1      ``core_clk``     host ready for the response
=================  ===  =====  ===============  ==========================================================

Every valid/ready port holds valid and ready low while the logic behind it is in reset. ``cfg_req_ready`` also
stays low until the 64-cycle state clear after core reset has ended. Each valid/ready output follows the
AXI4-Stream rule: once valid is high, valid and the data stay unchanged until the transfer.

Lane ports
==========

The lane has no parameters. Every output is driven straight by a register. Block lock, the restart handshake and
the pipelines behind these ports are described in the specification.

======================  ===  =====  ==============  ===========================================================
Port                    Dir  Width  Clock           Meaning
======================  ===  =====  ==============  ===========================================================
``lane_rclk``           in   1                      recovered clock
``lane_rst_n``          in   1      asynchronous    PHY lane reset, active low
``phy_data``            in   66     ``lane_rclk``   PHY word, bit 0 first on the line
``core_clk``            in   1                      core clock from the top's clock mux
``core_rst_n``          in   1      ``core_clk``    synchronous reset from the top, registered at the pin
``scan_clk``            in   1                      shift clock
``scan_mode``           in   1                      1 selects ``scan_clk`` for both roots
``scan_en``             in   1      ``scan_clk``    shift enable
``scan_in``             in   12     ``scan_clk``    [5:0] ``lane_rclk`` chains, [11:6] ``core_clk`` chains
``scan_out``            out  12     ``scan_clk``    same split; stitched in layout, tied low in the RTL
``blk_data``            out  128    ``core_clk``    payload of the head block, descrambled
``blk_time``            out  48     ``core_clk``    time the head block was written into the deskew buffer
``blk_valid``           out  1      ``core_clk``    deskew buffer not empty
``blk_control``         out  1      ``core_clk``    head is a control block
``blk_ordered_set``     out  1      ``core_clk``    head is a SYNC ordered set
``blk_locked``          out  1      ``core_clk``    lane usable (below)
``desk_pop``            in   1      ``core_clk``    remove the head
``ctl_lock_count``      in   4      ``core_clk``    good headers needed to lock, default 8, 0 means 16
``ctl_bad_limit``       in   4      ``core_clk``    bad headers that lose lock, default 4, 0 means 16
``ctl_restart``         in   1      ``core_clk``    one-cycle request to restart the lane side
``sts_overflow``        out  1      ``core_clk``    sticky, a block was lost at a full FIFO (below)
``sts_lock_losses``     out  8      ``core_clk``    saturating count of lock losses (below)
``sts_clock_present``   out  1      ``core_clk``    ``lane_rclk`` is toggling
======================  ===  =====  ==============  ===========================================================

Line coding
===========

A 128b/132b block is 132 consecutive line bits. Bits 0 to 3 are the sync header h[3:0] (h[0] first) and bits 4
to 131 are the payload p[127:0] (p[0] first). Payload byte *n* is p[8\ *n*\ +7:8\ *n*]. Two PHY words carry one
block, and the block boundary can sit at any of the 132 bit positions of a pair of words.

===================  ===================  ===================
h[3:0]               Line bits 0 to 3     Block
===================  ===================  ===================
``4'b1100`` (0xC)    0, 0, 1, 1           data block
``4'b0011`` (0x3)    1, 1, 0, 0           control block
any other value                           bad header
===================  ===================  ===================

The payloads of data blocks are XORed with an additive LFSR sequence. With the state s[22:0], each payload bit
p[*i*], *i* = 0 to 127 in order, is XORed with s[22], and then the state steps by fb = s[22] ^ s[20] ^ s[15] ^
s[7] ^ s[4] ^ s[1] and s = {s[21:0], fb}. That is the polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. The
LFSR advances only over data blocks, and control blocks are not scrambled. After each SYNC block the LFSR is
loaded with ``23'h1DBFBC``, so the next data block starts from that seed. For example, a data block with an
all-zero payload right after a SYNC is sent as p[127:0] = ``128'hED4E71E51D85EED57518AC712E1EFEDC`` (byte 0 is
``8'hDC``), and the LFSR then holds ``23'h777395``.

A SYNC ordered set is a control block whose 16 payload bytes are all ``8'h4B``. The transmitter sends SYNC on
both lanes of a pair in the same block slot, at least 17 and at most 64 blocks after the previous SYNC. Other
control blocks are passed with ``blk_control`` high and ``blk_ordered_set`` low.

The lane bus
============

The head of the deskew buffer is on ``blk_data``, ``blk_time``, ``blk_control`` and ``blk_ordered_set`` while
``blk_valid`` is high. With the buffer empty, every one of these fields reads 0. ``blk_data`` is the
descrambled payload of a data block, or the payload of a control block as received. ``blk_time`` is the time at
which the block was written into the deskew buffer. Because the block crosses from ``lane_rclk``, that time can
be predicted only to within a cycle or two. While the deskew buffer holds eight blocks, as the early lane's does
between each arrival and the bonder's pop at 7 blocks of skew, the next block waits in the FIFO and takes its time
when it enters the buffer. It waits as long as the bonder holds the pop back: while bonded, until the header
extractor takes the word, which at light traffic is a few cycles and after a burst of short packets can be up to
the FIFO's eight blocks, about 56 cycles at full rate and 112 at half rate. A longer hold loses blocks at the full
FIFO (``sts_overflow``).

After each new lock the lane flushes its deskew buffer and presents no data block until the next SYNC block.
Control blocks, the SYNC block among them, are presented meanwhile. ``blk_locked`` is high while the synchronized
lock level is high, the descrambler has seen a SYNC since the lock, and no restart is pending.

While locked, a bad header below the bad limit does not stop the lane, and its block is presented as a data
block. After a bit slip the lane therefore presents blocks cut at the old alignment until the bad count
reaches ``ctl_bad_limit``. They can add HEC errors, unmatched headers and finished headers on the stream before
``blk_locked`` falls.

``desk_pop`` removes the head with a fixed pop-to-new-head latency of two cycles.

* If ``desk_pop`` is high in cycle *t*, the bus shows the old head in cycle *t*\ +1 and the next head (or
  ``blk_valid`` low) from cycle *t*\ +2.
* A pop counts only if ``blk_valid`` is high in the same cycle. A pop of an empty buffer is ignored.
* Pops in consecutive cycles remove one block each, also within the two-cycle latency.
* A flush (a new lock or a restart) between a pop and its effect cancels the pop. A flush drops ``blk_valid``
  in the next cycle.

``ctl_restart`` high for one cycle restarts the lane side (*Resets seen at the ports*), and the lane takes
``ctl_lock_count`` and ``ctl_bad_limit`` into use during that restart. The status outputs behave as follows.

* ``sts_overflow`` is set when a block is lost at a full FIFO. It reads 0 while a restart is pending, and a
  restart or core reset clears it.
* ``sts_lock_losses`` counts the falls of a level that is high while the synchronized lock level is high and
  no restart is pending. A loss of lock counts one, a restart or a lost clock while the lane is locked counts
  one, and a core reset counts none. It saturates at 255 and is cleared by core reset only.
* ``sts_clock_present`` is 0 after core reset until ``lane_rclk`` toggles, and it falls after 32 cycles
  without a toggle (the exact thresholds are in the specification, *Clock-present detector*). A lane reset longer than 32 cycles also makes it read 0, because the reset holds the
  toggle still.

Streams
=======

Stream *s* bonds lane 2\ *s* (A) and lane 2\ *s*\ +1 (B). A stream word holds eight dwords. Dwords 0 to 3 are
dwords 0 to 3 of A's block and dwords 4 to 7 are dwords 0 to 3 of B's block. Its time is A's ``blk_time``. The
stream is the sequence of the dwords of its words in order, dword 0 first. The time of a header is the time of
the stream word that holds its header dword (in Gen 2x2 mode, its framing dword).

A bond starts when both lanes show a SYNC block at once. From then on the two lanes are paired block for block.
Two data blocks make a stream word, and two control blocks (SYNC included) are consumed without entering the
stream. A data block paired with a control block ends the bond, and both are consumed. ``blk_locked`` low on
either lane also ends the bond. Either event counts one bond loss (0x011C+\ *s*) if the stream was bonded. The
bond is regained at the next SYNC pair. A skew of 0 to 7 blocks between the two lanes is absorbed. A lane's
``blk_locked`` rises with its first SYNC block, so while only one lane of the pair is locked, the top keeps a SYNC
block at that lane's head and pops its other blocks, if the lane had no backlog when the SYNC reached the head:
the lane's first SYNC block after its lock, or a SYNC block that reached a head that had run empty. Such a SYNC
block is held until it has been at the head for 63 cycles (127 in Gen 2x2 mode), counted from the cycle it
reached the head. While both lanes are locked and the stream is not bonded, a SYNC block waits at its lane's head
until seven of the other lane's blocks written after it (by ``blk_time``) have been consumed, and is then
consumed, because its partner has gone.

Framing starts afresh at dword 0 of the first stream word of each bond, which is taken as the place of a header
or an idle dword. Within a bond, framing runs on across the control blocks. Nothing of a packet cut by a bond
loss is resumed after the next bond. The loss aborts the stream's open packet in stream order, on the first
header after the stream bonds again. A fragment cut by the loss keeps its length, and each of its four-dword
entries, counted from the header dword, that was not complete at the loss reads as zeros. A header whose first payload
dword did not arrive carries a sequence number or limit of 0, which is applied. A Gen 2x2 header packet cut this way fails its CRC and is counted.

USB4 transport packets
======================

In USB4 mode (control bit 0 clear) the stream carries transport packets, each a header dword followed by
ceil(Length/4) payload dwords, the last one padded.

=========  ==========  ==================================================================================
Bits       Field       Meaning
=========  ==========  ==================================================================================
[31:28]    PDF         [3:2] 2'b00 data fragment, 2'b01 credit grant, 2'b1x other. For data fragments
                       [1] is SOP and [0] is EOP.
[27]       SuppID      ignored
[26:16]    HopID       path identifier within the stream
[15:8]     Length      payload bytes
[7:0]      HEC         CRC-8
=========  ==========  ==================================================================================

The HEC is a CRC-8 with the polynomial x^8 + x^2 + x + 1 (``0x07``), initial value 0, computed over H[31:8]
from bit 31 down to bit 8, with no reflection and no final XOR. For example, a data fragment with SOP and EOP
on HopID 8 with a Length of 12 has H[31:8] = ``24'h30080C`` and HEC ``8'h6D``, so H = ``32'h30080C6D``. A
credit grant on HopID ``0x123`` with a Length of 4 is ``32'h41230460``.

* A dword of 0 where a header is expected is an idle dword and is skipped. Its HEC would pass, so it must be
  recognized before the check.
* A header whose HEC fails is dropped and counted (0x0114+\ *s*), and the next dword is taken as a header.
* Other packets (PDF 2'b1x) are skipped with their payload and not counted.
* A data fragment with SOP and a Length of at least 4 carries the tunneled sequence number in payload dword 0,
  bits [11:0].
* A credit grant with a Length of at least 4 carries the new cumulative credit limit in payload dword 0, bits
  [11:0]. A grant with a shorter Length carries no limit and changes no state, but on a path with trace set it
  still raises a record with TRACE.

A tunneled packet is a run of data fragments on one path, from SOP to EOP.

USB 3.2 Gen 2x2 header packets
==============================

In Gen 2x2 mode (control bit 0 set, lanes at half rate) the extractor looks only for header packets. A header
packet is the framing dword ``32'hF7FBFBFB`` followed by HP0, HP1, HP2 and HP3. Every other dword is skipped.

=====  ===========================================================================================
Dword  Content
=====  ===========================================================================================
HP0    [15:11] type, [10:0] route key (used in place of the HopID), [31:16] not used
HP1    [11:0] sequence number (type 0) or credit limit (type 1)
HP2    not used by the tracker
HP3    [15:0] CRC-16, [31:16] ignored
=====  ===========================================================================================

The CRC-16 has the polynomial ``0x100B`` (x^16 + x^12 + x^3 + x + 1) and the initial value ``0xFFFF``. It is
computed over HP0, HP1 and HP2, bit 31 of HP0 first, with no reflection and no final XOR. For example, HP0 =
``32'h00000008`` (a data header on route key 8), HP1 = ``32'h00000005`` (sequence 5) and HP2 = 0 give
``16'h57DE``.

Type 0 is a data header. It is treated as a data fragment with SOP and EOP, PDF ``4'b0011``, a Length of 16 and
the sequence number from HP1. Type 1 is a credit grant, PDF ``4'b0100``, with the limit from HP1. A header
packet whose CRC fails is dropped and counted like an HEC error, whatever its type. Other types with a good CRC
are skipped without a count. The search resumes after HP3 in every case. The fragment stored for capture is the
four dwords HP0 to HP3.

Path state and events
=====================

Each tracked path *p* has a tag register. A header matches path *p* when the tag is valid and its stream and key
equal the header's stream and key (HopID or route key). If several tags match, the lowest index wins.

=======  ============  ===============================================================================
Bits     Field         Meaning
=======  ============  ===============================================================================
[10:0]   key           HopID or route key
[12:11]  stream        stream of the path
[14:13]  class         0 PCIe, 1 DisplayPort, 2 USB, 3 none
[15]     valid         the tag takes part in matching
[16]     capture       kept fragments of this path are reassembled and captured
[17]     trace         every processed header of this path raises a trigger record
[18]     credit check  overruns are checked
[31:19]  0             ignored on write, read as 0
=======  ============  ===============================================================================

The class sets the sequence width *w*: 12 for PCIe (replays recognized) and DisplayPort, 3 for USB. Below, M =
2^\ *w* - 1 and half = 2^(*w* - 1). Class none has no sequence check. Every path has a credit word C and a
sequence word S, both cleared after core reset. A tag write never changes them. After a change of class the
stored S.expected is simply compared under the new class's mask.

=====  ========  ==============================================
Word   Bits      Field
=====  ========  ==============================================
C      [11:0]    consumed
C      [23:12]   limit
C      [31:24]   violations, saturating
S      [11:0]    expected
S      [12]      started
S      [20:13]   replays, saturating
S      [28:21]   gaps, saturating
S      [31:29]   0, dropped on write
=====  ========  ==============================================

A data fragment on path *p* updates the state as follows.

* C.consumed increases by 1 modulo 4096, also with credit check clear. With credit check set, avail =
  (C.limit - consumed before) mod 4096, and avail of 0 or of 2048 and more is an overrun. An overrun adds 1 to
  C.violations and raises OVERRUN.
* With SOP, a Length of at least 4 (always in Gen 2x2) and a class other than none, the sequence is checked
  with *s* = sequence & M.

  - Not started: S.expected = (*s* + 1) & M and started = 1, with no event.
  - Otherwise d = (*s* - S.expected) & M. With d = 0, S.expected = (*s* + 1) & M.
  - With d of half or more, a PCIe path counts a replay (replays + 1, event REPLAY, S.expected unchanged). Other
    classes count a gap (gaps + 1, event SEQ_ERROR, S.expected = (*s* + 1) & M).
  - With 0 < d < half, gaps + 1, event GAP, S.expected = (*s* + 1) & M.

A credit grant *g* that carries a limit is backward if ((*g* - C.limit) & ``0xFFF``) is 2048 or more, whatever
the credit-check bit says. C.violations then increases by 1, the event is BACKWARD and the limit is kept.
Otherwise C.limit = *g*. A grant never touches S. Every event is raised even when its counter has saturated.

These rules work modulo the field width. They count exactly as signed arithmetic would only while the credit
balance and the sequence steps stay inside the windows given in the specification (*Protocol model results*).
A path whose limit is 2048 ahead of consumed, for instance, reports an overrun on its next fragment.

For example, a PCIe path expecting 5 that receives 3 has d = 4094, counts a replay and still expects 5. If it then
receives 7, d = 2, so it counts a gap and expects 8. A USB path expecting 6 that receives 1 has d = 3 (below half,
which is 4), so it counts a gap. A path with a limit of 10 and 10 consumed has avail 0, so the next data fragment
is an overrun and consumed becomes 11.

Trigger records
---------------

One trigger record is sent for every processed header with any flag set. TRACE is set for every processed
header (data fragment or grant) on a path with trace set. Unmatched headers and configuration accesses raise no
record.

=========  =================================================================================================
Bits       Field
=========  =================================================================================================
[127:126]  0
[125]      TRACE
[124]      BACKWARD
[123]      OVERRUN
[122]      SEQ_ERROR
[121]      REPLAY
[120]      GAP
[119:113]  path
[112:111]  stream
[110:100]  HopID or route key
[99:96]    PDF (Gen 2x2: ``4'b0011`` data header, ``4'b0100`` grant)
[95:84]    sequence number or grant value as received, 0 if the header carries none
[83:72]    C.limit after the update for every grant (unchanged for a grant without a limit or a backward one),
           S.expected after the update for a data fragment
[71:64]    Length (Gen 2x2: 16)
[63:48]    0
[47:0]     time of the stream word that holds the header
=========  =================================================================================================

Records leave in the order of the state pipeline, at most one per cycle. The event queue holds 16 records, and
a skid register and the pin registers hold one more each. A record that finds the queue full is dropped and
counted (0x0120), and the tracking state is not affected.

Reassembly and capture
======================

A data fragment is kept when it matches a path with capture set. Every other header's fragment is freed. Each
stream has at most one open tunneled packet.

* A kept SOP fragment opens a packet. If one was open, it is aborted first.
* A kept non-SOP fragment on the open packet's path joins it. A kept non-SOP fragment with no open packet or on
  another path is discarded without a count.
* EOP on a fragment that opens or joins the packet completes it, and the packet leaves as a record.

A packet is aborted, its space freed, and later fragments ignored until the next SOP, when:

* a fragment that would open or join it was not stored because the SRAM had no free run of entries that could
  hold it (*Reassembly* in the specification gives the few cases in which that happens with enough entries free
  in total),
* a fragment that would open or join it finds no room in the unit's queues (below),
* a header of its stream was dropped at a full queue, or failed its HEC or CRC,
* its stream lost the bond,
* a new SOP is kept while it is open.

Each reassembly unit lists up to 8 fragments and 8 complete records. A kept SOP finds no room when 8 fragments
of complete records still wait to be read, and a joining fragment finds none when 8 fragments wait in all, so
a tunneled packet of more than 8 fragments is never captured. An EOP finds no room when 8 complete records
wait. A record waits from its completion until the capture formatter starts to send it. A fragment waits until
its readout from the SRAM begins.

Each decision of the state pipeline counts at most one abort (0x0118+\ *s*), and only when something is lost.
It counts one when it ends an open packet early, or when a fragment that would open or join a packet cannot be
kept. An abort cause that meets no open packet and no kept fragment adds nothing to this counter, although it
still counts in its own counter. For example, an HEC error between two packets counts one HEC error and no
abort.

Capture records
---------------

A record has three header dwords and a body. The body holds the stored dwords of every fragment of the packet in
order, each fragment's header dword and then its payload dwords (HP0 to HP3 in Gen 2x2), without padding.

======  =================================================================================================
Dword   Content
======  =================================================================================================
R0      time[31:0] of the first fragment
R1      [31:24] ``8'hA5``, [23:16] number of fragments, [15:0] time[47:32]
R2      [31:21] 0, [20:14] path, [13:12] stream, [11] 0, [10:0] body dwords
======  =================================================================================================

Records are packed back to back into 256-bit beats, and dword *i* of a beat is ``cap_tdata[32i+31:32i]``. A beat is
sent as soon as eight dwords are ready, with ``cap_tkeep`` all ones and ``cap_tlast`` low. When nothing was added
for eight cycles and a partial beat is held, it is sent with ``cap_tlast`` high and ``cap_tkeep`` set for its whole
dwords (from dword 0 up). The dwords outside ``cap_tkeep`` carry stale data. The next dword then starts at dword 0
of a new beat. A record can span beats, and ``cap_tlast`` marks a flush, not the end of a record. A flush can even
fall inside a record, for example when its readout from the SRAM waits eight cycles behind the extractor's writes,
and the record then goes on at dword 0 of the next beat. The records of one stream leave in the order in which
their packets completed. Records of different streams are interleaved whole, in an order that is free.

For example, a 28-byte packet in one fragment (a header and 24 payload bytes) gives a 10-dword record. Two of
them fill the first beat with dwords 0 to 7 of the first record, and the second beat with its dwords 8 and 9 and
dwords 0 to 5 of the second record.

Configuration
=============

A request is one beat on ``cfg_req_data``, accepted at an edge with ``cfg_req_valid`` and ``cfg_req_ready`` high.
Every request gets exactly one response, in request order. Requests are served one at a time, but the port
buffers two of them. From idle, ``cfg_req_ready`` stays high for two requests in consecutive cycles, then falls,
and rises again each time the oldest request's response is loaded at the pins. With ``cfg_rsp_ready`` held low,
at most three requests are outstanding (one response waiting and two requests buffered). No request or response
is dropped, except a request accepted as a core reset begins (*Resets seen at the ports*).

=========  ========  ==========================================================================================
Bits       Field     Request
=========  ========  ==========================================================================================
[63:62]    op        0 register write, 1 register read, 2 path-state write, 3 path-state read
[61:56]    0         ignored
[55:48]    tag       returned in the response
[47:32]    address   register or path-state address
[31:0]     data      write data, ignored for reads
=========  ========  ==========================================================================================

=========  ========  ==========================================================================================
Bits       Field     Response
=========  ========  ==========================================================================================
[63:62]    op        the request's op
[61]       error     the op and address name nothing, and the request had no effect
[60:56]    0
[55:48]    tag       the request's tag
[47:32]    address   the request's address
[31:0]     data      read data, 0 for writes and errors
=========  ========  ==========================================================================================

Register map
------------

Counters are 32 bits, saturate (0x0122 wraps) and are cleared by core reset. A register write to a read-only
address, a register op to an address outside the map, and a path-state op outside 0x0200+\ *p* and 0x0300+\ *p*
(*p* below ``TRACKED_PATHS``) all return error 1.

======================  ==========  ===========  ================================================================
Address                 Ops         Reset        Content
======================  ==========  ===========  ================================================================
0x0000+\ *p*            0, 1        0            tag of path *p*, for *p* below ``TRACKED_PATHS``
0x0100                  0, 1        0            control, [0] Gen 2x2 mode
0x0101                  0, 1        0x48         lane settings, [3:0] lock count, [7:4] bad limit. A write
                                                 pulses ``ctl_restart`` to all lanes
0x0110+\ *s*            1           0            header drops of stream *s*
0x0114+\ *s*            1           0            HEC and CRC errors of stream *s*
0x0118+\ *s*            1           0            reassembly aborts of stream *s*
0x011C+\ *s*            1           0            bond losses of stream *s*
0x0120                  1           0            trigger records dropped
0x0121                  1           0            unmatched headers
0x0122                  1           0            headers finished by the state pipeline (wraps)
0x0123                  1           0            capture records sent
0x0130+\ *k*            1           0            lane *k* status, [0] ``blk_locked``, [1] ``sts_overflow``,
                                                 [2] ``sts_clock_present``, [15:8] ``sts_lock_losses``
0x0200+\ *p*            2, 3        0            credit word C of path *p*
0x0300+\ *p*            2, 3        0            sequence word S of path *p*
======================  ==========  ===========  ================================================================

Fields not listed read as 0. The headers finished (0x0122) are every header that leaves the state pipeline,
matched or not. Configuration accesses are not counted.

Where requests meet
===================

Path-state access and packets on one path
   A path-state write or read takes one pipeline slot, granted ahead of any queued header. A write is seen by
   every header granted after it, and a read returns the state after every header granted before it. Headers
   that arrive around the time of the request can fall on either side, so the order is free among them, but the
   result always equals the state after some prefix of the packets on that path.

Tag write and packets
   A header that reaches the match stage after the cycle of the write's response uses the new tag. A header that
   reaches it earlier uses the old or the new tag (the order is free), never a mix of the two.

Register write and read of one register
   Requests are served in order, so a read after a write returns the written value.

Counter read and counted events
   A counter is sampled a fixed number of cycles after its request is accepted, the same for every counter
   while no other request is pending. That latency is not part of the interface, so events within a cycle or two
   of the request may fall on either side. The difference of two reads counts exactly the events in a window as
   long as the distance between the two requests.

Configuration during the state clear
   ``cfg_req_ready`` stays low during core reset and the 64-cycle clear, so no request can meet the clear. The
   first request accepted afterwards sees cleared state (see *Resets seen at the ports*).

Configuration and the start of a core reset
   ``core_rst_n`` takes about five cycles through the synchronizer and the fan-out to reach the configuration
   unit, and ``cfg_req_ready`` stays high until then. A request accepted in those cycles, and every request not
   yet answered, is lost without a response. After asserting ``core_rst_n`` a host must wait for
   ``cfg_req_ready`` to fall, and send nothing that needs an answer until it rises again.

Control and lane settings under traffic
   A change of control bit 0 applies to stream words that reach the extractors after the write's response.
   Packets in flight across the change may be parsed under either mode, so the host should change the mode only
   while the streams are idle. A lane settings write restarts every lane. Every bonded stream then loses its
   bond (counted) and aborts its open packet, and the new settings take effect with the restart.

Reassembly SRAM reads and writes
   The SRAM has one port, and writes from the extractor always take it. Record readout waits for a free cycle.
   A record is read only after every one of its entries has been written, so a read never meets a write of the
   same entry.

``desk_pop`` and the lane bus
   The pop-to-new-head latency is two cycles (*The lane bus*). The top never uses the bus in the cycle after a
   pop.

Full header queue
   A header that finds its queue full is dropped with its whole fragment (nothing is stored) and counted
   (0x0110+\ *s*). The open packet of that stream is aborted. A header that arrives at a full queue in the cycle
   the arbiter takes the queue's head is dropped as well, because the entry that leaves makes room only in the
   next cycle. The extractor never waits for its queue, so a full queue never backs up the lanes.

Backpressure on ``cap_`` and ``trig_``
   Output stalls never stop the state pipeline. With ``cap_tready`` low, beats wait with ``cap_tvalid`` high and
   their data unchanged, and complete records wait in the reassembly units. Once eight records wait on a
   stream, every packet of that stream that completes is aborted (counted), long before its SRAM is full. With
   ``trig_ready`` low, up to 18 records wait (16 in the event queue, one in a skid register and one at the
   pins), and those that find the queue full are dropped (counted). Path
   state is updated exactly as without the stall.

Resets seen at the ports
========================

Both resets must stay low for at least 1 ns, so that a ``core_clk`` edge samples them. A lane reset is then
never lost, whatever ``lane_rclk`` does.

Core reset
   While ``core_rst_n`` is low, and until every unit leaves reset, ``cap_tvalid``, ``trig_valid``,
   ``cfg_req_ready`` and ``cfg_rsp_valid`` are low. ``core_rst_n`` passes a two-flop synchronizer and three
   register stages, and then the state clear takes 64 cycles, so ``cfg_req_ready`` rises about 70 cycles after
   ``core_rst_n`` rises. The testbench waits for it rather than counting. The first request accepted is served
   normally. For example, a path-state write of path 40 accepted in that first cycle, followed by a read, returns
   the written value. Every register then reads its reset value (tags, control and counters 0, lane settings
   0x48), and every path-state word reads 0. Every lane restarts, so ``blk_locked`` is low until the lane has
   relocked and seen a SYNC block, and the streams bond again at their next SYNC pair. The extractors start
   framing afresh at each new bond. A core reset counts no lock loss.

Lane reset of lane *k*
   The top's ports stay as they are and ``cfg_req_ready`` stays high, so an access in the first cycle after
   ``lane_rst_n_k`` rises is served normally. A read of 0x0130+\ *k* shows ``blk_locked`` low until the lane has
   relocked and seen a SYNC block. If the lane was locked, ``sts_lock_losses`` has grown by one. Stream *k*/2
   counts one bond loss if it was bonded and aborts its open packet. The other streams are not affected. A lane
   reset longer than 32 cycles also shows ``sts_clock_present`` low. A lane reset while ``lane_rclk_k`` is
   stopped is not lost. The lane restarts unlocked when the clock returns.

Stopped ``lane_rclk_k``
   32 cycles after the last toggle, ``sts_clock_present`` and ``blk_locked`` of lane *k* fall and the lane
   restarts once the clock returns. A lane whose clock never starts keeps every output known and low from core
   reset on, and the other streams work normally.

Throughput goals
================

==============================  ===========================================================================  ========
Figure                          Stimulus                                                                     Goal
==============================  ===========================================================================  ========
``packets_per_kcycle``          16-byte packets (a header and 12 payload bytes) at line rate on all four       1000
                                streams, 1.14 headers offered per cycle, headers finished per 1,000 cycles
                                over 8,192 cycles, no configuration traffic
``line_rate_drops``             8 to 32-byte packets in 4-byte steps, uniform and independent per stream,      0
                                fixed seeds, 16,384 cycles, sum of the four header-drop counters
capture at line rate            28-byte single-fragment packets on capture paths on all four streams (0.65     no abort
                                records per cycle), ``cap_tready`` high
==============================  ===========================================================================  ========

Capture holds line rate for some other packet sizes as well, and misses it for others. They are listed in the
specification (*Capture and trigger formatters*).
