=============
Design review
=============

The plan of the tracker was reviewed before any design work by readers who had only the requirements and the
plan. They worked concrete cases through it and recomputed its budgets, and reported only faults they could
show. Rows O (ordinary operation), L (limits, errors and mode changes) and B (budgets) come from that review.
Rows C come from a second review of the plan, which followed lock loss, resets, stopped clocks, dropped packets
and output stalls through the lane and the reassembly. Rows M come from the protocol models, whose
counterexamples changed a rule, and row A from the first synthesis of the top. Every fix below is part of the
specification and the interface document.

The last column names the testbench run (``+test=...`` of ``tb/tracker_tb.sv``), the flow report or the check
that must show each fix. The bench runs pass in CI on every landing; the results of the physical findings and of
A1 follow the table, each with its run.

===  ============================================  ========  ============================================  ==============================
ID   Failing case                                  Severity  Fix or reason for none                        Covered by
===  ============================================  ========  ============================================  ==============================
O1   16-byte packets on four streams offer 1.14    high      A full header queue drops the header and its  ``+test=workload``: ``FIGURE
     headers per cycle against one served. A full            fragment and counts it per stream. The        packets_per_kcycle`` 1000, no
     queue that stalls its extractor backs up                extractor never waits for its queue or its    FIFO overflow, no HEC error,
     into the lane FIFO, which overflows about               SRAM. ``desk_pop`` is held back only while    drops equal offered less
     1,800 cycles into the window, so packets are            the extractor's input buffer is full and      finished
     cut and later headers fail their HEC.                   during the 64-cycle state clear, which the
                                                             FIFO and deskew buffer absorb (9 of 16
                                                             blocks).
O2   One AXI4-Stream packet per capture record     high      Records are packed back to back across beats  ``+test=capture_rate``: no
     needs two beats for each 28-byte packet,                and ``cap_tlast`` marks a flush, which needs  reassembly abort, beats per
     1.30 beats per cycle at line rate, and the              at most about 26 of 32 bytes per cycle.       cycle printed
     reassembly SRAMs fill in about 4 us.
O3   A queue depth cannot follow from a mean       medium    The line-rate stimulus is fixed (8 to 32      ``+test=line_rate``: ``FIGURE
     size. 1,000 packets of 12 bytes and then                bytes, independent per stream, fixed seeds,   line_rate_drops`` 0.
     1,000 of 28 bytes average 20 bytes and leave            16,384 cycles). ``scripts/queue_depth.py``    ``scripts/queue_depth.py``. A
     343 headers waiting.                                    sizes the queue from it (peak 6, and 7 over   burst at that bound in
                                                             twenty more seed sets) and finds the longest  ``+test=directed``
                                                             burst absorbed. The RTL uses depth 8, which
                                                             absorbs four 8-byte packets per stream on
                                                             all four streams at once.
O4   With one lane three blocks ahead, both heads  high      The interface fixes the pop-to-new-head       ``+test=skew``: 0 to 7 blocks
     are popped in cycle *t*. The bonder sees the            latency at two cycles, and the bonder         of skew, streams checked byte
     old heads again in *t*\ +1, pops again and              ignores the lane bus in between.              for byte against the model
     shifts the stream by 16 bytes.
O5   Native Gen 2x2 traffic has no USB4 transport  high      In Gen 2x2 mode the extractor frames USB 3.2  ``+test=gen2x2``
     headers, so the extractor would discard                 header packets, checks their CRC-16 and
     every packet in that mode.                              passes the route key in place of the HopID.
L1   FIFO pointers reset from two clocks. A lane   high      No reset moves a pointer on one side only.    ``+test=stopped_clocks``,
     whose clock never runs keeps a random write             The write pointer is cleared only inside the  ``+test=core_reset``
     pointer, so the read side sees up to 13                 restart handshake, while the read side
     entries of 8, and a core reset with                     treats the FIFO as empty, and the read side
     ``lane_rclk_1`` stopped resends old blocks.             then loads the synchronized write pointer. A
                                                             clock-present detector with a 32-cycle
                                                             timeout restarts a lane whose clock stops.
L2   FIFO storage on ``lane_rclk`` feeds core      high      The storage-to-read-register paths join the   lane timing report from the
     registers through the read mux. Timed as                crossing list with ``set_max_delay            FIFO storage to the read
     synchronous, the nearest edges lie 5.9 ps               -ignore_clock_latency`` 940 ps and            register at SS and FF.
     apart, so setup fails everywhere and hold               ``set_false_path -hold``. No clock groups     Sign-off crossings check of
     repair adds useless delay.                              between the two clocks.                       the lane
