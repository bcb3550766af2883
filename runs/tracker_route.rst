Top: first full pass to routing and GDS (run T4)
================================================

Run T4 took the top from synthesis to global routing, with detailed routing started but not finished within this record on the tree of commit 7a676ac (the RTL after the area pass, with
the scan ports widened to 136 bits) and the flow scripts as committed up to 03a333d, with three departures that
the sections below give: the lane's views changed under the run, the macros were moved onto the routing tracks on
the clock tree's database, and global routing ran without its repairs. Eight threads, beside the lane's runs.

Stages
------

==========================  ==========  ==============================================================================
Stage                       Time        Result
==========================  ==========  ==============================================================================
synthesis                   134 s       54,290 cells (54,276 by sign-off's count)
floorplan                   121 s       die 451.980 x 218.970 um, lanes at y 5.40 um with 10.044 um channels
global placement            673 s       ``Scan stitch: 15689 flops in 40 chains`` (392 or 393 a chain)
placement                   681 s       54,569 cells, 57.9%, setup WNS -29.6 ps at SS (nine tag-match read-back
                                        endpoints), hold at FF -37.8 ps before repair with ideal clocks
clock tree                  1,306 s     ``Scan reorder: 15689 flops in 40 chains``; ``Found 10853 endpoints with hold
                                        violations``, ``Inserted 11306 hold buffers``; 68,967 cells, 59.3%
global route                830 s       no repair (below); no overflow, 801 mm of global routes; setup WNS -88.9 ps
                                        (212 endpoints), hold -57.0 ps at FF (1,747 endpoints) and -88.2 ps at SS
                                        (316) on global-route parasitics
detailed route              running     started 14:37 on 8 threads; its first pass stood at 60% with 11,898
                                        violations at 15:00, when this record was written
==========================  ==========  ==============================================================================

Clock tree
----------

The tree builder drives each lane's ``core_clk`` pin ahead of the top's flops by the lane's insertion, which the
lane's views carry (183 to 244 ps at SS). It does so by delaying the top's own branches, so the top's flops see
a mean arrival of 644.8 ps at SS and ``report_clock_latency`` gives 296.5 ps (the lane pins) to 727.1 ps. The
plan's target of 600 ps of insertion to any sink is missed, and so is 100 ps of skew among the top's flops
(``report_clock_skew`` 393.3 ps including the lane pins and clock gates). The plan counted on about 250 ps of top
trunk above 200 ps lane trees; the builder's tree over the 452 um band with 15,689 flops and 196 clock gates, with
the lanes' delay added to it, is deeper.

The memories' clock pins were taken off before the tree and hung back on their own ``BUFx12`` at chosen taps
(``macro_clocks.txt``, SS, placement parasitics, intent -80 ps)::

    g_stream[0] reassembly SRAM    tap 375.4 ps  pin 548.2 ps  offset  -96.6 ps
    g_stream[1] reassembly SRAM    tap 481.4 ps  pin 563.7 ps  offset  -81.1 ps
    g_stream[2] reassembly SRAM    tap 496.6 ps  pin 560.2 ps  offset  -84.7 ps
    g_stream[3] reassembly SRAM    tap 470.7 ps  pin 568.7 ps  offset  -76.1 ps
    credit-state register file     tap 519.6 ps  pin 591.3 ps  offset  -53.5 ps
    sequence-state register file   tap 519.6 ps  pin 588.9 ps  offset  -55.9 ps

Four of six are within 15 ps of the intent; the register files are 26 and 24 ps short of it, and the first SRAM
17 ps past it. The attach script in this run kept the last tap it tried rather than the best; it now keeps the
best. Its buffer's delay with the wire to the memory was 90 to 190 ps, so a tap had to sit high in the tree and far
from the memory, and the first guess of 50 ps sent the search to taps too late. These offsets come from the
memories' typical-only views with the 10% derate and are estimates.

The 11,306 hold buffers of the tree stage are for the most part on the top's scan hops: the top's hold margin is
10 ps, against 6 ps in the lane, and most hops sit between 4 and 10 ps after the chain reorder (``runs/lane_route.rst``).

Views that changed under the run
--------------------------------

The lane's views were written again from the lane's routed ECO at 13:13, while the top's clock tree stage
(started 12:57) had already read the earlier ones. The tree stage's hold repair therefore saw the earlier
``scan_in`` hold arcs of the lanes (140 ps at FF, before the ECO's buffers) and could not close them (-113 ps).
Every later stage read the ECO's views.

Macros on the tracks
--------------------

The first global route stopped::

    [ERROR DRT-0073] No access point for u_lane0/blk_control (lane).
    ... (every lane but lane 2)

The lanes sat at a pitch of 55.242 um, so their 24 nm M5 pins fell between the M5 tracks (48 nm pitch, origin
12 nm); the register files' M4 pins likewise. ``flow/scripts/macro_snap.tcl`` moves a macro whose narrow pins hold
no track, by less than a pitch, so that the pins' centres sit on the tracks. The flow now runs it when the macros
are placed, before the power grid; in this run it ran on the clock tree's database, so the grid's vias to the lanes
and memories were made before the moves (lanes by -24 to +18 nm in x, memories by -6 to +18 nm in y). Routing and
the layout checks judge what that left.

Global route without its repairs
--------------------------------

The first complete global route ran the flow's repairs on global-route parasitics. Its hold repair stopped
converging: after some 2,000 moves the total hold slack stood at -638.6 ps with the worst endpoint at -29.9 ps in
stream 1's reassembly entry registers. The run was stopped and global routing ran again with
``SKIP_INCREMENTAL_REPAIR=1`` on make's command line, so the setup and hold misses above go to routing and sign-off
as they are.

Placement picture
-----------------

``runs/tracker_placed.png`` showed this run's placement until run T5's took its place; the two look alike. The standard cells gather in the middle of the band, between
the second reassembly SRAM and the third, around the register files; the west and east thirds of the band hold
little beyond the logic near the outer SRAMs. The bonders and extractors were planned above their lane pairs, but
the placer pulls them towards the state pipeline and the capture formatter at the centre, so the lane buses of the
outer lanes run about 150 um to reach them. The lane-bus hold paths and the longest setup paths of the top should
be read with this in mind once the top is routed.

Figures after the tree (``scripts/level_figures.tcl`` on the global-route database)::

    PASS hold_buffers: 11306 cells, 824.21 um2, 7.29% of standard-cell area (target under 10%)
    PASS slvt: 5017 of 68953 standard cells, 7.28% (target at most 35%)
    REPORT utilization: 59.34% (11309.9 um2 of standard cells and 46992.1 um2 of macros over 98246.6 um2 of core)

Setup misses after global routing, by module
--------------------------------------------

The violating setup endpoints of the global-route database (SS, global-route parasitics, one path an endpoint),
grouped by the startpoint's and the endpoint's module (a scratch OpenROAD session on ``5_1_grt.odb``)::

    endpoints   worst (ps)  startpoint -> endpoint
           87      -88.9    u_config -> u_arbiter                      state_request fanning out to the slot entries
            1      -70.2    cap_tready -> u_capture.u_output_gate      the capture output's clock gate enable
           23      -70.2    u_state_pipeline.u_sequence_state -> u_state_pipeline   register file read
            1      -54.3    scan_en -> ...u_extractor.u_word_gate      flow constraints only (scan_en free)
           36      -45.3    u_capture -> u_capture.g_dword[*]
            7      -44.4    ...u_extractor -> ...u_extractor
           10      -39.0    g_stream[*].u_reassembly -> u_capture.g_dword[*]
            6      -38.5    scan_in[*] -> u_laneK/scan_in[*]          the lanes' scan_in setup arcs, scan port budget
           ...                                                        (eleven smaller groups, -38.8 to -0.4 ps)

The worst group is the clock tree's doing more than the logic's: on the worst path
``u_config.state_request`` is clocked at 715.2 ps and the capturing ``u_arbiter.slot_entry[21]`` at 611.5 ps, so
the path loses 104 ps to skew (59 ps of pessimism removal returned); its data path of 937 ps would meet the
period with the flops clocked together. The top's register tree hangs behind a chain of ten ``BUFx12`` delay
buffers (``delaybuf_70`` to ``delaybuf_79_core_clk``, 240 ps at SS) that the builder added to put the lanes' flops
with the top's, and behind the clock root multiplexer that synthesis made of one ``AO21x1`` (96 ps, 159 ps of
slew). A scratch trial on the tree's database took three of the ten delay buffers off the head of the chain: the
top's mean flop arrival moved from 645.2 to 629.1 ps only, against 565 ps for the lanes' flops (pin arrival plus
the middle of the view's clock tree paths), since the chain also carries the clock across the band. The trial
was not kept.

Detailed routing of the global-route database
---------------------------------------------

A later session ran the router on this run's ``5_1_grt.odb`` (seven threads, beside the lane's rebuild). The first
pass ended with 29,412 violations after 45 minutes at a peak of 25.4 GB; the second pass stood at 21,776
violations at 30% after 17 minutes. The router was stopped there, so that the next top run's router has the
memory: the lane's router, by comparison, left 7,448 violations after its first pass and 869 after its second.
Run T4 has no routed database.

What is left
------------

Detailed routing, the final report and GDS, the whole ``signoff run`` of the top in both modes and flat timing
on the routed design come from the next top run (the flow of commit aa8e71d: the macros on the tracks at the
floorplan, a hold margin of 6 ps, no repairs after global routing, and ``make tracker-eco`` for hold on the
routed top). The setup misses above call for a better balanced top tree; the register file's read path and the
``cap_tready`` gate enable for changes of their own.
