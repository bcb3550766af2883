==================================
Hartberg-TRK tracker specification
==================================

The tracker taps two USB4 Gen 3x2 ports in both directions. Eight 20 Gbps lanes arrive as 66-bit PHY words,
each on its own recovered clock. Eight identical lane partitions turn them into aligned, descrambled and
timestamped 128b/132b blocks on the core clock. The top bonds the lanes in pairs into four streams, pulls
transport headers out of each stream and runs one header per core cycle through a state pipeline. That
pipeline matches the header to a tracked path, updates the path's credits and sequence numbers in a register
file, decides what the reassembly units keep, and raises trigger events. Reassembled tunneled packets leave on
the capture port. USB 3.2 Gen 2x2 runs the same lanes at half rate, and the extractors then frame USB 3.2
header packets instead of USB4 transport headers.

The process is ASAP7 at SS, 0.63 V, 100 C, and the core clock is 1.0625 GHz (941.18 ps). Every port, format and
register seen from outside is given in the interface document (*Hartberg-TRK tracker interface*). This document
covers how the block works inside, its clocks and resets, the floorplan and the budgets.

Levels
======

==============  ===========  ==================================  ================  ==============================
Level           Module       Instances                           Cells (estimate)  Routing
==============  ===========  ==================================  ================  ==============================
Lane partition  ``lane``     ``u_lane0`` to ``u_lane7``, all R0  22,000            M1 to M6
Top             ``tracker``  one                                 18,000            M1 to M7, M8 and M9 for power
==============  ===========  ==================================  ================  ==============================

The first synthesis of the lane gave 19,126 cells. The lane is hardened once and placed eight times from the
same abstract. It has no parameters and does not know its own index. The top's parameter ``TRACKED_PATHS`` (48,
legal 48 to 128) sizes the tag registers and the path-state mapping only, so throughput does not depend on it.
The top's estimate was made for 64 paths. The flow's synthesis gave 75,127 cells at 48 paths, and every legal
setting leaves the top far above the estimate, so the default is 48, the setting nearest it (see *Registers and
memories*). After an area pass the flow's synthesis gives 54,282 cells at 48 paths on commit 76d31f4, 49,568 of
them without buffers and ties.

Data flow
=========

A block travels north through its lane. The PHY word is registered at the lane's south edge, two words make a
132-bit block, and block lock picks the alignment. Locked blocks cross into ``core_clk`` through an eight-entry
FIFO, are descrambled and timestamped, and wait in an eight-block deskew buffer whose head drives the lane bus
at the lane's north edge.

In the top, bonder *s* reads lanes 2\ *s* and 2\ *s*\ +1 and pops both together, so that each pop gives a
32-byte stream word. Header extractor *s* walks the stream dword by dword, checks each header, queues it and
writes the fragment's dwords into reassembly SRAM *s*. The arbiter takes one queued header (or a configuration
state access) per cycle into the state pipeline. The pipeline's decision for each header tells reassembly *s*
whether to keep or free the fragment, and complete tunneled packets go to the capture formatter as records.
Events go to the trigger formatter.

Lane partition
==============

=======================  =============  ==========================================================================
Unit                     Clock          Function
=======================  =============  ==========================================================================
PHY register             ``lane_rclk``  registers ``phy_data`` at the pin
Block aligner            ``lane_rclk``  joins the newest word with the two before it into a 197-bit window and
                                        cuts the block at the locked alignment
Block lock               ``lane_rclk``  one run counter per alignment (132), lock and loss of lock, fast relock,
                                        the ``first`` flag
Lane FIFO                both           eight entries of 130 bits, Gray pointers with two-flop synchronizers,
                                        storage written through a clock gate per entry, read by a mux
Restart control          both           the restart handshake, the lane-side copies of the lock settings, the lane
                                        reset synchronizers
Clock-present detector   both           a ``lane_rclk`` toggle synchronized into ``core_clk``, 32-cycle timeout
Descrambler              ``core_clk``   23-bit LFSR advanced 128 steps per data block, seeded after each SYNC
SYNC detector            ``core_clk``   flags a control block whose 16 payload bytes are all ``8'h4B``
Timestamp counter        ``core_clk``   48-bit count of core cycles since core reset
Deskew buffer            ``core_clk``   eight entries of 178 bits (payload, time, control, ordered set),
                                        written through a clock gate per entry
Lane bus and status      ``core_clk``   drive every output of the lane straight from a register
=======================  =============  ==========================================================================

The lane has 16 clock gates (``ICGx1``), one per FIFO entry on ``lane_rclk`` and one per deskew entry on
``core_clk``, with their test enable on ``scan_en``. Its scan chains are split by clock: ``scan_in[5:0]`` feed the
``lane_rclk`` chains and ``scan_in[11:6]`` the ``core_clk`` chains.

The line format, the scrambler and the SYNC ordered set are defined in the interface document (*Line
coding*). Here we describe what the units do with them.

Block lock
----------

The two PHY words that carry one block can start at any of 132 bit positions. The window of three words holds
66 candidate header positions in each cycle, and alternate cycles stand for the two halves of the 132
alignments, so every alignment is checked once per block. Each alignment keeps a run counter of consecutive
good headers (``4'b1100`` or ``4'b0011``) that saturates at 15.

While unlocked, an alignment qualifies when its run reaches the lock count (``ctl_lock_count``, 0 meaning 16).
The qualifying alignments are registered and the lowest window offset among them is taken one cycle later, so
the first block written into the FIFO is the one after the block that completed the run. The first block that
is actually accepted into the FIFO after a lock carries ``first``. If that block is dropped at a full FIFO, the
next accepted block carries it instead.

While locked, every block at the locked alignment is checked. A bad header adds one to the bad count and 64
good headers in a row clear it. A bad header that finds the count at the bad limit less one
(``ctl_bad_limit``, 0 meaning 16) loses lock. A block with a bad header that does not lose lock is still
written, as a data block, so that the descrambler stays in step when only the header was hit. The block that
loses lock is not written.

The run counters keep counting while locked. After a loss the lane relocks as soon as any alignment has run the
lock count, without stepping through the alignments one by one. A header is checked in the lane cycle in which
its word is the oldest of the window. After a bit slip the first block written is the one after the first header
at the new alignment that completes the lock count of good headers and is checked no earlier than the lane cycle
of the header that loses lock. The receiver in *Design of the optical data
link and control link for the Phase-I upgrade of the ATLAS liquid argon calorimeter trigger readout system*,
Abstract, resynchronizes quickly after a loss of frame in the same spirit, from the data itself.

``lane_rclk`` pipeline
----------------------

Cycles are counted from the edge that registers a PHY word.

=====  =========================================================================================================
Cycle  Work
=====  =========================================================================================================
L0     ``phy_data`` is registered at the pin.
L1     The window joins this word with the two before it. The 66 header positions of the current phase are
       checked, their run counters step, and the alignments whose run reaches the lock count are registered.
       When locked, and the block at the locked alignment ends in this window, its payload and header class
       are registered in the block register.
L2     The block register writes the FIFO entry ``{payload, control, first}`` and the write pointer steps,
       unless the FIFO is full (the block is then dropped and the overflow flag set). While unlocked, the
       lowest registered alignment is taken as the locked alignment, which holds from L3.
=====  =========================================================================================================

A block takes two ``lane_rclk`` cycles from the pin register to the FIFO. A new block arrives every second
cycle (6.6 ns in USB4 Gen 3, 13.2 ns at half rate).

Lane FIFO
---------

The FIFO absorbs the phase and rate difference between ``lane_rclk`` and ``core_clk``. Its pointers are four
bits in Gray code, and each is synchronized into the other clock by a plain two-flop ``sync``. The transmitter
in the same thesis (Abstract) puts a FIFO of this kind between two ADC chips and its encoder, where it absorbs
3.125 ns of phase uncertainty between the two ADC outputs.

No reset moves a pointer on one side only. The write pointer is cleared to 0 only inside the restart handshake,
while the read side treats the FIFO as empty whatever the pointers hold. The read side then loads its pointer
from the synchronized write pointer. The two pointers therefore never disagree by more than the entries really
written, after any reset and with the lane clock running, stopped or never started.

Restart handshake
-----------------

The core side of each lane holds a ``restart_pending`` flag. Core reset sets it. After that, three causes set
it: ``ctl_restart`` (a lane settings write in the top), the lane reset seen low through its ``core_clk``
synchronizer, and clock-present low. The last two are levels, so a lane held in reset or without a clock keeps
its restart pending. A restart runs as a four-phase handshake:

#. The core side raises ``restart_req``, flushes the deskew buffer, holds ``blk_locked`` low and reads
   nothing from the FIFO.
#. ``restart_req`` reaches the lane side through a ``sync``. The lane side clears lock, every run counter, the
   bad count, the overflow flag and the write pointer, and copies ``ctl_lock_count`` and ``ctl_bad_limit`` into
   its own registers. It raises ``restart_ack`` one lane cycle after the first clearing edge, so the cleared
   write pointer has settled before the core side samples it.
#. ``restart_ack`` reaches the core side through a ``sync``. The core side loads its read pointer from the
   synchronized write pointer and drops ``restart_req``.
#. The lane side sees the request low, drops ``restart_ack`` and starts hunting for lock. The core side sees
   the acknowledge low and clears ``restart_pending``.

A cause seen while a handshake runs makes it run one more full round. Clock-present starts at 0 after core
reset, so every core reset runs two rounds. With the default lock count the lane locked about 178 core cycles
after core reset in the lane's smoke simulation.