L3   The host writes path 40 in the first cycle    medium    ``cfg_req_ready`` stays low until the         ``+test=core_reset``: path 40
     after reset. The state clear reaches word 40            64-cycle clear has ended, as the interface    written and read back in the
     at cycle 40 and overwrites it, and a                    states.                                       first cycle ``cfg_req_ready``
     read-back in that window returns uncleared                                                            allows
     state.
L4   The only ASAP7 flop with an asynchronous      medium    Plain two-flop synchronizers of the reset     CI scan check of non-scan
     clear (``DFFASRHQNx1``) has no scan twin and            level. Their flops stay out of the chains     flops against the list.
     ``SDFH`` has no reset, so asynchronously                and are listed. Resets act while the clock    Sign-off crossings check with
     asserted reset synchronizers contradict a               runs, and L1 covers a stopped clock.          the reset entry in ``func``
     design that scans every other flop.                                                                   only
B1   PHY data reaches D about 188 ps after         high      Hold repair at SS and FF together, with       lane placement timing report,
     ``lane_rclk`` at SS, against 221 ps needed              delay cells on the PHY inputs.                minimum paths from
     with a 200 ps tree, which is -33 ps on all                                                            ``phy_data`` at SS and FF
     528 PHY bits. At FF the path has +45 ps, so
     hold repair at FF alone fixes nothing.
B2   A register file's two clock pins add about    high      Each SRAM clock pin gets its own buffer at a  offset report, intended
     50 fF to a ``BUFx12`` tap, which slows from             tap chosen from arrivals measured with that   against achieved at SS and FF.
     about 50 to 78 ps at SS. An intended 80 ps              buffer. FF hold at the SRAM inputs is         FF minimum paths to the
     offset becomes about 54 ps, and at FF about             budgeted on its own.                          register-file pins
     30 ps against a 50 ps SRAM hold.
B3   A synchronous ``core_rst_n`` pin makes about  medium    Every lane input is registered once at its    lane timing sign-off, port
     3,000 reset-bearing lane registers port                 pin and fans out from that register, which    skew of ``core_clk``
     registers, each held within 47 ps of the                is the last of the three reset stages.
     mean clock arrival. The FIFO read side at
     255 ps against a 200 ps mean fails.
C1   A lane loses and regains lock in the          high      ``blk_locked`` follows the synchronized lock  ``+test=relock``
     ``lane_rclk`` domain within a few blocks.               level. The first block after every lock
     ``blk_locked`` fell only for a lane reset or            flushes the deskew buffer, and data waits
     a stopped clock, so the misaligned lane                 for the next SYNC block, which also regains
     stayed bonded.                                          the bond.
C2   A lane reset given while ``lane_rclk`` is     high      The core side sees the lane reset through     ``+test=lane_reset``: lane 2
     stopped never reached the synchronous                   its own synchronizer and holds a restart      reset with its clock stopped
     lane-side logic and was lost.                           pending until the lane side acknowledges it.  restarts unlocked
C3   The lane settings, taken as static, could     medium    The lane side copies the settings only        ``+test=core_reset``,
     change during a core reset while the lane               inside the restart handshake. A settings      ``+test=config_traffic``.
     clock ran, and ``ctl_*`` had no                         write starts a restart, and one seen during   Sign-off crossings check of
     synchronizer.                                           a handshake runs one more full round, which   the lane
                                                             copies them again once they are steady.
C4   A transport packet dropped at a full queue    high      Every such cause sets ``abort_before`` on     ``+test=relock``,
     or a failed HEC left a corrupt or                       the stream's next queued header, which        ``+test=backpressure``,
     never-ending packet in reassembly.                      aborts the open packet in stream order.       ``+test=directed``
                                                             Aborts free their space and are counted.
C5   Nothing said what is lost when                medium    Output stalls never stop the state pipeline.  ``+test=backpressure``
     ``cap_tready`` or ``trig_ready`` stays low.             A stalled capture port fills the record
                                                             queues, and packets that complete after that
                                                             are aborted. A stalled trigger port fills
                                                             the event queue, and further records are
                                                             dropped. Both are counted.
C6   The FIFO write pointer had no reset, so it    medium    The restart handshake, which every core       ``+test=stopped_clocks`` and
     stayed unknown in a four-state simulation               reset starts, clears the write pointer        the four-state reset check
     and the read side copied the unknown.                   before the read side loads it.                ``scripts/xcheck.sh`` (Icarus,
                                                                                                           lanes 4 to 7 never clocked).
                                                                                                           It fails without the
                                                                                                           ``cap_tlast`` reset
                                                                                                           (``tests/xcheck_fails.sh``).
