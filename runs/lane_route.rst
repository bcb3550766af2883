Lane: scan chains, clock trees, routing, ECO, GDS and sign-off (run L3)
=======================================================================

Run L3 took the lane from synthesis to GDS on the tree of commit 8cb2537 with the working changes that commit
3512fc1 holds for the lane (the hold margin of 6 ps and the review-path report); the review-path file's fix of
commit 03a333d came in at the final stage. The routed ECO of commit d31e79b then ran on it (below), and the views
for the top were written from the ECO's result. Eight threads, on a machine that ran the top's flow beside it.
``signoff run signoff/lane.toml`` on this layout and the tree of commit fab2c53 gave SIGNOFF PASS (see the end).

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

Sign-off and the routed ECO
---------------------------

The first whole ``signoff run`` on this layout failed six checks (21 passed):

* slack: hold in ``shift`` at SS, TT and FF, worst -82.8 ps from ``scan_in[0]`` to its chain's first flop, 16 of
  11,955 endpoints. The flow times the functional mode, where the lane's scan inputs had no delay, so the hops from
  the scan pins were never repaired; four more were the crossings' synchronizer inputs, which in shift run on
  ``scan_clk`` on both sides.
* electrical: 59 pins over the cells' 320 ps slew limit on extracted parasitics (worst 368 ps).
* crossings: no ``[[crossing]]`` entry yet; constrained: no functional delay on the scan ports; gatesim: the top
  bench judged the valid/ready rules before the first reset had acted; record: no row yet.

Fixes: ``constraints/lane_shift.sdc`` drops hold on the synchronizer inputs in shift, with its reason;
``constraints/lane_func.sdc`` gives the scan ports delays against their chain's clock; ``signoff/lane.toml`` lists
the crossings and the scan ports' budgets; the bench judges no output before cycle 8. The slew and the shift-mode
hold at the scan inputs were repaired on the routed database by ``flow/scripts/routed_eco.tcl`` (``make
lane-eco``): it loads the router's database with the shift constraints and the final report's SPEF at both
corners, repairs slew and hold with every placed cell held, destroys the wires of the 230 nets whose pins
changed, and routes again::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0046] Found 111 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 117 hold buffers.
    ECO: 118 cells added, 230 nets routed again

The ECO of this run did not yet apply the flow's dont-use list, so its 117 hold buffers are ``HB4xp67`` delay
cells, which the flow's list bars; ``routed_eco.tcl`` now applies the list. The slew repair worked on estimated
parasitics and found one net; the sign-off run after the ECO found no pin over the limit.

After the ECO the final report gives setup and hold clean at SS and FF, 21,161 cells and 62.4%;
``scripts/level_figures.tcl``::

    PASS hold_buffers: 2131 cells, 158.76 um2, 5.15% of standard-cell area (target under 8%)
    PASS slvt: 2959 of 21161 standard cells, 13.98% (target at most 35%)
    REPORT utilization: 62.37% (3083.2 um2 of standard cells over 4943.4 um2 of core), plan 58.0%

B1 after the ECO: +35.1 ps at SS and +65.2 ps at FF.

The next whole run failed only gatesim (cfg_req_ready judged in cycle 2 of one random start) and the functional
budgets of the scan ports in the configuration; after those bench and configuration fixes a gatesim run passed 24
of 24, and the last whole run (24 minutes, four jobs) ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with setup slack +73.9 ps and hold slack +5.0 ps over both modes and all corners, 3.88 mW, 90.0 mm of wire.
``runs/signoff.csv`` holds its figures.

Scan shift
----------

``scripts/scan_shift.sh lane`` on the ECO's ``6_final.v`` and the reordered chain file: 12 chains pass, 3,965 scan
flops, 414 clocks, two Verilator runs and one Icarus run (75 s).

Picture
-------

``runs/lane_routed.png``, of run L4 (it showed run L3 before).

Run L4: the lane rebuilt from a clean checkout
---------------------------------------------

``make signoff`` on a clean clone of commit aa8e71d, in an empty build folder, eight threads, started at 15:55 UTC
beside other runs, rebuilt the lane from synthesis with the committed flow: the functional constraints with the scan
port budgets from the floorplan on (run L3 took them only at the final stage), and the routed ECO with the flow's
dont-use list. Stage times from ``stamps/runtimes.txt``: synthesis 41 s, floorplan to placement 8 minutes, tree
141 s, global route 267 s, detailed route 2,394 s, final report 161 s, ECO 1,304 s, views 47 s, typical view 23 s;
1 hour 20 minutes in all.

The flow's final report before the ECO gave setup and hold clean at SS and FF with 21,198 cells, SLVT 14.0% and
62.3%. The ECO (``routed_eco.txt``) added 141 cells (the hold repair in shift mode found 131 endpoints and put in
141 ``BUFx2``) and routed 282 nets again.

``signoff run signoff/lane.toml -j 4 --record`` on that build, from a second clone of the same commit, 25 minutes::

    SIGNOFF PASS lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup slack +139.6 ps and hold slack +3.5 ps over both modes and all corners, 3.88 mW, 89.8 mm of wire, IR drop
0.225%, no DRC marker outside the 14 rules that stock blocks break (36 of 60 windows), LVS clean. ``runs/signoff.csv``
now holds these figures. An earlier whole run on the same build without ``--record`` failed only the record check,
on the setup slack that the committed figures of run L3 gave (+73.9 ps).

Figures (``scripts/level_figures.tcl`` on ``6_final.odb``)::

    PASS hold_buffers: 2324 cells, 169.42 um2, 5.48% of standard-cell area (target under 8%)
    PASS slvt: 2966 of 21339 standard cells, 13.90% (target at most 35%)
    REPORT utilization: 62.55% (3092.0 um2 of standard cells over 4943.4 um2 of core), plan 58.0%

Clock latency at SS after routing (final report): ``core_clk`` 180.3 to 240.3 ps, ``lane_rclk`` 205.5 to
266.7 ps. Review paths (``review_paths.txt``): B1, hold from ``phy_data`` into the PHY register, +31.5 ps at SS and
+64.8 ps at FF; L2, setup from FIFO storage to the core-side read register, +603.1 ps at SS and +770.0 ps at FF
(the L2 hold report finds no path, as the storage is written on ``lane_rclk`` and read on ``core_clk``).