A restart also clears the run counters, so the lane must see the lock count of good headers again. Take block
*n* as the block whose first word reached the pin at least 2.35 ns before the ``ctl_restart`` pulse. The pulse
needs two core registers to raise the request, and the lane side needs its request synchronizer, the
acknowledge and two more lane edges before the clear ends, so no header before block *n* + 2 is counted. No
block before block *n* + 2 + lock count can therefore be written. The latest first block depends on the phase
of the two clocks and is not bounded as tightly.

The lane side's own synchronized ``lane_rst_n`` clears lock, the run counters, the bad count, the alignment
phase, the handshake flops and the clock-present toggle. It does not move the write pointer or clear the
overflow flag, because no reset moves one pointer alone. The pointer is cleared only in step 2, which the lane
reset starts through the core side. The settings copies are loaded only in step 2. A settings write can change
the core-side settings during a handshake, but it also raises ``ctl_restart``, and a cause seen during a
handshake runs one more full round, which copies them again once they are steady, so they need no synchronizer
of their own. With ``lane_rclk`` never started the restart simply stays pending. Every output of the lane is then known from core reset on, because the core side
never reads the FIFO and holds ``blk_locked`` low.

Clock-present detector
----------------------

A flop toggles on every ``lane_rclk`` edge. Its level is synchronized into ``core_clk`` and an edge detector
restarts a counter on each change. 32 core cycles without a change mean that the clock is lost, so
``sts_clock_present`` falls and a restart is set pending. Counted in core cycles, rises of ``lane_rclk`` up to
32 cycles apart keep the lane running. If the next rise is 33 or more cycles away, ``sts_clock_present`` falls
exactly 35 core edges after the last rise (two edges for the synchronizer, then 33), and the lane restarts. 32 cycles is longer than two half-rate periods (about
14 core cycles), so a slow lane never times out. The lane reset holds the toggle flop still, so a lane reset
longer than 32 core cycles also reads as a lost clock.

``core_clk`` pipeline
---------------------

The core side never stalls, except that it stops reading the FIFO while the deskew buffer is full. The FIFO
then fills and drops blocks at the lane side.

=====  =========================================================================================================
Cycle  Work
=====  =========================================================================================================
C0     The FIFO is not empty by the synchronized write pointer, no restart is pending and the deskew buffer is
       not full. The entry is read through the read mux into the read register.
C1     The payload of a data block is XORed with the 128-bit LFSR mask and the LFSR advances 128 steps. A
       control block passes unchanged and is compared with the SYNC pattern. After a SYNC the LFSR is loaded
       with ``23'h1DBFBC``.
C2     The block is written into the deskew buffer with ``blk_time`` set to the timestamp counter.
=====  =========================================================================================================

``blk_time`` is the lane's count of core edges since its ``core_rst_n`` pin register first sampled the reset
released, taken in the cycle in which the block is written. A block that enters an empty buffer is on the bus
two cycles later, so it shows ``blk_time`` equal to the current count less 2.

A block with ``first`` set (a new lock) flushes the deskew buffer and marks the descrambler unsynced. Until the
next SYNC block the core side discards data blocks. Control blocks, the SYNC block among them, are still written.
``blk_locked`` is the lock level synchronized into ``core_clk``, and the descrambler synced, and no restart
pending.

Every lane counts its own timestamp. All eight counters are cleared by the same reset cycle from the top and
step every cycle, so they read alike without a common bus.

Deskew buffer and the lane bus
------------------------------

The deskew buffer holds eight blocks. Its head drives ``blk_data``, ``blk_time``, ``blk_control`` and
``blk_ordered_set`` through output registers, and ``blk_valid`` is high while it is not empty. The output
registers load zeros while the buffer is empty, so every ``blk_*`` field reads 0 then. ``desk_pop`` is
registered at the pin. The output registers load the entry behind the head in the cycle after a pop, so the
pop-to-new-head latency is a fixed two cycles (see *Bonder*).

A registered pop is applied only if ``blk_valid`` was high in the cycle in which ``desk_pop`` was high, no flush
came in between and the buffer is not empty. The buffer does not filter pops by their timing, so a pop in the
cycle after another removes a second block. A flush (a pending restart or a ``first`` block) empties the buffer
and drops ``blk_valid`` in the next cycle.

The fastest pop rate at which every block is read and none is skipped is one pop every second cycle, which the
bonder stays below. Back-to-back pops from a full buffer each remove one block, the second one unseen.

Top
===

==================  =====  ==================================================================================
Unit                Count  Function
==================  =====  ==================================================================================
Reset fan-out       1      ``core_rst_n`` two-flop ``sync`` and a registered fan-out of three stages to every
                           unit and each lane's ``core_rst_n`` pin (the lane's pin register is the third)
Clock mux           1      ``core_clk`` or ``scan_clk`` by ``scan_mode``, root of the whole core tree
Bonder              4      aligns the two lane buses of a pair by their SYNC blocks and pops both together
Header extractor    4      frames headers, checks HEC or CRC-16, queues headers, writes fragments, never
                           waits for the queue or the SRAM
Header queue        4      ``HDR_QUEUE_DEPTH`` entries of ``hdr_entry_t``, drop on full
Arbiter             1      one slot per cycle, a configuration state access first, else round robin
Tag match           1      stream and key against ``TRACKED_PATHS`` tags, lowest index wins, picked in groups
                           of 16
State pipeline      1      read-modify-write of the credit and sequence words, forwarding, the state clear,
                           decisions and event requests
Reassembly          4      one ``sram_256x128`` per stream, one open tunneled packet per stream, fragment and
                           record queues, aborts, record readout
Capture formatter   1      builds record headers and packs the records of the four streams into 256-bit
                           beats on ``cap_``
Trigger formatter   1      16-entry event queue and a register slice with a skid register in front of
                           ``trig_``, drops counted
Configuration       1      request decode, tags, control, lane settings, counters, read-back, responses
==================  =====  ==================================================================================

Bonder
------

A bonder starts UNBONDED. It pops any valid head that is not a SYNC ordered set (both lanes if neither head
is), and pops both lanes together once both heads are SYNC, which makes it BONDED. When BONDED it waits for
both heads and pops both. Two data blocks make a stream word (dwords 0 to 3 from lane A, 4 to 7 from lane B,
time from lane A), two control blocks are consumed, and one of each loses the bond, which is counted. Both heads
of such a mix are popped, because they belong to one slot and a SYNC among them has lost its partner. A
``blk_locked`` low on either lane makes the bonder UNBONDED (counted if it was BONDED), and blocks of a locked
lane whose partner is not locked are popped and discarded so that nothing backs up.

While UNBONDED with both lanes locked, a SYNC head waits for the partner's SYNC of the same slot. The
transmitter sends SYNC on both lanes in the same slot, at least 17 and at most 64 blocks after the previous
one, and the skew is at most 7 blocks, so the partner's SYNC of that slot comes at most seven blocks after the
waiting SYNC in the line, and the next one at least ten blocks after it. The bonder compares the ``blk_time`` of
the two heads, which every lane counts alike, and counts the partner's pops of blocks written later than the
waiting SYNC. Blocks that were already in the partner's deskew buffer come earlier in the line and are popped
without being counted. Once seven later blocks have gone by and the partner's next head is valid
and no SYNC either, the SYNC has no partner left and is popped together with that block. The count is in
blocks, so it holds at either lane rate and whatever control bit 0 reads. The timestamps may be off by a cycle or
two between lanes, which is far less than the 7 cycles of a block. Ten bits of the two times are compared,
because both heads lie within their lanes' last 16 blocks. A block that waits in its lane's FIFO while the deskew
buffer holds eight blocks takes its ``blk_time`` when it enters the buffer, up to the FIFO's eight blocks (about
56 cycles at full rate, 112 at half rate) after it arrived (Interface, The lane bus). The count goes by that time:
a block of the partner counts when it entered the partner's deskew buffer after the waiting SYNC entered its own,
also when it arrived before the SYNC and waited in the partner's FIFO.

For example, with SYNC every 17 blocks and lane B six blocks behind lane A, suppose lane B locks first. Its
first SYNC is held alone (below) and discarded, and about nine blocks pile up behind it. Lane A then locks with
its SYNC of the next slot. Lane B works off the nine older blocks without counting them, its SYNC of that slot
reaches its head six blocks later, and the pair bonds there.

A lane's ``blk_locked`` rises in the cycle in which its first SYNC block reaches the head, so the two lanes of a
pair can rise up to the pair's skew apart. While UNBONDED with exactly one lane locked, the bonder therefore
keeps a SYNC block at that lane's head and pops only its other blocks, if the lane carried no backlog when the
SYNC reached the head. That is the case for the lane's first SYNC since its lock, because the lock flushed its
buffers, and for a SYNC that reached the head after the head had run empty since the lane's last pop. The hold
ends once the SYNC has been at the head for 63 core cycles (127 at half rate), about nine block times, and the
SYNC is then discarded as before. The time counts from the cycle in which the SYNC reached the head, including
the time it waited while both lanes were locked, so a SYNC whose partner is reset or loses its clock during that
wait is held only for what is left of the 63 cycles. Without the hold the first SYNC of the earlier lane would be
discarded before its partner locks, and the pair could bond only at a later SYNC. Nine block times stay within
the 16 blocks that the lane's FIFO and deskew buffer hold. A lane that carries the pair's skew as a backlog when
its partner is reset or stops gets no hold, and its SYNC blocks are popped like any other block until its head
has run empty.

