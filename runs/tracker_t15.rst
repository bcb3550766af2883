Run T15: where port skew and flat skew come from
=================================================

T15 is ``make signoff NUM_CORES=12`` on a clean clone of commit cf2cf20 in an empty build folder, on a new machine
(15 cores at 2.0 GHz). Commit cf2cf20 has the flow of commit 396953f, so T15 repeats the release run's top (T14)
and its lane (L7): its tree stage printed the same figures as T13's and T14's, and its lane, L8, gave the same
sign-off figures as L7. It was stopped in detailed routing, once the trace below had shown that the tree stage
itself must change, so that its later stages could not serve a release. This record gives the trace, the fix and
the probes that tried it. No routed or sign-off figure of the top comes from T15.

Stages
------

==========================  ========  ================================================================================
Stage                       Time (s)  Result
==========================  ========  ================================================================================
lane build (L8)             4,966     views with the derates, as L7 (the lane's routed ECO alone took 27 minutes)
lane sign-off (L8)          2,375     SIGNOFF PASS, 28 passed, lock compared; setup +144.5 ps, hold +3.5 ps
lane scan shift             880       12 of 12 chains; the check's own failing cases fail as they must
top clock tree              4,420     setup and hold met at SS and FF on placement parasitics; 61,177 cells, 58.9%
top global route            2,275     setup -0.2 ps at SS (1 endpoint), hold met; 62,820 cells, 59.1%
top detailed route          stopped   after about 30 minutes
==========================  ========  ================================================================================

On this machine the top's tree stage took 2.8 times as long as T14's (1,558 s) and its global route 2.4 times
(946 s), so ``make signoff`` from an empty build folder would take about eight hours here, against 3 h 15 min for
T14.

Port skew: the trace
--------------------

T14's sign-off found ``u_capture.skid_data[121]`` 56.8 ps before the mean arrival of ``core_clk`` at SS (47.1 ps
allowed), and T13's tree stage had reported the port registers within -19.4 to +18.3 ps of the mean. The probes
below read the latest ``core_clk`` arrival at SS at each of the top's 15,691 flip-flops, as the tree stage's balance
reads it (``flow/scripts/clock_arrival.tcl``), on T15's databases.

======================================================  ==========  ===============  ===============================
Point                                                   Mean (ps)   Flip-flops (ps)  Port registers from the mean
======================================================  ==========  ===============  ===============================
after the balance of the tree stage (622 port           535.5       486.5 to 579.5   -19.4 to +18.3 ps
registers)
end of the tree stage, ``4_cts.odb``, placement         546.1       490.3 to 615.3   -55.5 to +69.2 ps (580 port
parasitics                                                                           registers)
the same database with global-route parasitics          565.2       504.6 to 637.0   offsets within 10 ps of the
                                                                                     placement figures (2.7 ps rms)
T14 as routed (sign-off, mean of early and late)        495.9       --               -56.8 ps at the earliest
======================================================  ==========  ===============  ===============================

