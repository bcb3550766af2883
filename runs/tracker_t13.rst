Run T13: the top with the closure fixes by class
=================================================

T13 is the top of commit 21f8d8e (the placement comment of commit 064ccab, no setting changed) on run L6's routed
lane, whose views were written again with the derates in their check values (commit 4b7dda0). It was built from
T12's build folder, so only the stages whose inputs changed ran again: the lane's view sessions, and the top from
its floorplan on (``make tracker-eco LANE_VIEWS_TARGET= NUM_CORES=12``). The bench of commit b21fea6 came in
before its sign-off runs. Each class of T12's misses is taken in turn below, with its cause, its fix and the
figures before and after.

Stages
------

========================  ==========  ==================================================================
Stage                     Time        Result
========================  ==========  ==================================================================
lane views                5 sessions  360 or 362 check values a view changed by the derates, hold up to
                                      +11.3 ps at FF and +21.5 ps at SS
floorplan, placement      100 + 394   ``scan_mode``'s net buffered by placement's repair (below); setup
                          + 549 s     -71.9 ps at SS before the tree
clock tree                2,027 s     setup and hold met at SS and FF on placement parasitics; 2,166 hold
                                      buffers (T12: 10,990, and hold -66.5 ps at FF left)
global route              1,645 s     1,560 hold buffers (T12: 4,971), then setup from -38.4 ps to -0.2 ps
                                      (1 endpoint); hold met at SS and FF; no overflow
========================  ==========  ==================================================================

The global route stage ran three times. The first two stopped on ``EST-0104`` (inconsistent parasitics state) in
the repair after the memory clock retap (class 4 below), the third ran with the retap off.

T13 did not finish. Detailed routing started after the third global route and was at 80% of a later iteration
with 1,513 violations when the machine that held its build folder was replaced; the folder, with its databases and
logs, was lost. No routed or sign-off figure of the top exists for T13. The figures below were read from the
stage reports and probe sessions while the run went on. The lane's sign-off on the same tree (run L6 with the
views of commit 4b7dda0 and the bench of commit b21fea6) gave SIGNOFF PASS with 28 checks passed; its output
folder was lost with the rest.

By class, at the stages reached
-------------------------------

Each class is one of T12's sign-off or flat-timing misses. "Before" is T12, "T13" is the last stage that T13
reached for that figure. None of these is a sign-off result.

========================================  ===================================  ===================================
Class                                     Before (T12)                         T13
========================================  ===================================  ===================================
1. Hold at FF at the top's scan inputs    -0.4 ps func, -5.1 ps shift at       826 minimum input delays issued
                                          sign-off (``scan_in[124]``); flow    again against sign-off's reference
                                          repaired against another register    register at each corner, with 10 ps
                                                                               of shift-clock spread at the root
                                                                               multiplexer; hold met at SS and FF
                                                                               after global route (flow)
2. Slew on ``scan_mode``                  906.2 ps at the root clock           net buffered by placement's repair:
                                          multiplexer (sign-off)               port buffer, the multiplexer pins,
                                                                               then lanes 3 and 4, then the others
3. Port skew on ``core_clk``              48.0 ps against 47.1 ps (sign-off)   port registers -19.4 to +18.3 ps
                                                                               around the mean at SS after the
                                                                               tree stage (T12 there: -45.7 to
                                                                               +67.4 ps)
4. Memory clock offsets at SS (estimate)  stream 3's SRAM -104.4 ps against    after the tree stage: SRAMs -65.9,
                                          -80 +/- 15 ps (flat, routed)         -71.4, -85.3, -79.6 ps; register
                                                                               files -93.5 and -89.7 ps; after
                                                                               global route, before the retap:
                                                                               -67.7, -76.1, -86.9, -81.3, -93.4,
                                                                               -91.1 ps (probe sessions)
5. Flat against sign-off at lane scan     flat -8.0 ps where sign-off saw      lane views carry the derates: hold
   inputs                                 +7.7 ps at ``u_lane5/scan_in[9]``    check at ``scan_in[9]`` at FF 78.8
                                                                               to 86.7 ps in the view; flat timing
                                                                               not reached
6. Hold buffers at the top                15,961 (9.76% of cell area); tree    2,166 after the tree stage, 1,560
                                          stage 10,990, global route 4,971     more after global route; routed
                                                                               total not reached
7. ``core_clk`` insertion and skew        595.8 ps and 97.5 ps (flat)          flip-flops 486.5 to 579.5 ps at SS
                                                                               after the tree stage, mean 535.5 ps
                                                                               (placement parasitics); flat timing
                                                                               not reached
========================================  ===================================  ===================================

Class 4 reads worse at global route than after the tree at the register files (-93 ps against an intent of -80
ps), and T12 showed the cause of stream 3's miss: the tap chosen at the tree stage sat 114 um from its buffer,
where the placement estimate gave that wire 31.8 ps and the routed wire 19.6 ps, so the memory's clock moved
about 24 ps earlier after routing. The retap at global route that was to correct this (commit 9c55b95) stopped
the stage twice on ``EST-0104`` in the repair that follows it, and is off since commit 21f8d8e. Class 4 stays
open on the flow of this record.

The run's setup after the tree stage and after global route, and its hold-buffer counts, were read from the
stages' logs; the memory offsets come from probe sessions on the stages' databases, with the flat timing sessions'
measure (late arrival less the mean late arrival at the top's flip-flops).