A data pair is popped only in the cycle in which the extractor takes it into its word register, so ``desk_pop``
is held back while the extractor still works on the word before it. Control pairs are popped regardless. The bonder
marks the first word of each bond, so that the extractor restarts its framing there, and marks it again when
the bond before it was lost, so that the abort is flagged in stream order.

The deskew buffers hold eight blocks, which absorbs a skew of 0 to 7 blocks between the two lanes. The bonder
never pops during the state clear after reset. The FIFO and deskew buffer of each lane hold 16 blocks between
them, and the 64-cycle clear takes about 9 block times, so nothing is lost.

The pop timing at the lane pins runs as follows for a pop in cycle *t*.

=========  ========================================================================================
Cycle      Bonder and lane bus
=========  ========================================================================================
*t*        The bonder drives ``desk_pop`` high on both lanes of the pair.
*t*\ +1    The lane bus still shows the old heads. The bonder ignores the bus.
*t*\ +2    The new heads (or ``blk_valid`` low) are on the bus. The bonder may pop again.
=========  ========================================================================================

The bonder registers the valid, control, SYNC and lock bits of both lane buses as its first step, so its decision
logic sees each of these cycles one cycle later. It can still pop far more often than the one block every 7.01
cycles that a lane delivers. The data and time are not copied. The lane holds its head in its output registers
until a pop, and a word is emitted at least three cycles after the last pop, when the bus still shows the heads
that the registered bits describe. The bonder tells the extractor when the bus shows a data pair of the bond
(``next_valid``), and the extractor reads that next word on the bus and takes it into its word register from
there. A lane that flushes (*Deskew buffer and the lane bus*) in the cycle of an emit shows an empty bus there,
so ``word_valid`` is also gated with both live ``blk_valid`` bits and that word is not emitted. Its pops still
go out, and the bond is lost in the next cycle, because ``blk_locked`` falls with ``blk_valid`` at every flush.
The extractor may have read the first dwords of that word ahead. Those dwords arrived and are kept, and the rest
of the fragment reads as zeros like any fragment cut by the bond loss. In the cycle of the flush itself the bus
reads zeros, which count as not arrived.

Header extractor
----------------

The extractor takes stream words as they arrive, on average one every 7.01 cycles and faster while a backlog
drains. It holds the word under its cursor in a word register, and the next word waits on the lane bus until it
is taken, so the extractor reads two words without copying the second. A cursor takes one step per cycle on the
held word. A step skips idle dwords, checks and queues one header, or sends the next four dwords of a stored
fragment to reassembly SRAM *s*. The cursor rests for one cycle when it leaves a word, and the next word is taken
in that cycle if the bus shows it. A pop shows the word after it on the bus three cycles later, so a backlog
drains at no more than one word every three cycles. The word register loads through a clock gate and keeps stale
data while empty, which no step reads. A header is parsed and queued from its own word. It waits for the next
word only when it sits at dword 7 with a Length of at least 4, where a value dword would lie in the next word,
whether or not the header carries a value.
Its ``frag_alloc`` goes with it, and its beats follow in stream order, the first in the cycle of the allocation
and never before it. A data
fragment that is not stored (queue full or no room) is walked at four dwords per cycle without writes, and grants
and other payloads are skipped a word at a time. A Gen 2x2 header packet takes two cycles, one for the framing
and one for the CRC-16, which is computed from a registered window. That register holds through the CRC step, so
the fragment stored is the four dwords whose CRC was checked, even if the lane bus has changed since the framing
step. The next header is found from the
current dword offset (offset + 1 + ceil(Length/4)). In USB4 mode a header that fails its HEC is counted and
dropped, and the next dword is taken as a header. Only data fragments and credit grants are queued. Other
headers are skipped without a count.

Framing restarts at dword 0 of the first word of each bond and then runs on across the control blocks for as
long as the bond holds. In Gen 2x2 mode the cursor looks for the framing dword, checks the CRC-16 of the header
packet and resumes its search five dwords after the framing dword, whether the CRC passed or not. A CRC error is
counted whatever the packet's type, also for types that are skipped.

Each queue entry carries the time of the word that holds its header dword (in Gen 2x2 mode the framing dword).
Its ``has_value`` is 1 for a credit grant or a data fragment with SOP whose Length is at least 4, and for every
Gen 2x2 header packet. Its ``value`` is 0 when ``has_value`` is 0. Its ``dwords`` field is filled for every data
fragment, also for one that was not stored.

For each data fragment the extractor writes the header dword and its payload dwords (HP0 to HP3 in Gen 2x2) into
the SRAM, four dwords per entry. It stores a fragment only if ``ram_free``, less the previous cycle's allocation,
covers its ``ceil(dwords/4)`` entries, and then allocates them with ``frag_alloc``.

A header goes into its queue in the cycle of its step: the queue loads the offered entry into its free slot in
every cycle in which it is not full, and a push moves the write pointer past that slot. The queue counts as full
when its level, which counts a push from the next edge on, reaches ``HDR_QUEUE_DEPTH``. An entry that
leaves the queue in the same cycle does not make room, so a header can be dropped in a cycle in which the head
is taken. A dropped header is counted, its fragment is not stored, and the open packet of that stream is
aborted. Any abort cause (HEC or CRC error, header drop, bond loss) sets ``abort_before`` on the next header
queued on that stream, which carries it to reassembly in stream order.

A bond loss is flagged on the first header after the stream bonds again. A stored fragment cut by the loss
keeps its length, and its remaining beats are written as zeros, so the SRAM entries still match the queue
entry. A header whose first payload dword would have come after the loss gets ``value`` 0. A Gen 2x2 header
packet cut this way fails its CRC and is counted.

Header queue depth
------------------

``HDR_QUEUE_DEPTH`` is 8. We size it with ``scripts/queue_depth.py``, a cycle model of the
four extractors and the arbiter. Stream words arrive every 7.0125 core cycles (a block of 132 bits every second
``lane_rclk`` cycle of 3.3 ns, against 941.18 ps), and one block slot in 64 carries the SYNC ordered set, which is
the least SYNC traffic the line allows. Packets are back to back and their sizes are drawn uniformly from 8 to 32
bytes in 4-byte steps, independently per stream (seeds 1 to 4), for 16,384 cycles. All four streams deliver their
words in the same cycle, which is the burstiest phase. A header is queued once the word holding its first payload
dword is in (its own word unless it sits at dword 7), one per cycle per extractor, as in the RTL. The arbiter serves one header per cycle, round robin over
the queues that held an entry at the start of the cycle, and a header is dropped when its queue was full at the
start of the cycle. The model leaves out the fixed latency of the extractor, which shifts every header alike, and
the small frequency offsets between lanes, which only move the streams away from the aligned phase. The run
``scripts/queue_depth.py --depth 8 --seed-sweep 20`` gives:

======  =======  ==============  =====
Stream  Headers  Peak occupancy  Drops
======  =======  ==============  =====
0       3,668    5               0
1       3,674    5               0
2       3,705    6               0
3       3,665    5               0
======  =======  ==============  =====

The offered load is 0.898 headers per cycle. Twenty further seed sets give a worst peak of 7. With the word
arrivals of the four streams spread over a block time the peak is 5. The longest burst that the queues absorb
was found by replacing the stimulus at 64 points by a run of 8-byte packets on all four streams at once, and
searching for the longest run without a drop.

=====  =================================  =====================
Depth  Longest burst, packets per stream  Queue storage (flops)
=====  =================================  =====================
8      4                                  2,752
12     9                                  4,128
16     16                                 5,504
=====  =================================  =====================

The queue stores 86 bits per entry, because ``has_value`` and ``dwords`` follow from the other fields. It is a
ring of slots with one-hot write and read pointers: each slot loads through its own clock gate, and the head is
read through an and-or multiplexer on the read pointer. Depth 8
holds the random stimulus with no drop, and with one entry to spare at the worst of the twenty further seed
sets, at half the storage of depth 16. It absorbs only four 8-byte packets per stream (a single word) on all
four streams at once, where depth 16 absorbs 16 (128 bytes, about 28 cycles). Longer bursts of short packets
on every stream drop headers, and each drop is counted. The testbench measures the drops of the same kind of
stimulus at the RTL (``+test=line_rate``), with its own seeds.

The stream front end at depth 8 was also run alone on the line-rate stimulus (16,384 cycles, seeds 1 to 8,
starting after the state clear). No header was dropped, the queue peaked at 3 to 5 entries per stream, and
``desk_pop`` was never held. A saturating run of 16-byte packets dropped about 167 headers per stream, again
without holding ``desk_pop``. If the lanes deliver blocks during reset and the clear, a nine-block backlog
reaches all four streams at once, and depth 8 then drops 2 to 9 headers per stream between cycles 96 and 147.
In the top this backlog does not arise, because the lanes relock after a core reset and wait for a SYNC block,
and the top-level ``+test=line_rate`` gives no drop at depth 8.

The extractor takes one step per header and one more per stream word. A stream of one-dword packets (eight
headers in every word) therefore needs nine steps a word against about seven cycles between words, so it falls
behind and the bonder holds ``desk_pop``. The lanes' FIFOs and deskew buffers absorb a burst of 24 such words
(the directed case ``long_payloads``). A longer run of packets under 8 bytes overflows the lane FIFOs: the lost
blocks leave the lane's descrambler out of step until its next SYNC, the stream carries blocks that fail their
HEC, and the bond may be lost. ``sts_overflow`` reports the loss. Packets of 8 bytes and more keep up.