Routing moved the offsets by 10 ps at most, so the miss was made inside the tree stage. The port registers
are not the same set at the two ends of the stage: 622 after the balance, 580 at the end. A scan chain's first
flop is an endpoint of its ``scan_in`` port and its last flop drives its ``scan_out`` port, so both are port
registers, and ``flow/scripts/scan_reorder.tcl`` orders each chain after the balance, walking the tree with the
latest subtree first. Each chain therefore starts at its latest flop and ends at its earliest. After the balance,
``u_capture.skid_data[118]`` and ``[119]`` were the earliest flops of the top, 49 ps before the mean, on a leaf of
the skid registers' clock gate; they were no port registers then, and became chain ends. The latest flops, such as
``u_reset_fanout.lane_core_rst_n[0]`` (+69.2 ps at the stage's end), became chain heads.

The same leaf makes flat timing's skew: T14's top flip-flops ran from 469.3 ps (``u_capture.skid_data[117]``) to
584.0 ps, 114.7 ps against 100 ps. The balance delays groups to a percentile of the arrivals and moves late
flip-flops to earlier leaves, but leaves an early leaf inside a group as it is.

Fix
---

- ``flow/scripts/scan_reorder.tcl`` with ``SCAN_END_TOLERANCE_PS = 20``: each chain starts at the first flop of the
  tree order within 20 ps of the mean arrival at SS and ends at the last such flop; the flops ahead of the new first
  flop follow it, and those behind the new last flop come before it. Two hops a chain run against the clock.
- ``flow/scripts/clock_balance.tcl`` with ``CLOCK_EARLY_LIMIT_PS = 35``: any flip-flop more than 35 ps before the
  mean joins the port rounds, which put buffers ahead of its leaf's driver.
- ``flow/scripts/post_cts.tcl`` with ``CLOCK_PORT_FINAL = 1``: the port rounds and the late passes run again after
  the chains are reordered and the lanes and memories hang on the tree, ahead of the stage's repair, on the port
  registers of the final chains.

Probes of the fix
-----------------

A probe on T15's placed database ran the tree stage of commit cbdf4f9 with the same settings and 12 threads,
printing the arrivals between its steps (placement parasitics, latest arrival at SS, port registers as the flow
finds them at each point). An earlier probe of the stage of commit cf2cf20 with the same prints was stopped while
it hung the memories, and gave only the first point. The probe's stage ended with setup and
hold met at SS and FF on placement parasitics, 2,192 hold buffers (T15: 2,166), 61,214 cells and 58.9% (T15: 61,177
and 58.9%).

==================================================  =========  ===============  ===================================
Point in the tree stage                             Mean (ps)  Flip-flops (ps)  Port registers from the mean
==================================================  =========  ===============  ===================================
after the balance, with the early limit             535.5      500.5 to 579.5   -19.4 to +18.3 ps (T15: flip-flops
                                                                                486.5 to 579.5 ps)
after the lanes and memories are hung and the       546.8      502.9 to 615.2   -19.7 to +49.2 ps; chain ends -19.7
chains reordered                                                                to +20.0 ps
after the clock gates' swaps to SLVT                546.1      502.9 to 615.2   -31.4 to +49.9 ps
after the port rounds again (13 buffers)            546.1      511.4 to 615.1   -19.1 to +41.4 ps
after the stage's repair and legal placement        546.1      511.4 to 615.1   -19.1 to +41.4 ps
T15 at the end of the stage, for comparison         546.1      490.3 to 615.3   -55.5 to +69.2 ps
==================================================  =========  ===============  ===================================

The chain ends now sit within 20 ps of the mean, and the early limit took the earliest flip-flop from 486.5 to
500.5 ps. The probe shows two more moves after the balance. Hanging the lanes and memories on the tree loads its
nets, which took the mean up by 11.3 ps and the latest flip-flops up by 35.7 ps. Among these are
``u_reset_fanout.lane_core_rst_n[2]`` (+68.9 ps after the last round) and ``u_config.request_data_pin[27]``
(+49.2 ps). The clock gates' swaps to SLVT took
``u_tag_match.g_tag[37].value[8]`` from -19.0 to -31.4 ps. The final port round brings the port registers back to
-19.1 to +41.4 ps. The late ``u_config.request_data_pin`` registers found no earlier leaf of their gate within 30
um, so they stay at +41.4 ps, inside sign-off's 47.1 ps (about 49.5 ps on the late arrival) but with little margin.
The latest flip-flops are no port registers, so nothing moves them. Flat skew at this point reads 103.7 ps on
placement parasitics against T15's 125.0 ps; on the same flow as T15, T14's flat timing as routed read 114.7 ps.
Flat skew therefore needs the lanes and memories hung before the balance, or the whole balance again after them, and
neither is made.

A routed ECO by threshold swaps of clock buffers was tried first, on T15's tree-stage database with placement
parasitics, and is not in the flow. It slowed or sped one buffer or inverter a round on the clock path of each
flip-flop outside a window around the mean (port registers -25 to +30 ps, the write-data registers -8 to +8 ps, the
rest -40 to +45 ps), the one nearest the root whose flip-flops all stayed in their windows and kept 12 ps of setup
and hold slack on the side that the change takes from them. Four rounds swapped 215 buffers and took the port
registers from -55.5..+69.2 ps to -50.4..+29.3 ps, the earliest hardly at all, since the skid leaf's buffers also
drive registers that the change would have pushed out; setup went from +0.8 ps to -29.7 ps and hold from +5.9 ps
to -10.0 ps, because a swap near the root moves its subtree by more than the 12 ps counted (BUFx12 from LVT to RVT
adds 17 ps at 92 fF and 27 ps at 184 fF at SS). The fix belongs where the chain ends are chosen.

The late end: what the lanes and memories load
----------------------------------------------

A probe read the final tree-stage database of the probe of commit cbdf4f9 above and took each chain's first buffer
off its tap in turn (placement parasitics, latest arrival at SS), to see how far each chain moves the registers
below its tap: the count of registers that came more than 0.5 ps earlier, and the largest change. The chain was put
back before the next one was taken off.

===============================  ===================  =============  ===============  =================
Chain's first buffer             Tap's driver         Distance (um)  Registers moved  Largest move (ps)
===============================  ===================  =============  ===============  =================
stream 0's SRAM                  BUFx12               114.5          892              24.8
stream 3's SRAM                  BUFx12               71.5           144              12.3
stream 2's SRAM                  BUFx12               41.9           359              8.3
stream 1's SRAM                  BUFx12               26.9           464              5.6
credit, sequence register files  BUFx12               16.4, 21.8     528, 332         2.4, 4.3
lanes 2 and 4 (one tap)          BUFx3, a wire split  0.7, 1.0       2,116 each       5.5, 5.6
lane 0, lane 5                   BUFx4f, BUFx3        0.5, 0.9       5,785, 2,014     4.8, 5.2
lanes 1, 3, 6 and 7              BUFx12               0.3, 0.4       1,511 to 6,302   2.2 to 2.4
===============================  ===================  =============  ===============  =================

An SRAM's single buffer stands at the SRAM, so the wire from the tap to it hangs on the tap's net and delays the
whole subtree below. Stream 0's SRAM made the latest registers of the tree: ``u_reset_fanout.lane_core_rst_n[2]``
and the ``g_stream[0].u_front.u_extractor.start`` registers lie below its tap (``clknet_2_0_0_clk_regs``). With
both far SRAMs' buffers off their taps, the probe read the flip-flops at 511.4 to 590.3 ps (mean 545.0 ps) against
511.4 to 615.1 ps (mean 546.1 ps), and the port registers at -17.9 to +24.3 ps against -19.1 to +41.4 ps: the late
``u_config.request_data_pin`` registers lie below the same tap. A lane's first buffer stands beside its tap's
driver and moves the registers below by 2 to 3 ps where that driver is a BUFx12, and twice as much where it is one
of the small buffers that split long clock wires.

Commit 3e8fa39 therefore hangs a memory more than 10 um from its tap (``MACRO_CLOCK_ISOLATE_UM``) on two buffers,
one beside the tap's driver and one at the memory's pins, and lets the lanes and memories hang only on taps
driven by BUFx12 or stronger (``MACRO_CLOCK_TAP_DRIVERS``), in ``flow/scripts/macro_clock_attach.tcl``.

Probe of commit 3e8fa39
-----------------------

A probe ran the tree stage of commit 3e8fa39 on T15's placed database with the flow's own scripts and settings, at
4 threads beside other runs (``do-4_1_cts``, 4,090 s). Figures are from the stage's log and reports, on placement
parasitics at SS, and the earlier probe's figures are those of commit cbdf4f9 on the same database.

=================================================  ==================  ==================
Figure                                             cbdf4f9             3e8fa39
=================================================  ==================  ==================
after the balance: mean, flip-flops (ps)           535.5, 500.5-579.5  535.5, 500.5-579.5
mean once the lanes and memories hang (ps)         543.3               538.6
lanes' registers from that mean (ps)               -13.5 to +15.2      -1.8 to +6.3
memory clock pins from that mean, intent -80 ps    -93.7 to -73.6      -91.8 to -76.3
end of the stage: mean (ps)                        546.1               541.3
end of the stage: flip-flops (ps)                  511.4 to 615.1      506.3 to 584.1
end of the stage: spread of the flip-flops (ps)    103.7               77.8
end of the stage: port registers from the mean     -19.1 to +41.4      -19.2 to +20.5
end of the stage: write-data registers (ps)        -8.4 to +23.6       -7.6 to +10.3
hold buffers, cells                                2,192, 61,214       2,034, 61,047
setup at SS, hold at SS and FF                     met                 met
=================================================  ==================  ==================

The memories now hang on two buffers each, all six more than 10 um from their taps, and the taps are the tree's own
BUFx12 outputs. The final port round had 703 port and early registers on 172 leaves and put 18 buffers in (cbdf4f9:
13); its late passes moved 86 registers (cbdf4f9: 435). Stream 2's SRAM is the farthest from its intent, 11.8 ps
early: four taps were tried and their two-buffer chains gave 70.3 to 88.8 ps, since the delay of the first buffer's
wire grows with the distance while the search takes one delay per buffer. Routing moved a memory pin by up to 24 ps
in run T12, so that pin has the least margin of the eight.

A last probe took stream 2's and stream 0's chains off the probe's final database and hung each SRAM again on two
buffers at taps spread over distance, with the taps 50 to 110 ps ahead of the target (placement parasitics, SS).
The chain's delay grows with the distance from the tap to the SRAM, almost all of it in the second buffer, which
the wire's slew slows:

=======================  ===================  ==============================================
SRAM                     Distance (um)        Chain delay (ps), first and second buffer
=======================  ===================  ==============================================
stream 2                 22.1, 43.6           70.5 (27.2 + 41.9), 77.0 (28.6 + 47.2)
stream 2                 83.3, 109.2          95.8 (32.9 + 61.2), 107.0 (32.3 + 73.4)
stream 2                 129.1, 156.2         119.2 (34.8 + 82.8), 133.1 (34.1 + 97.6)
stream 0                 115.5, 167.1, 223.6  114.7, 140.4, 181.4
=======================  ===================  ==============================================

That is about 62 ps plus 0.45 ps a micron up to 160 um, steeper beyond. The search takes one delay per buffer, the
same at every distance, and so misses by up to 0.45 ps for each micron by which a tap's distance differs from the
last one tried. A trial of the search with 0.45 ps a micron added to its prediction, on the same database with all
six memories hung again, left them at -87.1 to -69.4 ps from the mean (the flow's search: -91.8 to -76.3 ps), no
nearer the intent at the worst pin: its first guess of 50 ps a buffer was too long, and the second tap of each
memory still missed by 3.5 to 12.0 ps. The flow keeps its search.

The release run (``make signoff`` on commit 3e8fa39, runs L9 and T16) started its top's tree stage on the same
placed database at 12 threads.
