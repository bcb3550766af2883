Lane: scan chains, clock trees, routing and GDS (run L3)
=======================================================

Run L3 took the lane from synthesis to GDS on the tree of commit 8cb2537 with the working changes that commit
3512fc1 holds for the lane (the hold margin of 6 ps and the review-path report); the review-path file's fix of
commit 03a333d came in at the final stage. Eight threads, on a machine that ran the top's placement beside it.

Stages
------

==========================  ==========  ==============================================================================
Stage                       Time        Result
==========================  ==========  ==============================================================================
synthesis                   41 s        19,374 cells
floorplan                   116 s       scan swap: 3,965 flops to SDFH, 30 synchronizer flops kept
global placement            195 s       ``Scan stitch: 3965 flops in 12 chains`` (333 or 334 flops a ``lane_rclk``
                                        chain, 327 or 328 a ``core_clk`` chain)
placement                   151 s       18,213 cells, 56.3%, WNS 0.0 ps at SS
clock tree                  148 s       ``Scan reorder: 3965 flops in 12 chains, bins of 8 ps``;
                                        ``Inserted 1767 hold buffers``; 20,796 cells, 61.8%
global route                254 s       21,043 cells, setup and hold clean at SS and FF on global-route parasitics
detailed route              2,121 s     ``Completing 100% with 0 violations`` after six iterations (620, 498, 4, 3, 3,
                                        0); 89.9 mm of wire, 214,706 vias
final report and GDS        125 s       extraction, ``6_final.gds``
==========================  ==========  ==============================================================================

The clock tree stage ran twice with the same inputs but a changed helper script, and gave the same figures both
times (20,796 cells, 2,834 buffers, 1,767 hold buffers, 3,052.8 um2); the routed database of the first run was
kept.

Scan chain order and hold buffers
---------------------------------

The chains are stitched in placement order after global placement. A first clock tree run with that order
inserted 3,039 hold buffers, 2,582 of them on scan inputs (``SI``): a hop from one flop's ``QN`` to the next
flop's ``SI`` has no logic, so any skew between the two flops shows as a hold miss. ``scan_reorder.tcl`` now puts
each chain in order of falling clock arrival at FF, in bins of 8 ps, after the tree. On the first tree's database
this left 88 ``SI`` endpoints below 0 ps at FF (worst -3.7 ps) instead of about 2,600. Their slack sits between 4
and 10 ps, so the flow's hold margin decides how many still get a buffer: with 10 ps the tree stage inserted
2,672 hold buffers, with 6 ps 1,767. The margin is 6 ps, which covers the 4 to 6 ps by which flat timing can read
hold inside a block worse than the block alone.

Final figures (6_final.odb, extracted parasitics, both corners read)
---------------------------------------------------------------------

::

    setup at SS    WNS      0.0 ps  TNS        0.0 ps  0 violating endpoints
    hold at FF     WNS      0.0 ps  TNS        0.0 ps  0 violating endpoints (propagated clocks)
    hold at SS     WNS      0.0 ps  TNS        0.0 ps  0 violating endpoints (propagated clocks)
    cells          21043 (3965 scan flops, 30 plain flops, 16 clock gates, 3081 buffers, 0 macros)
    threshold      LVT 5820  RVT 12264  SLVT 2959 (SLVT 14.1% of standard cells)
    area           3070.9 um2 of cells and macros in 4943.4 um2 of core (62.1%)

The worst setup endpoint has +178.0 ps (``read_valid`` to the deskew head register). ``scripts/level_figures.tcl``
on the same database::

    PASS hold_buffers: 2014 cells, 146.82 um2, 4.78% of standard-cell area (target under 8%)
    REPORT hold_buffer_loads: SI 1599, A 240, D 174, SE 1
    PASS slvt: 2959 of 21043 standard cells, 14.06% (target at most 35%)
    REPORT utilization: 62.12% (3070.9 um2 of standard cells over 4943.4 um2 of core), plan 58.0%

Clock latency from the flow's report at SS (``report_clock_latency`` over the registers, clock gates included):
``core_clk`` 181.2 to 241.3 ps (60.1 ps apart), ``lane_rclk`` 203.0 to 269.0 ps (66.0 ps apart), against 350 ps of
insertion and 80 ps of skew for ``lane_rclk`` and 100 ps of skew for ``core_clk``. The lane's timing views carry
this insertion as their clock tree paths (``core_clk`` 183 to 244 ps at SS, 127 to 144 ps at FF).

The utilization of 62.1% is above the outline's 58%: the 58% covers the scan-inserted cells, and the tree, the
hold buffers and the repairs add about four points.

Paths named by the review
-------------------------

From ``review_paths.txt`` of the final stage:

* B1, hold from ``phy_data`` into the PHY register: +35.3 ps at SS and +65.2 ps at FF on the worst bit
  (``phy_data[61]``), after hold repair at both corners together. The finding expected -33 ps at SS before repair.
* L2, FIFO storage to the core-side read register: setup +598.7 ps at SS and +765.9 ps at FF against the
  940 ps bound of ``set_max_delay -ignore_clock_latency``; no hold check, as ``set_false_path -hold`` states.

Scan shift
----------

``scripts/scan_shift.sh lane`` on ``6_final.v`` and the reordered chain file: 12 chains pass, 3,965 scan flops,
414 clocks, two Verilator runs and one Icarus run (60 s).

Picture
-------

``runs/lane_routed.png``.