Arbiter and tag match
---------------------

The arbiter grants one slot per cycle. A pending configuration state access wins, otherwise the queues are
served round robin from the one after the last served. A host that sends state accesses back to back takes
slots from the headers, so it will cause header drops at line rate.

Tag match compares the header's stream and key (HopID or route key) with every valid tag and takes the lowest
matching index. One cycle cannot hold the compare and a 128-way priority, so the tags are picked in groups of
16. The compare and the pick inside each group are registered in the match cycle, and the pick among the
groups (at most eight) runs in the read-address cycle, where it drives the register file address. An unmatched
header still takes its slot and gives a decision, so that its fragment is freed in order, but it reads and
writes no path state. It is counted.

State pipeline
--------------

Every header and every configuration state access takes one slot, and slots move through six stages at one
per cycle. For a slot granted in cycle *a*:

========  ====================  ====================================================================================
Cycle     Stage                 Work
========  ====================  ====================================================================================
*a*\ -1   Header queued         The entry is at the head of its queue.
*a*       Arbitrate             The arbiter grants the slot and pops the queue. The slot registers load.
*a*\ +1   Match                 The tags are compared and the lowest hit of each group of 16 is registered.
                                ``value + 1`` is prepared.
*a*\ +2   Read address          The lowest group hit gives path, class and flags. Both register files are
                                addressed by the path's word. The path is compared with the slots in the update
                                and write-back stages, and the forward selects, the class mask and the write
                                enables are registered.
*a*\ +3   Read data, update     Read data passes the three-input forward mux (register file data, the result in
                                the write-data register, the result written one cycle earlier) and the 12-bit
                                update into the write-data register. The decision leaves for reassembly.
*a*\ +4   Write-back            The write-data register is written into the register files whose enable is set.
                                The event request and any configuration read data leave.
========  ====================  ====================================================================================

The register files return the old word when one word is read and written at the same edge. The slot just ahead
is therefore still in the write-data register, and the slot two ahead has just been written. The forward mux
takes the latest of the three, so the next header on the same path always sees the update of the one before
it. Because the selects are compared a stage early, the update cycle holds only the mux, the 12-bit subtract or
increment with its compare and the select into the write-data register.

Every slot that names a path carries both of its words through the write-data registers, changed or not, so
either word can be forwarded from there. The write enables are fixed by the kind of slot. A data fragment
writes the credit word, and the sequence word as well when its sequence is checked. A grant writes only the
credit word, a configuration write only its own word, and a configuration read nothing. The forward selects
compare the full path (word and half), because above 64 paths two paths share a register file word.

The arbiter grants a configuration state access in the first cycle in which the configuration unit asks for a slot,
ahead of every queued header. A write replaces the word in the update stage, and a read returns the update stage's
result from the write-data register, so both are ordered with the headers around them. A sequence-state write drops
bits 31:29. The update rules are given in the interface document (*Path state and events*). Sequence tracking finds
lost packets from a counter carried in each header, as the DAQ receiver in *FPGA-based 10-Gbit Ethernet Data
Acquisition Interface for the Upgraded Electronics of the ATLAS Liquid Argon Calorimeters*, Section 4.4, finds lost
fragments from the ID in each fragment header.

After core reset both register files are cleared word by word in 64 cycles, while the arbiter grants nothing
and ``cfg_req_ready`` stays low.

Reassembly
----------

Each reassembly unit stores fragments in its SRAM of 256 entries, four dwords to an entry. A fragment takes
consecutive entries (modulo 256) from an allocation pointer that only moves forward, and fragments are written
in stream order. The state pipeline's decisions arrive in the same order, one per queued header. A decision to
keep a fragment hands it to the open-packet rule, and any other decision frees its entries at once.

An entry is held while its fragment is undecided, listed in the fragment queue (below) or not yet read out.
A kept fragment can stay held while any amount of other traffic passes, for example the first fragment of a
packet whose EOP is late, or a record behind a stalled ``cap_`` port. Held fragments therefore lie anywhere in
the ring, and the allocation pointer moves past them rather than stopping at the first one. Once it has passed
one, fragments kept later can lie between that one and older held fragments, so the order of the fragment queue
is not the order in the ring. For example, with records A and B waiting at a stall, the pointer passes A, record
C is placed between A and B, and after passing B the next held entry ahead is A, not C.

We therefore search for the held entry nearest ahead of an origin, one candidate per cycle in rounds of ten
cycles: the oldest undecided entry first, then the eight fragment queue slots, and the fragment in readout last.
A fragment only moves back along that order or is freed, and new fragments lie behind the oldest undecided entry
as seen from the origin, so no entry held at the end of a round is nearer than the round found. With nothing
undecided, the oldest undecided entry is the allocation pointer itself. ``ram_free`` (registered and already
reduced by every allocation) offers the gap, the free run in front of the pointer. The rounds start at the end
of the gap and move it on as entries are freed. Once two rounds in a row end at a listed fragment (or the one in
readout) and the gap is less than 128 entries, the pointer is near. The rounds then start at the end of that
fragment and find the free run behind it, and ``ram_free`` offers that run while it is the larger. The gap is
not searched again until the run behind is used. Listed fragments less than 17 entries apart (the largest
fragment) are passed as one, each joined in a round of its own. A fragment larger than the gap is placed behind
the held fragments, and the few entries left in front are used on the pointer's next round. For example, with
the open packet's first fragment in entry 10 and only unmatched traffic after it, the pointer comes round to
entry 10 after 255 entries, the next fragment that does not fit in front goes to entry 11, and the ring is used
as if entry 10 were not there.

A skip is remembered until the decisions reach it, so that each kept fragment is listed with its true start,
and only one skip can wait at a time. A fragment is refused only when the offered run cannot hold it. That
happens with enough free entries in total in these cases:

- the free space beyond the offered run lies in pieces of fewer than 17 entries left in front of held fragments,
- the pointer is close to a held fragment while the decision of the previous skip is still outstanding,
- the run behind the held fragment is not yet known, because each round takes twelve cycles and each joined
  fragment one more round, or
- entries were freed less than two rounds ago, or at the end of the gap while the pointer is near.

One tunneled packet can be open per stream. A kept SOP fragment opens one, a kept fragment on the open packet's
path joins it, and EOP completes it. The kept fragments are listed in a fragment queue of
``FRAGMENT_DEPTH`` (8) entries, which is rolled back on an abort and committed at EOP together with a record
descriptor in a record queue of ``RECORD_DEPTH`` (8) entries. Both queues are flops, each slot loads
through its own clock gate, and each queue is read through an and-or multiplexer on a one-hot copy of its read
index. The descriptor holds the 48-bit time once per record, with the path, the fragment
count and the body length.

The queues set two limits. A kept SOP aborts if 8 committed fragments are still waiting to be read, and a kept
fragment that would join the open packet aborts if 8 fragments are waiting in all. A tunneled packet of more
than 8 fragments is therefore never captured. An EOP aborts if 8 complete records are waiting, and a record
counts as waiting from its commit until the capture formatter takes its header. The record queue was first
built with 4 entries. At integration that depth aborted records with ``cap_tready`` high, in a burst of
short packets on several streams while the round-robin formatter served the other streams, so it was raised
to 8. Both cases count like a
fragment that was not stored. The aborts and how they are counted are in the interface document
(*Reassembly and capture*).

Committed fragments are read back one SRAM entry per free cycle. A record is read only once all its entries
have been written, so the formatter never waits on a record that is still arriving and no entry is read before
it is written. The SRAM has a single port and writes take priority, so the readout waits whenever the
extractor writes. Three entry registers and the word held on the SRAM output act as a four-entry read-ahead,
which the readout fills while the formatter serves the other streams. The formatter sees the two oldest entries
and takes one or both in a cycle, the others move down as many places, and the word on the SRAM output fills the
first free register. With the read-ahead full, a record of four entries therefore goes in two takes, and each
further entry needs a take of its own, so the six entries of a 96-byte packet go in four takes while the
extractor does not write.
The simulation model of the SRAM holds its output during writes and idle cycles, which the Liberty view does
not specify.

Output stalls never stop the state pipeline. With ``cap_tready`` low the records wait and hold their entries,
which the allocation pointer passes like any other held fragment. Once the record queue is full every packet
that completes is aborted, long before the SRAM is full.

Capture and trigger formatters
------------------------------

The capture formatter takes whole records from the four streams round robin. It builds the three record header
dwords from the head descriptor and appends them, with up to two SRAM entries, to a 16-dword accumulator, so it
takes at most 11 dwords per cycle. A beat leaves whenever eight dwords are ready. When nothing was added for 8
cycles a partial beat is flushed with ``cap_tlast``, and the flush beat reaches the pins 9 cycles after the last
take. This can also happen inside a record whose entries stall, which then continues in the next beat. The
dwords of a flush beat outside ``cap_tkeep`` carry stale data. The ``cap_`` outputs come from a register slice
with a skid register, so ``cap_tready`` reaches only the registers at the pins.

Capture holds line rate on all four streams (single-fragment packets, ``cap_tready`` high) for the packet sizes
below. Below 20 bytes stores are lost, because the state pipeline decides one header per cycle while the four
streams offer more, so the SRAM fills before the decisions free it. From 20 bytes up, a size holds line rate when
the takes that its record needs from the four-entry read-ahead (*Reassembly*), with the cycles in which the
extractors hold the SRAMs, fit into its packet time on all four streams. That depends on both the entry count and
the packet rate, so the sizes that hold are not one range. The table comes from the top bench's capture case
(``+test=capture_rate``, which runs 96 bytes in six phases) run at each size from 20 to 172 bytes in steps of 4,
over 11 phases of the streams' clocks. At 112 and 128 bytes no packet was lost in those phases, but the streams
lose packets with all eight lanes in one phase, and in some other phases of the lanes' own clocks, so both sizes
are listed as not met. Sizes above 172 bytes were not run.

