Tracker top: floorplan and placement at 48 paths
================================================

The top was synthesized with the eight lanes as black boxes, floorplanned on the lane's abstract and placed with the
lane's slow and fast timing views, at 941.18 ps with slow and fast corners, 5% derates, the clock uncertainty and
the SRAM clocks 80 ps early as ideal latencies. Scan flops and clock gates were in place. The run used the tree of
commit 99c99f7 (TRACKED_PATHS 48). Later commits added port budgets for the scan ports and changed the lane's relock
flag; neither touches the paths below.

The floorplan follows the plan: eight lanes in one row along the south edge with 10.044 um channels, the band of
100.44 um above it, the four reassembly SRAMs above their lane pairs with pins facing the die centre, the two
register files stacked and mirrored with pins facing east, and the 20 x 20 um keep-out at 42% of the die width with
its 3 um halo and an M1 to M4 routing blockage::

    lane                    45.198 x 113.130 um
    lane row                8 lanes at y 5.40 um, 10.044 um channels between them and at both ends
    band                    100.44 um
    die                     451.980 x 218.970 um

Placement closed setup at SS::

    setup at SS    WNS      0.0 ps  TNS        0.0 ps  0 violating endpoints
    hold at FF     WNS     -0.3 ps  TNS       -0.8 ps  3 violating endpoints (ideal clocks, before repair)
    cells          74695 (18907 scan flops, 2 plain flops, 160 clock gates, 5553 buffers, 14 macros)
    threshold      LVT 24381  RVT 45426  SLVT 4874 (SLVT 6.5% of standard cells)
    area           59762.8 um2 of cells and macros in 98246.6 um2 of core (60.8%)

The worst paths end at the configuration read-back register (12.0 ps of slack, ten logic levels and five buffers
through the read-back multiplexer), then at the stream front ends and the capture port's tkeep registers. No state
pipeline register is among the worst 60 endpoints of the report, so the loop through the register file, the forward
mux and the 12-bit update has more margin than these. The project's floorplan check passes every item
on this database (lane row, channels, SRAM orientation, keep-out, pin edges and layers, scan replacement).

==================  =========  ==============================
Stage               Runtime    Figure
==================  =========  ==============================
synthesis           235 s      75,127 cells
floorplan and grid  297 s      451.980 x 218.970 um
global placement    968 s
placement           1081 s     WNS 0.0 ps, 74,695 cells
==================  =========  ==============================

The lane's views used here come from its placed database with ideal clocks, so the lane's clock insertion is not in
them. The timing of paths inside the lanes is judged at the lane level only. Flat timing across the hierarchy, the
clock trees with the scheduled offsets, and hold with a built tree are later work.

Repeat on commit 7ba8513
------------------------

The same flow on the tree of commit 7ba8513 (the lane with its relock flag fix, synthesis without FSM recoding, the
scan-port budgets) gave 75,050 cells at synthesis and::

    setup at SS    WNS      0.0 ps  TNS        0.0 ps  0 violating endpoints
    hold at FF     WNS     -0.2 ps  TNS       -0.3 ps  2 violating endpoints (ideal clocks, before repair)
    cells          74812 (18905 scan flops, 2 plain flops, 160 clock gates, 5715 buffers, 14 macros)
    threshold      LVT 24496  RVT 46404  SLVT 3898 (SLVT 5.2% of standard cells)
    area           59765.9 um2 of cells and macros in 98246.6 um2 of core (60.8%)

The worst endpoint keeps 18.3 ps (a register across the die into the configuration read-back, seven logic levels
and eight buffers, one of them a 165 ps cross-die buffer), the next 20.8 ps (the per-stream Gen 2x2 mode copy into
the extractor, ten levels). Registering the lane status next to each lane, as the specification's port budgets
assume, would shorten the first. Global placement took 908 s and placement 967 s.

Shift mode is not timed by the flow. Read on the placed database, the top's shift SDC leaves 632 endpoints untimed
(each lane's PHY pins and lane_rst_n, and scan_out[95:0]) because the lane's timing views are written in functional
mode only. A shift-mode view of the lane is needed.