M1   A credit grant with a Length below 4 carries  medium    The grant changes no state and raises only    ``+test=directed``:
     no limit, and no rule said what it does                 TRACE. Its trigger record shows C.limit       ``model_grant_without_limit``
     (protocol model, 2 states).                             unchanged.
M2   A sequence-state write with bits 31:29 set    low       A path-state write of the sequence word       ``+test=directed``:
     stored them, although those bits are defined            drops bits 31:29.                             ``model_sequence_reserved_bits``
     as 0 (protocol model, 3 states).
M3   A PCIe path retagged as USB reads an SOP      medium    The specification states the window of steps  ``+test=directed``:
     sent half the range behind as in order,                 (-half to half - 1) within which the          ``model_sequence_window``
     because the modular rule takes such a step              sequence rule is exact. Tag writes never
     for one the other way (protocol model, 4                change path state, and the stored expected
     states).                                                value is compared under the new class's
                                                             mask.
M4   Grants that put the limit half the range      medium    The specification states the credit window    ``+test=directed``:
     ahead of consumed make the next fragment an             (limit minus consumed from -2048 to 2047)     ``model_credit_ahead_window``
     OVERRUN although credit is left (protocol               within which the credit rule is exact.
     model, 5 states).
M5   A credit-state write leaves consumed half     medium    Covered by the credit window of M4.           ``+test=directed``:
     the range past the limit. One more fragment                                                           ``model_credit_behind_window``
     is flagged, and the one after it is not
     (protocol model, 5 states).
A1   The first synthesis of the top gave about     high      Reassembly queues of 8 fragments and 8        unit syntheses (ASAP7 map,
     72,000 cells against the 18,000 estimate and            records, a read-ahead of three entry          before and after), the flow's
     the 36,000 ceiling. The estimate counted the            registers and the SRAM output word, the       top synthesis against the
     queues and tags, but each reassembly unit               record header built in the formatter, the     36,000-cell limit,
     held 16 fragment and 8 record descriptors               time stored once per record, and clock gates  ``runs/tracker_area.rst``
     and an eight-slot output buffer, the capture            in place of load multiplexers. The stream
     formatter held six beats, and all of it                 front end holds two input words and a header
     loaded through multiplexers (72,812 cells               queue of 8 and parses each header from its
     together). Each stream front end mapped to              own word. Unit syntheses give stream front
     19,273 cells.                                           5,940 cells, reassembly 2,622 (record queue
                                                             of 4, more with 8) and formatter 5,813. The
                                                             flow's synthesis of the top gives 75,127
                                                             cells at 48 paths, the setting nearest the
                                                             estimate. The top stayed above the ceiling
                                                             until a second area pass (results below).
===  ============================================  ========  ============================================  ==============================

Results of the physical findings
================================

* B1 (run L3, ``runs/lane_route.rst``): hold from ``phy_data`` into the PHY register after repair at SS and FF
  together is +35.3 ps at SS and +65.2 ps at FF on the worst bit (``phy_data[61]``), from the final stage's
  ``review_paths.txt``. The finding's -33 ps at SS was before repair.
* L2 (run L3): FIFO storage to the core-side read register on extracted parasitics has setup +598.7 ps at SS
  and +765.9 ps at FF against the 940 ps bound, and no hold check, as the exception states. Sign-off's crossings
  check takes the storage as qualified FIFO words (``signoff/lane.toml``).
* B3 (run L3, the lane's first whole sign-off run): the clocks check, which holds port registers to the kit's
  window around the mean ``core_clk`` arrival, passed 13 of 13 items.
* B2 (run T4, ``runs/tracker_route.rst``): the memories' clock pins leave the tree and hang on their own buffers
  at chosen taps. After the tree the SRAMs' offsets are -96.6, -81.1, -84.7 and -76.1 ps and the register files'
  -53.5 and -55.9 ps against -80 ps (SS, placement parasitics, estimates on the typical-only views). Routed, run
  T12's flat timing found no hold miss at a memory input at FF, and its offset report (``runs/offsets.rst``) has
  stream 3's SRAM at -104.4 ps, the one memory pin outside 15 ps of its intent.
* A1 (``runs/tracker_area.rst``): a second area pass (ring header queues read through and-or multiplexers,
  one-hot reassembly read indices, the extractor reading its next word off the lane bus, no copies of lane data
  in the bonder) brought the top's synthesized netlist to 54,276 cells, which sign-off's size check passes.