===================  ===============  ============
Packet size (bytes)  Record (dwords)  Line rate
===================  ===============  ============
8 to 16              5 to 7           not met
20 to 80             8 to 23          met
84 to 88             24 to 25         not met
92 to 96             26 to 27         met
100 to 172           28 to 46         not met
===================  ===============  ============

With 28-byte packets at line rate and ``cap_tready`` low for *N* cycles in every 1,000, the unit bench found
that aborts begin between *N* = 10 and 15 with a record queue of 4. With 8 records it estimated about *N* = 37
before the queue was raised in the top. That figure has not been measured again in the top bench.

The trigger formatter queues up to 16 event records in front of its output registers. An event that finds the
queue full is dropped and counted, and the state pipeline never waits for it. The ``trig_`` outputs come from a
register slice with a skid register, like ``cap_``. ``trig_ready`` reaches only the pin registers, through the
enable of their clock gate, and the skid flag. The queue pops whenever the skid register is empty, and a record
popped while the pins are held waits in the skid register. One record per cycle still leaves while
``trig_ready`` is high, and a stalled port holds up to 18 records, 16 in the queue, one in the skid register
and one at the pins.

Configuration
-------------

The ``cfg_`` inputs are registered next to their pins, and each accepted request is written into a two-entry
request buffer. One sequencer serves the buffer in order, in four steps for a register access: wait, decode,
execute and respond. A request stays at the head of the buffer until its response is loaded into the response
register at the pins, and a response is loaded only while that register is empty. Register accesses are served
in the configuration unit. A path-state access asks the arbiter for a slot after its execute step and waits for
the state pipeline's result. A tag write reaches the tag registers next to the tag match at the end of its
execute step, before its response is loaded. A write of the lane settings pulses ``ctl_restart`` to all lanes.

``cfg_req_ready`` is a register, and the unit sees ``cfg_req_valid`` one cycle late, so ready is raised only
while the buffer has room for a request that may still be in flight and one more. From idle the port takes two
requests in consecutive cycles. It then takes one more each time a request leaves the buffer. With
``cfg_rsp_ready`` low at most three requests are outstanding: one whose response waits at the pins and two in
the buffer. Responses leave in request order, because one buffer is read in order by one sequencer that loads
one response register. The sequencer also keeps at most one path-state access in the state pipeline at a time.

A simulation of the top with requests sent as fast as ``cfg_req_ready`` allows (driven at the falling edge) and
``cfg_rsp_ready`` high gave the timing below, counted in edges from the transfer of the request to the transfer
of its response. Back to back, each request waits behind the one before it, so its latency grows to 8 and 18
cycles.

=========================================  =====================  ===========================
Request                                    Latency, port idle     Back to back, one every
=========================================  =====================  ===========================
register read                              6 cycles               4 cycles
path-state read                            11 cycles              9 cycles
=========================================  =====================  ===========================

In the same simulation ``cfg_req_ready`` rose 70 cycles after ``core_rst_n`` rose and fell 6 cycles after it
fell.

Registers and memories
======================

The programmable registers and counters are listed with their fields in the interface document (*Register
map*). Most flops of both levels sit in a few storage groups, which also set the area estimate below.

=========================================  ===========  ========================================
Group                                      Flops        Notes
=========================================  ===========  ========================================
Lane FIFO storage, 8 x 130                 1,040        ``lane_rclk``, clock gate per entry
Lane deskew buffer, 8 x 178                1,424        ``core_clk``, clock gate per entry
Lane run counters, 132 x 4                 528          ``lane_rclk``
Other lane registers                       about 1,000  window, pointers, pipeline, lane bus
Header queues, 4 x 8 x 86                  2,752        top, ``HDR_QUEUE_DEPTH`` 8
Extractor word registers, 4 x 304          1,216        top, the next word is read on the lane bus
Event queue, 16 x 110                      1,760        top, the always-zero bits are not stored
Tag registers, 48 x 19                     912          top, scales with ``TRACKED_PATHS``
Reassembly units, 4 x 1,433                5,732        top, record queue of 8
Capture formatter                          1,071        top, accumulator and output slice
=========================================  ===========  ========================================

The first synthesis of the top gave about 72,000 cells against the estimate of 18,000, because the units behind the
lanes held far more storage than the estimate counted. In their first version each reassembly unit held 16 fragment
and 8 record descriptors and an output buffer of eight 4-dword slots, the capture formatter held six beats, the
stream front end had 16-entry header queues and a four-word input buffer, and all of it loaded through
multiplexers. These units were reworked. Wide registers now load through clock gates, the record header is built
in the formatter, the time is stored once per record, and the extractor parses each header from its own word.
Unit syntheses (ASAP7 map, no buffering) give the figures below.

=======================  =======================  ==========================================
Unit                     First version (cells)    After rework
=======================  =======================  ==========================================
Stream front, each of 4  19,273 (4,345 flops)     5,940 cells, 2,027 flops (bonder 361,
                                                  extractor 3,755, header queue 1,512 cells)
Reassembly, each of 4    14,141                   2,622 cells, 932 flops, record queue of 4
Capture formatter        16,248                   5,813 cells, 1,071 flops
=======================  =======================  ==========================================

The unit figures do not add up to the flow's count, which maps and buffers the whole top at once. The record
queue of 8, the skid register on ``trig_ready`` and the bonder's SYNC hold came after these unit syntheses and
add flops. With every change in, the flow's synthesis gave 75,127 cells at 48 tracked paths. Every legal
setting of ``TRACKED_PATHS`` leaves the top far above the estimate, so the default is 48, the setting nearest it,
which saves about 1,200 cells of tags and match logic against 64 paths.

An area pass then removed registers that copied other registers and the load multiplexers of wide storage
(``runs/tracker_area.rst``). The bonder no longer copies the lane bus's data and time, the extractor holds one word
and reads the next one on the lane bus, its beat goes to the SRAM from the window register, its queue entry goes
into the queue's free slot in the cycle of its step, the header queues are rings of clock-gated slots instead
of shifting slots, and the reassembly queues are read on one-hot copies of their read indices. On commit 76d31f4
the flow's synthesis gives 54,282 cells with 15,691 flops, 49,568 cells without buffers and ties, within the 54,000
that the synthesized netlist may hold against the ceiling of 36,000. It was 75,050 cells with 18,907 flops on
commit 8d48c53. The header queues, the record descriptors and the event queue
still hold one flop per bit of what the function needs.

==========  ============================  =====  ===========  ===============================================
Use         Cell (wrapper)                Count  Size (um)    Access
==========  ============================  =====  ===========  ===============================================
Path state  ``fakeregfile_64x64``         2      8.36 x 28.0  1R1W with ``rclk`` and ``wclk``, read data
            (``rf_64x64``)                                    registered at ``rclk``, write mask. A read and a
                                                              write of one word at one edge return the old
                                                              word.
Reassembly  ``fakeram_256x128``           4      16.72 x 84   1RW, read data registered, a write replaces the
            (``sram_256x128``)                                whole word, writes take priority over reads.
==========  ============================  =====  ===========  ===============================================

The credit state and the sequence state each have a register file. Path state uses one 64-bit word per path up
to 64 paths (bits 31:0, bits 63:32 written 0). Above 64 paths, path *p* uses word *p* mod 64 and the half
*p*/64, written through the write mask. The kit's Verilog for these cells does not match their LEF, so the
project simulates them with its own models written from the LEF and Liberty. Their Liberty views are typical
only, so each carries a 10% derate and every figure that rests on them is an estimate.

Clocking
========

=================  ===============================  ===========  =====================================================
Clock              Root                             Period       Tree
=================  ===============================  ===========  =====================================================
``core_clk``       north centre pin, then the       941.18 ps    trunk down the centre and along the band, a tap at
                   top's ``clock_mux``                           each lane's ``core_clk`` pin and at each leaf cluster
                                                                 of the band, at most 600 ps insertion and 100 ps skew
``lane_rclk_k``    south pin of lane *k*, then the  3.3 ns       shallow tree over the south part of the lane, near
                   lane's ``clock_mux``             (6.6 ns at   200 ps, at most 350 ps insertion and 80 ps skew
                                                    half rate)
``scan_clk``       north pin, then each level's     10 ns        shift only
                   clock muxes
=================  ===============================  ===========  =====================================================

The lane muxes its own two roots (``lane_rclk`` and ``core_clk``) with ``scan_clk``. Its ``core_clk`` pin is
driven by the top's muxed clock, so each level's shift mode has one clock. Half-rate lanes are timed under
``func`` at the full-rate period.

The trees are built by OpenROAD's tree builder from each root mux, with ``BUFx12`` LVT buffers on M4 and above and
clock wires estimated at M5's resistance (``flow/scripts/pre_cts.tcl``). In the lane it gives ``core_clk`` 181 to
241 ps and ``lane_rclk`` 203 to 269 ps at SS (run L3). The lane's timing views carry that insertion as clock tree
paths, and the top's tree builder drives each lane's ``core_clk`` pin that much ahead of the top's own flops. The
plan's hand-built trunk, with the bonders' capture registers and the extractors' word registers on the same tap
as their lane's pin, is not built: the builder's tree stands in its place, and flat timing across the hierarchy
judges the lane buses.

Uncertainty is 30 ps setup and 8 ps hold on ``core_clk``, and 100 ps and 8 ps on ``lane_rclk``. Derates are 5%
early and late on cells and nets, and 10% on the SRAMs.

Scheduled offsets
-----------------

Every SRAM clock pin is taken off the tree before clock tree synthesis and hung back through a buffer of its
own at a tap chosen from arrivals measured with that buffer in place. A register file's two clock pins would
otherwise add about 50 fF to a tap and move it. ``flow/scripts/macro_clock_detach.tcl`` and
``macro_clock_attach.tcl`` do this at the top: the tap is the output of a tree buffer with no clock gate ahead of
it, the own ``BUFx12`` stands beside the tap's driver and drives the wire to the memory, and the choice is made
again with the measured delay until the pin's SS arrival is within 5 ps of the mean flip-flop arrival less 80 ps,
at most four times. ``macro_clocks.txt`` in the top's reports gives the tap and the offset reached for each
memory.

===========================================  ==================  ============================================
Clock pins                                   Offset at SS        Reason
===========================================  ==================  ============================================
``clk`` of the four reassembly SRAMs         80 ps early         covers the 50 ps SRAM input hold and gives
                                                                 the read data time to reach the readout
``rclk`` and ``wclk`` of both register       80 ps early         read data comes about 240 ps after ``rclk``
files                                                            (218 ps and the derate) and must pass the
                                                                 forward mux and the adder in one cycle
state pipeline write-data registers          up to 60 ps late,   lends the update cycle time from the
                                             only if placed      write-back cycle
                                             timing needs it
===========================================  ==================  ============================================

No offset exceeds 120 ps, and each must be met within 15 ps of intent at SS. The offsets shrink at FF while the
SRAM hold stays 50 ps, so hold at the SRAM inputs is budgeted at FF on its own.

Crossings
---------

Only these signals cross between clocks. Each has a ``set_max_delay -ignore_clock_latency`` of 940 ps and a
``set_false_path -hold``. No clock groups are declared between ``lane_rclk`` and ``core_clk``, because they
would remove these bounds.

================================================  ============================  ====================================
Signal                                            From, to                      Receiver
================================================  ============================  ====================================
FIFO write pointer, 4 bits Gray                   ``lane_rclk``, ``core_clk``   ``sync``
FIFO read pointer, 4 bits Gray                    ``core_clk``, ``lane_rclk``   ``sync``
FIFO storage, 8 x 130                             ``lane_rclk``, ``core_clk``   read register through the read mux
clock-present toggle, lock level, overflow flag   ``lane_rclk``, ``core_clk``   ``sync``
``restart_req``                                   ``core_clk``, ``lane_rclk``   ``sync``
``restart_ack``                                   ``lane_rclk``, ``core_clk``   ``sync``
lock settings, 8 bits                             ``core_clk``, ``lane_rclk``   copies loaded during a restart only
``lane_rst_n``                                    asynchronous                  ``sync`` in each of the lane's clocks
``core_rst_n`` (top pin)                          asynchronous                  ``sync`` in the top
================================================  ============================  ====================================

The bound keeps each Gray pointer's bits within one destination period, so a sample sees at most one step. The
storage path is shorter than the synchronized pointer that announces the entry, which needs two more
destination edges. The settings can change during a handshake, but the write that changes them is a restart
cause, so the handshake runs one more full round and copies them again once they are steady.

Resets
======

Every reset inside the design is synchronous and acts while its clock runs, because ASAP7 scan flops have no
asynchronous clear. Reset synchronizers are plain two-flop synchronizers of the reset level. A stopped lane
clock is handled by the clock-present detector and the restart handshake.

======================  ================================================================================================
Reset                   What it does alone
======================  ================================================================================================
Core reset              Every core register of both levels is reset in the same cycle, about five cycles after
                        ``core_rst_n`` falls at the pin. Tags, control and counters clear, lane settings return to
                        ``0x48``, the queues and reassembly empty. Every lane sets a restart pending, runs two rounds
                        of the handshake and holds ``blk_locked`` low until it has relocked and seen a SYNC block.
                        Both register files are cleared, and ``cfg_req_ready`` rises when that clear ends. The lane
                        clock sides keep running until the handshake clears them.
Lane reset, lane *k*    The ``lane_rclk`` side of lane *k* clears lock, run counters, bad count, alignment phase and
                        the clock-present toggle on its synchronized reset. The core side sees the reset through its
                        own ``sync``, sets a restart pending, flushes the deskew buffer and holds ``blk_locked`` low.
                        The handshake clears the write pointer and the overflow flag and ends after the reset is
                        released. Bonder *k*/2 loses its bond (counted once if it was bonded), which aborts the open
                        packet of that stream. The other lanes, streams and the configuration port are not touched.
Lane reset, clock       The lane side cannot act, but the core side sees the reset through its ``core_clk``
stopped                 synchronizer and the restart stays pending. When the clock returns the handshake clears the
                        lane side, so the lane restarts unlocked.
``lane_rclk`` stopped   After 32 core cycles without a toggle the core side sets a restart pending, drops
                        ``sts_clock_present`` and ``blk_locked`` and flushes the deskew buffer. When the clock
                        returns the handshake runs and the lane relocks.
======================  ================================================================================================

No valid/ready port accepts or offers a transfer while the logic behind it is in reset. What an access in the
first cycle after each reset sees is given in the interface document (*Resets seen at the ports*).

Scan
====

Every functional flop becomes an ``SDFHx`` scan flop after the floorplan (``flow/scripts/scan_swap.tcl``); the
synchronizer flops stay plain and are listed in the flow's ``scan_excluded.txt``. After global placement
``flow/scripts/scan_stitch.tcl`` stitches the chains by placement: each chain holds the flops of one functional
clock domain, at most 500 of them. A domain's flops are cut into vertical strips of equal count, one strip a chain,
from west to east in the order of the chain's port bits, and each chain runs away from the edge with the scan pins
along its strip's west half and back along its east half. ``SDFHx`` has only ``QN``, so each hop inverts; a buffer
of its own drives each ``scan_out`` bit.

=====  =============  =========================================  ======  ==================
Level  Domain         Ports                                      Chains  Pins
=====  =============  =========================================  ======  ==================
Lane   ``lane_rclk``  ``scan_in[5:0]``, ``scan_out[5:0]``        6       south edge
Lane   ``core_clk``   ``scan_in[11:6]``, ``scan_out[11:6]``      6       south edge
Top    ``core_clk``   ``scan_in[135:96]``, ``scan_out[135:96]``  40      north edge, centre
=====  =============  =========================================  ======  ==================

The top's ``scan_in[95:0]`` and ``scan_out[95:0]`` pass straight to the lanes' chains, twelve bits a lane, on
pins right under each lane. The top's 40 chains hold its 15,689 scan flops (TRACKED_PATHS = 48), 392 or 393 a
chain (run T4). The ports were widened to 40 chains when the top held 18,905 flops, 591 a chain at 32; after the
area pass 32 chains would hold 491 each, nine short of the limit. After the clock tree each chain is put in order
of falling clock arrival (``flow/scripts/scan_reorder.tcl``), so that a hop launches from a flop clocked no earlier
than the next one, less at most 8 ps, and the shift paths need few hold buffers. The flow times the functional mode with ``scan_en`` free
(``constraints/flow_scan_enable.sdc``), so that it repairs hold on the chain hops too; in shift, ``scan_clk``
reaches the flops through the same root muxes and trees. The floorplan and scan check traces every chain from its
``scan_in`` bit to the ``scan_out`` bit of the same index and holds it to one domain and 500 flops, and a shift
simulation of each level's final netlist passes a pattern through every chain.

Floorplan
=========

Lane outline
------------

The outline is the lane's scan-inserted cell area at 58% utilization, with width to height 1:2.5, on the
0.054 um by 0.27 um site grid. The figures below are those of the flow's outline script on the first synthesis of
the lane RTL, which had 3,995 flops among 19,365 cells. The scan swap replaces every flop but the 30 synchronizer flops by ``SDFHx1``,
which is 0.0729 um2 larger than ``DFFHQNx1``. The core sits ten sites and two rows (0.54 um) inside the outline
on every side, and the flow's outline script solves for the outline with that margin.

=====================================================================  ====================
Lane outline (first synthesis)                                         Value
=====================================================================  ====================
Synthesized cell area, 19,365 cells                                    2,578.0 um2
Scan swap, 3,965 flops x 0.0729 um2                                    289.0 um2
Scan-inserted cell area (0.148 um2 per cell)                           2,867.0 um2
Core area needed at 58%                                                4,943.2 um2
Outline, 837 sites by 419 rows (1:2.503)                               45.198 x 113.130 um
Core, 44.118 x 112.050 um                                              4,943.4 um2
Core utilization                                                       58.0%
=====================================================================  ====================

The average of 0.148 um2 per cell is well above what small gates suggest, because about half of the area is scan
flops (0.3645 um2 each) and the other cells average 0.092 um2 (synthesis picks many ``NAND2x1``, ``OA211x2`` and
``XNOR2x2`` cells, 0.087 to 0.160 um2). The outline follows the netlist. If the lane grows to its planned 22,000
cells at the same average, it becomes about 48.3 x 120.7 um. Tap and end-cap cells (every 25 um in each row) add
about 49 um2 that is not part of the scan-inserted cell area, so placed utilization counted with them is near
58.8%.

The lane domain takes the south third, the FIFO the middle third and the core domain with the deskew buffer
the north third. The PHY pins (``phy_data``, ``lane_rclk``, ``lane_rst_n``, ``scan_in``, ``scan_out``, 92 in
all) are on the south edge. The core-side pins (the lane bus, ``desk_pop``, ``ctl_*`` and ``sts_*``, 200) are on
the north edge, with ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode`` and ``scan_en`` at its centre.
The north edge has 939 M5 tracks, so its 205 pins fit at one pin every fourth track.

Top die
-------

The eight lanes stand in one row along the south edge, 5.4 um above the die edge, with 10.044 um channels (186
sites) between them and at both ends. The band above the row is set by the 84 um reassembly SRAMs, with 8.1 um
of rows below and above them.

==========================================================  ================================
Die (follows the lane outline)                              Value
==========================================================  ================================
Row width, 8 x 45.198 + 9 x 10.044                          451.980 um
Lane row, y from 5.4 to 118.53                              113.13 um
Band, 312 rows of SRAM (84.24 um) and 2 x 8.1 um            100.44 um
Die                                                         451.980 x 218.970 um (0.0990 mm2)
Lane *k* origin                                             x = 10.044 + 55.242 *k*, y = 5.4
==========================================================  ================================

The band holds about 36,500 um2 of rows after the macros and the keep-out, against about 2,700 um2 of top cells
at 18,000 cells and the lane's average cell area (twice that at the 36,000-cell ceiling). The placed top of
commit 7ba8513 holds about 12,800 um2 of standard cells. The band's height is set by the SRAMs, not by the logic.

The process monitor keep-out is 20 x 20 um with its centre at 42% of the die width (x = 189.83 um) and at
mid-height of the band (y = 168.75 um). It spans x 179.83 to 199.83 and y 158.75 to 178.75, above lane 3. It has
a 3 um halo as a placement blockage and a routing blockage on M1 to M4, so signals may cross it on M5 to M7.

Macro placement
---------------

The macros' pins are all on their left edge on M4, and M1 to M4 are blocked over them. Each SRAM gets a 2 um
placement halo.

=============================  ===================  ===========  ==============================================
Macro                          Origin (x, y) um     Orientation  Placement (as placed by the flow)
=============================  ===================  ===========  ==============================================
Reassembly SRAM 0              15.444, 126.63       MY           above lane 0, pins east toward the die centre
Reassembly SRAM 1              125.928, 126.63      MY           above lane 2, pins east, west of the keep-out
Reassembly SRAM 2              309.312, 126.63      R0           above lane 5, pins west toward the die centre
Reassembly SRAM 3              419.796, 126.63      R0           above lane 7, pins west
Credit state register file     204.876, 140.67      MY           east of the keep-out, pins east
Sequence state register file   204.876, 169.29      R180         stacked on the first and mirrored, pins east
=============================  ===================  ===========  ==============================================

Each reassembly SRAM stands over the outer lane of its pair, and its bonder and extractor sit on its pin side
above the pair's centre. The register files stand just east of the keep-out's halo, with their pins facing the
state pipeline at the die centre, because the keep-out sits where the loop would otherwise go. The tag match
and the arbiter sit around the pipeline, the capture formatter at the north centre under the ``cap_`` pins,
the trigger output registers at the east edge and the configuration registers at the west edge. The header and
event queues sit between their producers and the pipeline.

Pins and power
--------------

The top's pins are placed by edge. ``cap_``, ``core_clk``, ``scan_clk``, ``scan_mode``, ``scan_en`` and the top's
own scan pins are on the north edge (clock and test controls at the centre). ``trig_`` is on the east edge,
``cfg_`` and ``core_rst_n`` are on the west edge, and each lane's ``phy_data_k``, ``lane_rclk_k``,
``lane_rst_n_k`` and scan bits are on the south edge right under that lane.

Both levels have rails on M1 and M2 and straps on M5 and M6. The lane's M6 straps are its supply pins. The top
adds M7 straps where it must reach the lanes' M6 and the SRAMs, and a mesh on M8 and M9 over the whole die.
Supply enters through bumps taken as 50 um apart for each rail, and the drop analysis uses the points on the M9
straps under them as sources. The 3% static drop limit is split as 1% inside a lane and 2% at the top, because
the drops of the two levels add. The analysis counts 5 mW for each 256x128 SRAM and 2 mW for each 64x64.

Budgets
=======

Lane port budgets
-----------------

Port budgets count from the mean clock arrival at the lane's registers. We derived the lane's ``core_clk``
budgets from the registers at the top's end of each port and the 10 um channel between them. The path pieces
below come from OpenSTA on the kit's RVT Liberty with 5% derates, for a scan flop driving a ``BUFx4`` into 40 um
of wire (6.9 fF) and a ``BUFx4`` in front of the capturing scan flop. No layout was involved.

=======================================  ======  ======
Path piece (ps)                          SS      FF
=======================================  ======  ======
Clock to output of ``SDFHx1``            70      29
``BUFx4`` into 40 um of channel          52      23
``BUFx4`` with a light load              42      19
Setup, hold of ``SDFHx1``                40      -1
=======================================  ======  ======

The budget at SS is 941 ps less 30 ps of uncertainty, 911 ps. A lane port register sits within 30 ps of the
lane's mean arrival. The registers at the top's end hang on the same trunk tap as the lane's pin, and we allow
them 50 ps from the lane's mean.

* Outputs. The lane needs 30 + 70 + 52 = 152 ps to reach its pin and the top needs 42 + 40 + 50 = 132 ps to
  capture. We share the 627 ps left about evenly, so the output delay is 450 ps and the lane keeps 461 ps.
* Inputs. The top needs 50 + 70 + 52 = 172 ps, and up to 150 ps more where logic lies in front of the pin
  (``desk_pop``). The lane needs 42 + 40 + 30 = 112 ps into its pin register. An input delay of 550 ps leaves
  the top 228 ps spare and the lane 249 ps.
* Hold. At FF the top's register changes its output no earlier than 29 + 23 - 50 = 2 ps after the lane's mean,
  so the minimum input delay is 0. The minimum output delay is 0 as well. Any hold left at the top's capture
  registers is fixed by delay cells in the top, counted in its 10% hold-buffer area.

This holds only if every register at the top's end of a lane port is placed in the band directly above that
lane. That is natural for the bonder and for the extractor's word register, which loads ``blk_data`` and
``blk_time`` with no logic in front. The extractor also reads the next word on the bus through its four-dword
window multiplexer into its beat register and its queue entry, a path of the same kind as the one from its word
register, within the 318 ps that the output delay leaves the top beyond a plain capture. It
also applies to the register that captures ``sts_*``, to the configuration unit's own registers that drive
``ctl_lock_count``, ``ctl_bad_limit`` and ``ctl_restart`` of all eight lanes, and to the reset fan-out register
that drives ``core_rst_n``. A route from the configuration unit at the west edge to lane 7 would take about 585
ps at SS by itself, with a ``BUFx4`` every 40 um.

=================================================  ====  =============  ===========  =========  =======
Lane port                                          Dir   Clock          Max (ps)     Min (ps)   Mode
=================================================  ====  =============  ===========  =========  =======
``phy_data``                                       in    ``lane_rclk``  1,500        150        func
                                                         at the pin
``lane_rst_n``                                     in    asynchronous   940 to the   no hold    func
                                                                        ``sync``
``core_rst_n``, ``desk_pop``, ``ctl_lock_count``,  in    ``core_clk``   550          0          func
``ctl_bad_limit``, ``ctl_restart``
``blk_*``, ``sts_*``                               out   ``core_clk``   450          0          func
``scan_in``, ``scan_en``                           in    ``scan_clk``   3,200        0          shift
``scan_out``                                       out   ``scan_clk``   3,200        0          shift
every other data port                              both  ``scan_clk``   3,200        0          shift
=================================================  ====  =============  ===========  =========  =======

``scan_mode`` is held by case analysis, 0 in ``func`` and 1 in ``shift``, and ``scan_en`` is held at 0 in
``func``. The ``phy_data`` budget is fixed by the PHY. Its input delay is fixed while the ``lane_rclk`` tree
scales with the corner, so hold at the PHY registers binds at SS, and delay cells at the inputs close it. Setup
and hold are repaired at SS and FF together. In ``shift`` we assume that the tester changes and samples the
top's scan pins within 3,000 ps of ``scan_clk``. The lane adds 200 ps for the top's route from the die pin to
the lane pin.

Top budgets
-----------

The top's port budgets are those of the requirements: 470 ps in and out on ``cap_``, 330 ps on ``trig_`` and
420 ps on ``cfg_``, with a minimum of 0, and ``phy_data_k`` at 150 to 1,500 ps against the pin. The top's scan
pins take 3,000 ps in ``shift``. Hold buffers must stay under 8% of cell area in each lane and under 10% at the
top. SLVT is at most 35% of cells at each level.

Protocol model results
======================

Two Murphi models check the path-state rules and the state pipeline. ``make model`` compiles them with Rumur
and runs them with four threads. A run fails when the model reports an error or exceeds its time limit of 300 s.

======================  ==========================================  ==================================  ===========  ========
Model                   Checks                                      Size (design value)                 States       Run time
======================  ==========================================  ==================================  ===========  ========
``formal/messages.m``   The update rules of one path, as written    Credit fields and PCIe and          1,098,240    97 s
                        for the state pipeline, against a           DisplayPort sequence numbers 3
                        specification that keeps credits as a       bits (12), USB sequence numbers 2
                        signed balance and sequence steps as        bits (3), counters 2 bits (8), one
                        signed distances. Events, counters, path    path, 2 keys, 4 classes
                        state reads and writes, tag writes.
``formal/pipeline.m``   The state pipeline cycle by cycle against   3 paths in 2 words (64), path 2 in  3,256,694    101 s
                        the same requests applied one at a time in  the upper half of word 0 like a
                        arbitration order. Forwarding, write        path above 64, 2 streams (4),
                        order, decision order, the state clear,     queues of depth 2 (8), a 2-word
                        ``cfg_req_ready``, and that every request   clear in 8 cycles (64 in 64), 4
                        finishes.                                   requests
======================  ==========================================  ==================================  ===========  ========

The run times were measured on the development machine with other jobs running. Both models leave things out.

* ``messages.m`` leaves out the reassembly and capture decisions, the trigger-record fields other than the
  flags, a second path, and configuration writes of every possible value.
* ``pipeline.m`` leaves out sequences of five or more requests, because the state count grows about 17 times per
  request (0.19 million at three, 3.3 million at four). It also leaves out the extractor and the bonder (headers
  simply appear at the tail of a queue), register accesses other than three tag writes, a second core reset and
  starvation under endless traffic. Its tags start out written.

Each counterexample became a directed case in ``tests/cases/`` (a description in ``model_*.txt`` and its
stimulus in ``model_*.svh``), run by ``+test=directed``. The last two were found with a fault planted in a copy
of the model (``make -C formal fault``), to show that the model catches a broken forward path.

=================================  ======  ==============================================  ========================================
Case                               States  Counterexample                                  Decision
=================================  ======  ==============================================  ========================================
``model_grant_without_limit``      2       A credit grant with a Length below 4 had no     Such a grant changes no state and raises
                                           rule.                                           only TRACE.
``model_sequence_reserved_bits``   3       A sequence-state write with bits 31:29 set      Bits 31:29 are dropped on write and read
                                           stored them.                                    as 0.
``model_sequence_window``          4       A PCIe path retagged as USB (2-bit numbers in   Tag writes never change path state, and
                                           the model) reads an SOP sent 4 behind as in     the stored expected value is compared
                                           order.                                          under the new class's mask. The sequence
                                                                                           window below is stated.
``model_credit_ahead_window``      5       After grants of +2 and +3 (3-bit fields) the    The credit window below is stated.
                                           limit is half the range ahead, and the next
                                           fragment is flagged OVERRUN although credit is
                                           left.
``model_credit_behind_window``     5       A credit-state write leaves consumed half the   The credit window below is stated.
                                           range past the limit. After one more fragment
                                           the next is no longer flagged.
``model_forward_written``          16      Planted fault, no forward from the word         None, the forward path is required.
                                           written one cycle earlier. Two non-SOP
                                           fragments on path 0 two cycles apart after the
                                           clear, and the second reads the old word.
``model_forward_half_word``        15      Planted fault, forward selects compared on the  None, the selects compare the full path.
                                           word address only. Path 0 and then path 2
                                           (path 64 in the design) back to back.
=================================  ======  ==============================================  ========================================

The credit and sequence rules work modulo the field width, so they agree with signed arithmetic only inside
a window. The credit rule is exact while C.limit minus C.consumed, read as a signed 12-bit number, stays in the
range from -2048 to 2047. That is, the limit must never be 2048 or more credits ahead of consumed, and consumed
must never be more than 2048 past the limit. A grant that moves the limit forward by 2048 or more reads as
BACKWARD. The sequence rule is exact while the step from S.expected to each received sequence number, read as a
signed number of the class width, stays in the range from -half to half - 1 (from -2048 to 2047 for PCIe and
DisplayPort, from -4 to 3 for USB). Outside these windows the counters and events differ from those of a
signed count. The reference model applies the same modular rules, so the testbench checks the RTL against them
inside and outside the windows.

Building the models also settled the following rules.

* A credit grant without a limit changes no state, and its trigger record shows C.limit unchanged.
* BACKWARD is checked whatever the credit-check bit says. Credits are consumed with the credit check off as well.
  Events are raised even when their counter has saturated.
* A header arriving at a full queue is dropped even if the head leaves in that cycle.
* An unmatched header takes a slot and gives a decision, but reads and writes no path state.
* A path-state write writes only its own word, and a read writes nothing.
* The model takes one configuration request at a time, with ``cfg_req_ready`` low from the acceptance of a
  request until its response has been taken. The RTL buffers up to two requests ahead of its sequencer
  (*Configuration*) but serves them one at a time, so the state pipeline still sees at most one path-state
  access at a time, as in the model. The model does not cover the RTL's request buffer or its
  ``cfg_req_ready`` timing. The testbench checks that responses come back in request order.
* A tag write takes effect before its response is sent.

Verification
============

The self-checking testbench ``tb/tracker_tb.sv`` is written from this specification and the interface
document, against a reference model in ``model/``. Its runs are selected by plusargs.

==========================  ==========================================================================================
Run                         Stimulus and checks
==========================  ==========================================================================================
``+test=workload``          16-byte packets at line rate on four streams, ``FIGURE packets_per_kcycle`` over 8,192
                            cycles (must be 1000), no FIFO overflow, no HEC errors, drops equal offered less
                            finished. Also the power workload.
``+test=line_rate``         8 to 32-byte packets for 16,384 cycles from fixed seeds, ``FIGURE line_rate_drops``
                            (must be 0), events and records against the model
``+test=gen2x2``            half-rate lanes, USB 3.2 header packets with CRC-16, 30% of them straddling two stream
                            words, and CRC errors that flip each CRC bit in turn
``+test=core_reset``        core reset of 150 ns in mid-traffic, then path 40 written and read back in the first
                            cycle that ``cfg_req_ready`` allows; the relocked lanes show no overflow
``+test=lane_reset``        lane 2 reset in mid-traffic, also with its clock stopped, and an access right after each
``+test=stopped_clocks``    lanes 4 to 7 never clocked, lane 1 stopped across a core reset, no unknown control output
``+test=relock``            lane 0 slipped in mid-packet, recovery at the next SYNC, the open packet aborted; then a
                            160-word burst that overflows lanes 2 and 3, seen in the status and cleared by a lane
                            reset
``+test=skew``              0 to 7 blocks of skew per pair, streams checked byte for byte through capture
``+test=config_traffic``    tag and path-state writes and reads on busy paths
``+test=backpressure``      long stalls of ``cap_tready`` and ``trig_ready``, AXI4-Stream rules, drops and aborts
``+test=capture_rate``      28-byte single-fragment packets at line rate, no reassembly aborts, beats per cycle
``+test=directed``          protocol model counterexamples and the cases that the other runs do not reach: bond
                            losses that cut a stored fragment, payloads long enough to be skipped over several
                            stream words, bursts of one-dword packets, and two lane-settings writes close together
==========================  ==========================================================================================

The lane has its own bench, ``tb/lane_tb.sv``, which drives one lane from a line-level transmitter model and
checks every block on the lane bus, its order, ``blk_time`` and the status outputs. Its runs are also selected
by ``+test=``.

==========================  ==========================================================================================
Run                         Stimulus and checks
==========================  ==========================================================================================
``+test=sweep``             every alignment with the default settings, each followed by a relock after a bit slip
                            and by restarts
``+test=settings``          other lock counts and bad limits, each taken into use by ``ctl_restart``, and two
                            restart requests 1 to 40 cycles apart, where the second one's settings must be used
``+test=clock``             ``lane_rclk`` gaps of 30 to 34 core cycles, on both sides of the 32-cycle timeout
``+test=fifo``              pops at the fastest rate, with pauses and with pops in consecutive cycles, and an
                            overflow with no pops, whose flag stays set until a restart
``+test=losses``            repeated restarts while locked, ``sts_lock_losses`` saturating at 255
==========================  ==========================================================================================

The lane bench checks the timing rules given above for relock after a bit slip, the first block after
``ctl_restart``, the clock-present thresholds, ``blk_time`` and the pop rate. The lane's mutants are run both in
this bench and in the top bench at ``dut.u_lane0`` to ``dut.u_lane7``.

The four-state reset check, ``scripts/xcheck.sh``, simulates the top in Icarus Verilog with lanes 4 to 7 never
clocked and fails if any control output is unknown from 100 to 600 cycles after reset. ``tests/xcheck_fails.sh``
shows it failing on a copy of the RTL with the reset of ``cap_tlast`` removed.

Time fields in ``tb/tracker_tb.sv`` are checked for order and against the model's arrival time within a
tolerance, because the crossing
latency varies by a cycle or two with the phase of ``lane_rclk``. Every other field is checked exactly, with
three exceptions.

* After a slip, blocks at the old alignment reach the stream until the bad count reaches the limit, and the
  model does not predict their contents. ``+test=relock`` therefore accepts HEC-error, unmatched and finished
  counts of at least the model's value.
* Lane lock-loss counts are not checked right after a core reset.
* The runs leave a stream idle around a bond loss, so a fragment cut by the loss is not checked.

References
==========

* *Design of the optical data link and control link for the Phase-I upgrade of the ATLAS liquid argon
  calorimeter trigger readout system* (doctoral thesis, Central China Normal University, 2016), Abstract.
* *FPGA-based 10-Gbit Ethernet Data Acquisition Interface for the Upgraded Electronics of the ATLAS Liquid
  Argon Calorimeters* (Journal of Physics: Conference Series 513, 2014), Section 4.4.
