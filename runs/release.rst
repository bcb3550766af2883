make signoff from a clean checkout (runs L4 and T5)
===================================================

``make signoff`` ran on a clean clone of commit aa8e71d, in an empty build folder on the project's cache disk, with
eight threads a stage as the Makefile pins them, started at 15:55 UTC. The target builds the lane to its views
(run L4), then the top to GDS (run T5), then runs the sign-off command at both levels and the project's scripts.
Other runs shared the machine: a detailed-routing trial of run T4's database until 17:35 (seven threads), the lane
sign-off runs below (four jobs), the benches' mutant runs (three) and one CI run (three).

Lane (run L4)
-------------

========================  ==========  =====================================================================
Stage                     Time        Result
========================  ==========  =====================================================================
synthesis to placement    9 min       19,374 cells synthesized
clock tree                141 s
global route              267 s
detailed route            2,394 s     no violation left
final report              161 s       setup and hold clean at SS and FF, 21,198 cells, 62.3%
routed ECO                1,304 s     141 hold buffers on the shift-mode scan hops, 282 nets routed again
views                     70 s        LEF, slow, fast and typical Liberty, one session each
========================  ==========  =====================================================================

``signoff run signoff/lane.toml`` on this build gave SIGNOFF PASS (``runs/lane_route.rst``, run L4).

Top (run T5)
------------

========================  ==========  =====================================================================
Stage                     Time        Result
========================  ==========  =====================================================================
synthesis                 122 s       54,290 cells (the flow's count, as in run T4)
floorplan                 179 s       the macros on the routing tracks (lanes by -24 to +18 nm in x, memories
                                      by -6 to +18 nm in y) before the power grid
global placement          661 s       ``Scan stitch: 15689 flops in 40 chains``
placement                 767 s       54,617 cells, 57.9%; setup WNS -93.4 ps at SS with ideal clocks (29
                                      endpoints, the tag-match read-back), hold at FF -37.5 ps before repair
clock tree                1,713 s     8,381 hold buffers (11,306 in run T4 at a margin of 10 ps); 66,080 cells,
                                      59.1%; setup WNS -67.1 ps (``cap_tready`` to the capture output's clock
                                      gate, the one endpoint below -0.3 ps); hold clean at SS and FF on
                                      placement parasitics
global route              853 s       no overflow, 796 mm; no repair (config.mk); setup WNS -88.5 ps (122
                                      endpoints), hold -29.5 ps at FF (488) and -36.9 ps at SS (33) on
                                      global-route parasitics
========================  ==========  =====================================================================

The tree: latency at SS from 282.7 ps (the lane pins) to 699.2 ps after the tree, against the plan's 600 ps of
insertion (727.1 ps in run T4). Memory clock offsets at SS on placement parasitics, intent -80 ps (estimates, on
the memories' typical-only views): -84.3, -79.3, -77.6 and -86.3 ps at the four SRAMs, -97.7 ps at the credit
register file and -66.4 ps at the sequence register file, so five of six within 15 ps of the intent.

Detailed routing of the top began at 18:27 on eight threads. Its pin access took 9 minutes; its first pass ended
with 28,838 violations after 41 minutes at a peak of 25.4 GB (run T4's database: 29,412). The passes then left
4,275, 2,994, 92, 20, 9, 9 and 0 violations; the router ended at 21:13 with none left, after 2 hours 40 minutes
of passes at a peak of 27.0 GB. The first three passes took most of the time (41, 53 and 38 minutes).

Sign-off checks on the top before routing
-----------------------------------------

While the router ran, the sign-off command was run on T5's global-route database, on commit aa8e71d's
configuration where not said otherwise:

- ``signoff run signoff/tracker.toml --early .../5_1_grt.odb``: lock, placement (taps), exceptions and sdc passed;
  constrained failed in shift mode with ``8 register clock pins have no clock: u_lane0/lane_rclk, ...``. The lanes'
  views are written in func mode, so their PHY-side arcs count from the ``lane_rclk`` pin, which the shift
  constraints left without a clock. ``constraints/tracker_shift.sdc`` now puts ``scan_clk`` on the ``lane_rclk``
  ports as well, and the same early run (on run T4's global-route database, which has the same ports and
  instances) passes all five checks.
- A copy of ``signoff/tracker.toml`` with ``files.odb`` pointed at the global-route database (kept out of the
  repository), ``--only structure,crossings,size,equiv``: size, equiv and crossings passed; structure failed on 23
  constant outputs and 6 unread inputs, all of them reserved bits of the interface (response bits [60:56] and
  trigger record bits [63:48] and [127:126] at 0, request bits [61:56] ignored). ``signoff/tracker.toml`` now lists
  them under ``[[allow]]`` with that reason, and structure passes (7 of 7).
- The same copy, ``--only macros,grid,rtl,gatesim``: all four passed (gatesim 24 of 24 in 405 s, rtl 7 of 7 in
  946 s).

These are not the whole sign-off run: slack, clocks, electrical, power, drop, routing, DRC and LVS need the routed
top.

Time of a release
-----------------

At eight threads a stage, the lane takes 1 hour 20 minutes to its views and the top about 1 hour 15 minutes to global
routing. The top's detailed routing then needs several passes of 30 to 60 minutes each, and the whole sign-off run
of the top and the project's scripts follow. ``make signoff`` from a clean checkout therefore takes well over six
hours as it stands, so this run could not end within the session that started it; the stop ends it, and its
stages that had finished keep their stamps. The top's router is what sets the time: T5's placement picture
(``runs/tracker_placed.png``) shows the standard cells packed at the placement density of 0.60 into the middle
of the band, between the second and third SRAM, while the west and east ends of the band stay nearly empty (about
11,100 um2 of standard cells after the tree, in about 51,300 um2 of core free of macros).

Measured since: run T7 at a density of 0.45 routed in 2 h 26 min (8,770 s) against T5's 2 h 48 min, its global
route took 27 minutes with the hold repair, and a tree step that hangs the lanes on their own taps takes about 23
minutes more; T5's whole sign-off run took 1 h 40 min at four jobs beside a router. ``make signoff`` now runs the
lane's sign-off parts beside the top's build and the top's parts side by side, and takes the threads of every stage
from ``NUM_CORES`` on its command line; it must start at the beginning of a session.

Trial T6: placement density 0.45
--------------------------------

A trial from the top's floorplan to global routing in a scratch work folder, with ``PLACE_DENSITY=0.45`` on
make's command line and seven threads, beside T5's router. It ran on the tree of commit 7f8398c, whose RTL has the capture
gate change (eight gates at the capture data register, the one RTL change after the freeze), and on the lane views
of run L3 (the working build's), so it differs from T5 in three things, and its figures compare only roughly:

==========================  ===========================================  ===========================================
After                       T5 (0.60)                                    T6 (0.45)
==========================  ===========================================  ===========================================
global placement            HPWL 481 mm                                  HPWL 511 mm
placement                   setup -93.4 ps (29 endpoints), SLVT 8.0%     setup 0.0 ps, SLVT 11.4%
clock tree                  setup -67.1 ps (3), 66,080 cells             setup -38.7 ps (5), 65,989 cells
global route                setup -88.5 ps (122), hold -29.5 ps at FF    setup -34.5 ps (39), hold -19.2 ps at FF
                            (488) and -36.9 ps at SS (33), 796 mm        (263) and -40.9 ps at SS (23), 846 mm
==========================  ===========================================  ===========================================

``runs/tracker_placed_t6.png`` is T6's placement: the middle of the band is less dense, and the cells reach further
west and east of the register files. Global routing had no overflow in either run; M2 usage rose from 19.7% to
22.9%. The flow's placement density is now 0.45. Whether the router leaves fewer violations at 0.45 is for the
next top run to show. The memory clock taps of T6 came out at -85.7, -76.7, -99.3, -45.6, -88.7 and -84.5 ps
(SRAMs 0 to 3, credit and sequence register files; estimates): the attach script's search varies from run to run.

After routing
-------------

The route stage (detailed routing and fill) took 10,092 s. The final report's summary on extracted parasitics, one
SPEF read for each corner (``final_summary.txt``, written at 21:28)::

    setup at SS    WNS    -54.9 ps  TNS    -1686.2 ps  93 violating endpoints
    hold at FF     WNS    -29.2 ps  TNS    -3236.8 ps  637 violating endpoints (propagated clocks)
    hold at SS     WNS    -38.7 ps  TNS     -279.1 ps  42 violating endpoints (propagated clocks)

``scripts/level_figures.tcl`` on the routed ``6_final.odb``::

    PASS hold_buffers: 8381 cells, 610.97 um2, 5.50% of standard-cell area (target under 10%)
    PASS slvt: 4979 of 66066 standard cells, 7.54% (target at most 35%)
    REPORT utilization: 59.14% (11108.9 um2 of standard cells and 46992.1 um2 of macros over 98246.6 um2 of core)

The GDS, the image and the sign-off parts of ``make signoff`` had not run when the session stopped; the stop ended
the run during the final report's pictures.

T5 after the stop: GDS, routed ECO, whole sign-off run
------------------------------------------------------

The following session took T5 on from the stamps that the stop had left, so this part is not one clean run. In the
same build folder (commit aa8e71d), ``make tracker-final LANE_VIEWS_TARGET=`` kept every stage up to routing and ran
the final stage again: 774 s, the final report as above and ``6_final.gds`` (145 MB, the lane's GDS merged).

The sign-off command and the routed ECO then ran on a copy of that build, in a work tree of commit aa8e71d with four
later commits applied that change no design file: the shift constraints with ``scan_clk`` on the lane clock ports,
the reserved port bits under ``[[allow]]``, the routed ECO stage (``make tracker-eco``), and the scan shift
simulation's 10 ps clock-to-output.

Routed ECO (stopped)
~~~~~~~~~~~~~~~~~~~~

On the final report's SPEF at both corners the ECO found 8 nets over the slew limit (up to 343.0 ps against 320 ps)
and repaired them with 10 buffers; hold repair at SS and FF then found 1,957 endpoints and inserted 1,727 hold
buffers, after which its own timer read hold +6.0 ps. 3,383 nets lost their wires for the router. Detailed routing
of the changed nets took 40 minutes to the end of its first pass (3,851 violations, 29 GB) and then stopped::

    [ERROR DRT-1231] Pin u_trigger.g_entry\[15\].value\[24\]$_DFF_P_/SE does not have access point

That scan-enable pin's net was not one the ECO had touched; a new hold buffer stood beside the flop. The ECO now
routes again the nets of every cell beside a new cell (``ECO_NEIGHBOUR_UM``), and the top repairs hold after global
routing as well, so that most hold buffers are laid by the router (run T7, ``runs/tracker_t7.rst``). No GDS of an
ECO'd T5 exists; everything below is T5 as routed.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/tracker.toml -j 4`` on T5 as routed, both modes, with the lock compared, from 23:21 to
01:03 (drc 5,989 s on 203 of the die's 1,012 windows), beside T7's router::

    SIGNOFF FAIL tracker (not signed off): 23 passed; failed: rtl, ir, clocks, electrical, levels, record; open: slack

Passed: lock, size, placement, design, structure, grid, equiv, crossings, lvs (metal and vias traced to the cells'
pins; the kit has no LVS deck), parasitics, corners, power (67.9 mW, an estimate on the memories' and lanes' stated
power), macros, bench (24 of 24), coverage, routing, exceptions, constrained, sdc, gatesim (24 of 24 on the
synthesized and final netlists), mutants, drc and goals. The failures:

============  =========================================================================================================
Check         What failed (T5 as routed)
============  =========================================================================================================
slack         func: setup -54.9 ps at SS (93 endpoints), hold -38.7 ps at SS (43), -33.0 ps at TT (140), -29.2 ps at FF
              (632), output hold -1.6 ps at FF (4 ``scan_out`` pins). shift: output hold -241.4 ps at SS at the top's
              ``scan_out`` pins behind the lanes' chains (48 pins), hold -42.1 ps at SS from ``cfg_req_data`` to its
              input registers (51 endpoints)
electrical    slew over 320 ps at 36 pins at SS (worst 462.3 ps at a bonder's scan input), 2 at TT, 1 at FF; five
              ``scan_in`` ports (130 to 134) meet their chain's first flop with no buffer between
clocks        port skew at SS 86.9 ps against 47.1 ps (315 of 574 port registers), 65.2 ps at TT, 53.2 ps at FF
ir            static drop 5.70% on VDD and 4.50% on VSS against 2%, at the sequence register file; the credit
              register file 5.29%, the cells beside them about 4.3%
rtl           24 outputs, 5,553 registers and 64 lane inputs unmatched; see below
levels        no sign-off run of the lane in this build folder (the lane's GDS is run L4's, signed off in its own folder)
record        ``runs/signoff.csv`` has no row for the top yet
============  =========================================================================================================

The ``rtl`` check took 3,978 s here against 946 s on T5's global-route database in the earlier session, where it
passed, and this time it went on to read an optimised copy of the RTL whose merged registers (``cap_tkeep`` among
them) it could not pair. The equivalence with the synthesized netlist and both gate-level bench runs passed, so the
failure is not taken as a functional difference. Run alone afterwards on the same build and configuration
(``signoff run signoff/tracker.toml --only rtl``, with the router still running beside it), the check passed 7 of 7
in 809 s, with 111 of 49,279 compare points resting on 20,000 random cycles, as on the global-route database. The
check's verdict thus changed with the load on the machine; ``signoff/pending`` lists it as a tool item.

The drop sits where the two register files draw 2 mW each (the limits' figure) through their M4 supply pins, which
only the core grid's M5 straps cross, at a 5.4 um pitch over a macro 8.36 um wide. A denser grid over the memories is
the change this calls for; it is not built yet.

Project scripts on T5
~~~~~~~~~~~~~~~~~~~~~

- ``scripts/scan_shift.sh tracker`` on T5's final netlist (lanes as L4's final netlist): 136 chains passed, 0
  failed; Verilator build 359 s, four-state build and run 457 s.
- ``scripts/level_figures.tcl`` on ``6_final.odb``: hold buffers 8,381 cells, 5.50% of standard-cell area; SLVT
  7.54%; utilization 59.14%.
- ``scripts/flat_timing.sh`` (both routed netlists, the lane's SPEF under each lane, func and shift, SS and FF). Its
  first run printed 1,526 and 1,990 warnings a session of joined-SPEF nodes "not connected" to their nets: the join
  gave a coupling capacitance at a lane pin to the other net's node. The script now joins such a capacitance onto
  the lane pin's node, and stops on any SPEF node that OpenSTA cannot place (two new cases). Run again with the
  fixed script, no such warning was left, and it gave:

  ======  ======  ==========  ===========  ==========  ==========
  Mode    Corner  Setup WNS   Setup count  Hold WNS    Hold count
  ======  ======  ==========  ===========  ==========  ==========
  func    SS      -54.9 ps    93           -58.7 ps    60
  func    FF      +187.9 ps   0            -42.6 ps    684
  shift   SS      -2,842.8    16           -80.4 ps    433
  shift   FF      -2,524.9    16           -29.2 ps    889
  ======  ======  ==========  ===========  ==========  ==========

  ``core_clk`` over both levels' 31,539 flip-flops: insertion 716.2 ps at SS (409.4 at FF) against 600 ps, skew
  200.6 ps against 100 ps. The ``lane_rclk`` trees pass (268.5 ps, 25.2 ps). Memory clock offsets at SS against the
  -80 ps intent: -124.4, -87.9, -95.7 and -121.5 ps at the SRAMs, -83.2/-84.1 ps at the credit register file and
  -50.9/-51.7 ps at the sequence register file, so four of eight pins miss by more than 15 ps (estimates: the
  memories' views are typical only). The tree stage's estimate had been -85.0 to -67.4 ps; the routed wires from
  each memory's buffer to its pin moved them. The routed ECO now moves each memory's buffer to the tap that puts
  the extracted offset nearest the intent (``macro_clock_retap.tcl``); a dry run on T5's SPEF gave -87.9 to -69.9 ps.

  The shift-mode setup misses of 2.8 ns are on ``lane_rst_n_5`` to the first stage of lane 5's core-side reset
  synchronizer (16 endpoints, the lanes' reset synchronizers). The lane's shift constraints bound that asynchronous
  path at 940 ps with ``-ignore_clock_latency``, and the top's give the lane reset ports 3 ns of input delay against
  ``scan_clk``; read flat, the two add up. Sign-off's own run, which times the lanes by their views, has no such
  miss. The two levels' shift budgets for this asynchronous input are not made consistent yet; the figure is listed
  as a miss of the constraints across levels.


make signoff on commits 051482b and 13218d0
-------------------------------------------

Two more runs of ``make signoff NUM_CORES=12``, each on a clean clone of main in an empty build folder under the
cache disk, with a copy of the specification's lock beside it. Other runs shared the machine: the trials of
``runs/tracker_clock_balance.rst`` (one to four threads) and one CI run.

Commit 051482b, started 03:53 UTC:

- the lane rebuilt to its views in 4,020 s, and its sign-off gave SIGNOFF PASS (27 passed; the record check holds
  its figures within 2% of run L4's: setup +144.5 ps against L4's +139.6 ps at eight threads, hold +3.5 ps, 21,339
  cells); hold buffers 5.48%, SLVT 13.90%; the lane's scan shift simulation passed;
- the top stopped in global placement at 05:14, after 8 min 25 s of its stage: ``[ERROR EST-0104] inconsistent
  parasitics state`` as the new port buffers went in after the chains were stitched, on parasitics estimated before
  the stitch. The step reproduced the error on this run's database, and passed with a fresh estimate ahead of it
  (``Port buffers: 41 inserted``); commit 13218d0 has the fix.

Commit 13218d0, started 06:03:33 UTC:

========================  ==========  =====================================================================
Step                      Time        Result
========================  ==========  =====================================================================
lane to its views         3,849 s     detailed route 27 min 47 s at twelve threads
lane sign-off             1,568 s     SIGNOFF PASS, 27 passed, the same figures as on 051482b (beside the
                                      top's build)
lane scan shift           584 s       the shift simulation and its failing cases pass
top synthesis             127 s
top floorplan             172 s
top global placement      632 s       ``Scan stitch: 15689 flops in 40 chains``, ``Port buffers: 41 inserted``
top placement             807 s
========================  ==========  =====================================================================

The top's tree stage stopped at 08:05 after 28 min: the clock balance (749 buffers, arrivals 391.3 to 516.2 ps made
467.1 to 531.1 ps), the lanes and memories hung, the chains reordered, then ``Clock gates: 28 to SLVT for their
enables' setup`` and ``[ERROR EST-0104] inconsistent parasitics state`` at the repair that follows. The swaps had
changed cells under the last estimate. On the balanced tree of ``runs/tracker_clock_balance.rst`` the same sequence
gave the same error, and passed with an estimate after the swaps (``gate_vt.tcl`` now ends with one; commit
below). The first session's single test of the swap had run no repair after it.

The run was then taken on in the same build folder on the fixed commit: the stage hashes keep every stage whose
inputs are unchanged (the lane, and the top to its placement), so the top's tree stage is the first to run again.

Taken on at 08:17:57 on commit 01bd869 (``make signoff NUM_CORES=12`` again in the same folder): ``inputs unchanged,
stage kept`` for every lane stage and the top's synthesis, floorplan, global placement and placement; the lane's
sign-off ran again (1,491 s, SIGNOFF PASS, 27 passed) and its scan shift simulation (556 s) beside the top.

========================  ==========  =====================================================================
Step                      Time        Result
========================  ==========  =====================================================================
top clock tree            2,126 s     ``Clock balance: 749 buffers``, arrivals 391.3 to 516.2 ps made 467.1
                                      to 531.1 ps before the lanes and memories; ``Clock gates: 28 to SLVT``;
                                      10,059 hold buffers; 68,236 cells, 59.4%, SLVT 9.9%; setup at SS -29.4
                                      ps (6 endpoints, all ``cap_tready`` to the capture output gates'
                                      enables), hold clean at SS and FF on placement parasitics
========================  ==========  =====================================================================

The lanes' registers came within -5.8 to +7.4 ps of the mean (497.4 ps). The memory offsets at SS (intent -80 ps,
estimates on the memories' typical-only views): -67.0, -80.8, -78.9 and -77.5 ps at the SRAMs, but -39.8 and
-46.8 ps at the credit and sequence register files, whose taps (``clknet_leaf_24_clk`` for both) were the nearest
of the four tried; those two miss the 15 ps tolerance. The global-route stage began at 09:00; the session's stop
ended it, and the run was taken on from that stage.

Taken on at 09:38:14 on commit c0a6bb9 (README, record and pending rows only since 01bd869): every stage up to the
top's tree kept; the lane's sign-off ran again beside the top (1,379 s, SIGNOFF PASS, 27 passed). The top's hold
repair after global routing was then read as stalled: from iteration 380 its table showed one endpoint,
``u_state_pipeline.update_value[11]/SI``, at -3.742 ps, with the total equal to it, while the repair went on adding
a buffer an iteration. The run was stopped at 10:01 and restarted on commit cfb99ec, which capped the repair at
1,000 iterations; that run went past iteration 1,800, and was stopped at 10:30. The reading was wrong: the table
shows real slack, not slack against the 12 ps margin, and the repair walks every endpoint below the margin once,
with about one buffer each (on the trial tree 5,354 buffers for 5,283 endpoints; on a lane's tree with a 40 ps
margin, 4,080 buffers in 5,720 iterations for 5,723 endpoints). ``-max_iterations`` does not bound it. Commit 793bc79
puts the repair back as on c0a6bb9. Commit cfb99ec's other change stands: the lane resets are asynchronous in the
top's shift-mode constraints (below), which only sign-off and flat timing read.

Taken on again at 10:34:14 on commit 950ec71 (the top's sign-off at eight jobs), with every stage up to the top's
tree kept: the lane's sign-off gave SIGNOFF PASS again (1,263 s), and its figures (1 s) and scan shift simulation
(318 s) passed. The top's hold repair after global routing had reached iteration 4,950 of about 5,777 endpoints
below the margin at 11:10. The sitting ended at about 11:19 with the machine it ran on, and its build folder went
with it, so this run has no result past the top's tree stage.

Lane resets in the top's shift-mode constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of T5 missed shift-mode setup by 2.8 ns on ``lane_rst_n_k`` to the first stage of each lane's reset
synchronizers, where the top's 3 ns tester budget for that input added to the lane's own 940 ps bound. Commit
cfb99ec makes the lane resets asynchronous in the top's shift-mode constraints, as they are in its func-mode
constraints and in the lane's shift-mode constraints: input delay 0 against ``scan_clk``, a 940 ps bound with
``-ignore_clock_latency`` to the lane pins, and no hold relation there. Two runs on T7's routed databases (not the
release's):

- ``scripts/flat_timing.sh`` with ``MODES=shift`` on T7's and its lane's routed netlists and SPEF: setup +838.6 ps
  at SS and +886.6 ps at FF (no endpoint below zero), the worst path through a lane pin being ``lane_rst_n_0`` to
  the first stage of lane 0's core-side reset synchronizer, against -2,842.8 ps in T5's flat run. The top's bound
  to the lane pins is not a valid endpoint in the flat netlist (16 warnings, STA-1551), so flat timing bounds the
  path by the lane's own exception alone.
- ``signoff run signoff/tracker.toml --only sdc,constrained,exceptions`` on T7's build with the new constraints:
  3 passed; the sdc check notes that ``core_rst_n`` and the eight lane resets are timed by ``set_max_delay`` alone,
  with no port budget.

The same flat run shows shift-mode hold misses at FF of up to -38.9 ps (407 endpoints, T7) from the top's
``scan_in`` and ``phy_data_k`` ports to the lanes' first registers. In shift mode each lane's root multiplexers
pass its ``scan_clk`` pin, and the top drives the eight lanes' ``scan_clk`` pins from the port through one
placement buffer (BUFx5, 90 fF of wire) with no tree: the worst path's capture clock reaches lane 0's register at
431.6 ps, 230.5 ps of it on that wire into the lane's input buffer, against the 350.5 ps of the reference
register from which the ports' budgets count. The lane's timing views are written in func mode, where those
registers are clocked from the ``core_clk`` and ``lane_rclk`` pins, so sign-off at the top, which reads the views,
does not time the ``scan_clk`` pins' wire; only flat timing does. A balanced drive of the lanes' ``scan_clk``
pins is not built yet (it has since run in the tree-stage trial T9 below). The D-pin checks from ``phy_data_k`` do
not stand in shift, since with ``scan_en`` at 1 the scan flop's next state does not depend on D
(``runs/lane_scan_clock.rst``); the ``scan_in`` misses stand.

make signoff on a new machine (runs L5 and T8)
----------------------------------------------

The cache disk that held the earlier runs' build folders did not survive a change of machine, so ``make signoff
NUM_CORES=12`` started again from an empty build folder, on a clean clone of commit 950ec71, at 11:18:02 UTC. The
clone took commit 9664b17 (the capture data register on load multiplexers) at 11:20:38, while the lane was in
global placement and before any of the top's stages, and commit 8b61ece (the top's sign-off at twelve jobs) at about
11:52; the lane's stages hash only the lane's sources, so the whole run stands on 8b61ece's tree. The lane's
sign-off ran before a copy of the specification's lock was put beside the clone, so its lock check is not
applicable there; ``signoff run signoff/lane.toml --only lock`` on the same build then passed (2 of 2). A CI run
shared the machine for 19 minutes at the start of the top's build.

========================  ==========  =====================================================================
Step                      Time        Result
========================  ==========  =====================================================================
lane synthesis to place   371 s       19,374 cells synthesized
lane clock tree           115 s
lane global route         182 s
lane detailed route       1,570 s
lane final report         140 s
lane routed ECO           1,158 s     141 hold buffers, 1,274 nets routed again; setup +144.49 ps at SS
lane views                76 s        LEF, slow, fast and typical Liberty, one session each
lane to its views         3,613 s     (the make step, all of the above)
lane sign-off             1,514 s     SIGNOFF PASS, 26 passed, lock not applicable (above); the record check
                                      holds its figures within 2% of run L4's
lane figures              2 s         hold buffers 5.48%, SLVT 13.90%, utilization 62.55%
lane scan shift           620 s       12 chains shift, and the script's failing cases fail
top synthesis             129 s       54,427 cells (sign-off's size check on this netlist: 54,413, passes)
top floorplan             164 s
top global placement      688 s       ``Scan stitch: 15689 flops in 40 chains``, ``Port buffers: 41 inserted``
top placement             805 s       setup -66.1 ps at SS (270 endpoints, ideal clocks), 54,828 cells, 58.0%
top clock tree            2,540 s     ``Clock balance: 601 buffers``, 10 clock gates to SLVT, 10,699 hold
                                      buffers; 69,225 cells, 59.5%, SLVT 7.5%; setup at SS -37.8 ps (226
                                      endpoints), hold clean at SS and FF on placement parasitics
top global route          4,179 s     no overflow (16.5% of the tracks); 20 slew repairs; 5,132 hold
                                      buffers for 5,981 endpoints below the 12 ps margin; 74,377 cells, 59.9%;
                                      setup at SS -85.7 ps (303 endpoints), hold clean, on global-route
                                      parasitics
========================  ==========  =====================================================================

The lanes' registers came within -8.7 to +11.0 ps of the top's mean arrival (497.0 ps at SS). The memory offsets
(intent -80 ps, estimates on the memories' typical-only views) were -67.8, -87.5, -70.3 and -90.2 ps at the SRAMs
and -107.5 and -107.4 ps at the two register files, which both hung on ``clknet_leaf_12_clk``: the register files
now miss early, where on 01bd869 they missed late (-39.8 and -46.8 ps), and the SRAM of stream 3 misses by 10.2 ps
against a 15 ps tolerance only narrowly. The tap choice in ``macro_clock_attach.tcl`` moves by tens of picoseconds
with small changes of the tree, and is the next thing to fix there.

The capture data register on load multiplexers brought ``cap_tready`` to 256 selects through a buffer tree, and
the tree stage's setup repair started at -128.1 ps on that path (332 endpoints below zero) and stopped at -54.9 ps
(``RSZ-0062``). After the stage's hold repair and legalization it read -29.9 ps on it, against -29.4 ps at the
eight gates' enables on 01bd869, so the change gained nothing at this stage, and spread the miss from six
endpoints to about fifty; unlike the gates, those cells can be resized and swapped by later repairs. The worst
path of the stage is elsewhere, stream 0's front-end queue slots from its extractor's cursor (-37.8 ps, 13 levels),
which 01bd869's tree stage did not show.

After global routing the worst setup path is the arbiter's slot entries from the state pipeline's clear count
(-85.7 ps, 9 levels), then stream 0's front-end queue (-72.2 ps) and stream 1's extractor (-58.3 ps); the capture
data register has seven of the 60 worst endpoints. The stage repairs slew and hold only, so setup there reads the
global router's parasitics and the hold buffers. Detailed routing began at 14:40.


Trial T9: the tree stage with the memory buffers at their pins and the lanes' scan clock chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two tree-stage changes of ``runs/memory_clock_buffers.rst`` and ``runs/lane_scan_clock.rst`` ran through the
whole tree stage once, on a copy of this run's build up to the top's placement, on the tree of commit 3e384bc with
the RTL of 8b61ece (``make lane-views``, which kept every lane stage but the views, then ``make tracker-cts
LANE_VIEWS_TARGET= NUM_CORES=12``, beside T8's detailed route). The stage took 3,509 s.

=============================  ==========================  ==========================
After the tree stage           T8 (release)                T9 (trial)
=============================  ==========================  ==========================
setup at SS                    -37.8 ps, 226 endpoints     -23.9 ps, 166 endpoints
hold at FF                     clean                       -2.2 ps, 1 endpoint
hold buffers                   10,699                      10,089
cells                          69,225                      68,687
memory offsets at SS           -67.8 to -107.5 ps          -69.5 to -75.1 ps
lanes' scan_clk registers      80 to 149 ps late           -5.0 to +11.2 ps from the top's mean
=============================  ==========================  ==========================

Figures are on placement parasitics, and the memory offsets rest on the memories' typical-only views (estimates).
The worst path is now ``cap_tready`` into the capture data register's load multiplexers (58 of the 60 worst
endpoints), then the arbiter's slot entries (-22.7 ps). The front-end queue paths of T8's tree stage are gone,
which we put down to the placement of the new buffers, not checked path by path. The eight lanes' scan_clk chains
took 73 buffers. Neither change has been routed.


make signoff on commit 5562556 (runs L6 and T10)
-----------------------------------------------

The machine was replaced again before this run, and its cache disk was empty, so T8's detailed route and T9's
trial were lost. ``make signoff NUM_CORES=12`` started at 16:38:51 UTC on a clean clone of commit 5562556 in an
empty build folder, with a copy of the specification's lock beside the clone from the start. A CI run shared the
machine for its first 21 minutes, and trial T11 (``runs/capture_pins.rst``) ran beside it at four threads from the
top's placement on.

========================  ==========  =====================================================================
Step                      Time        Result
========================  ==========  =====================================================================
lane to its views         3,752 s     the make step: synthesis to GDS, the routed ECO and the four views
lane sign-off             1,332 s     SIGNOFF PASS, 27 passed with the lock compared (run L6); the record
                                      check holds its figures within 2% of run L4's
lane figures              1 s         hold buffers 5.48%, SLVT 13.90%, utilization 62.55% (as L5)
lane scan shift           594 s       12 chains shift, and the script's failing cases fail
top synthesis             119 s       54,427 cells
top floorplan             124 s
top placement             1,189 s     ``Scan stitch: 15689 flops in 40 chains``, ``Port buffers: 41
                                      inserted``; setup -66.1 ps at SS (270 endpoints, ideal clocks),
                                      54,828 cells, 58.0%, as T8
top clock tree            3,239 s     ``Clock balance: 601 buffers``, 9 clock gates to SLVT; setup -23.9 ps
                                      (166 endpoints), hold -2.2 ps at FF (1), 68,687 cells, 59.5%: the
                                      figures of trial T9
top global route          3,824 s     no overflow (16.5%); 20 slew repairs; 5,056 hold buffers for 5,812
                                      endpoints (15,145 in all, 9,434 of them ahead of an SI pin); 73,763
                                      cells, 59.8%, SLVT 7.2%; setup at SS -89.9 ps (198 endpoints), hold
                                      clean at SS and FF, on global-route parasitics
top detailed route        4,699 s     no violation left after seven passes (22,418 after the first, 2,808,
                                      1,599, 24, 1, 1, 0), peak memory 31.5 GB
top final report          575 s       on extracted parasitics: setup at SS -73.9 ps (139 endpoints), hold at
                                      FF -5.6 ps (8), at SS clean
top routed ECO and GDS    658 s       ``Threshold swaps by flow/scripts/routed_eco.tcl: 199 to SLVT for
                                      setup, 1 to a slower flavour for hold``; final report again: setup at SS
                                      -24.3 ps (78 endpoints), hold at FF -3.8 ps (7), 73,763 cells, 59.8%,
                                      SLVT 7.4%; GDS streamed
top to its GDS            14,517 s    the make step, all of the top's stages above
top figures               5 s         hold buffers 15,145 cells, 9.36% of standard-cell area (target under
                                      10%); SLVT 7.42%; utilization 59.83%
floorplan check           4 s         all items pass
four-state check          2 s         ``XCHECK PASS``, 0 of 7 control outputs unknown
========================  ==========  =====================================================================

This machine ran the top's placement in 20 minutes against T8's 25, and the rest at about T8's pace. After the
routed ECO every one of the 60 worst setup endpoints is ``cap_tready`` into the capture data register (-24.3 ps),
the path that commit d98860c's pin order addresses (``runs/capture_pins.rst``); the arbiter's slot entries, which
were the worst after global routing and in the final report before the ECO (-73.9 ps), are no longer among those
60 (78 endpoints are below zero, and the report lists 60). The worst hold miss at FF is stream 3's front-end queue into the state pipeline's write
time register (-3.8 ps). The routed layout is ``tracker_routed_t10.png``.

After global routing the worst paths are the arbiter's slot entries from the state clear's counter (-89.9 ps, 9
levels; the RTL change of commit b0fd9dd takes the enable off the round robin), stream 1's extractor from its
cursor word into ``frag_wr_valid`` and the cursor and start registers (-59.6 ps, 12 levels, with a BUFx2 driving
26 loads at 168 ps slew in the middle), and stream 0's reassembly entry count into its entry data (-39.7 ps).
``cap_tready`` is not among the 60 worst endpoints. The stage repairs slew and hold only.

The top's parts of ``make signoff`` started once its GDS was written (21:43 UTC). Those that finished before this
record was written:

- flat timing (``scripts/flat_timing.sh``, exit 0): func setup -31.9 ps at SS (135 endpoints), hold +11.6 ps at
  SS and -4.2 ps at FF (11, the worst ``scan_in[21]`` into lane 1's FIFO read register's SI pin); shift setup
  +838.6 ps, hold +4.4 ps at SS and -5.6 ps at FF (36, the worst ``phy_data_0[50]`` into lane 0's PHY register, a
  D-pin check, ``runs/lane_scan_clock.rst``). ``core_clk`` over both levels' 31,539 flip-flops: insertion 528.0 ps
  and skew 79.8 ps at SS, 331.6 and 73.5 ps at FF (targets 600 and 100 ps, met); each ``lane_rclk`` 268.5 ps and
  25.5 ps at SS. The lanes' ``scan_clk`` in shift: 104.5 ps of skew at SS, 73.5 ps at FF (no target). Memory clock
  offsets at SS against -80 ps (estimates): -87.8, -62.0, -66.8 and -97.5 ps at the SRAMs, -50.9 and -51.9 ps at
  the credit store's read and write clocks and -73.9 and -74.8 ps at the sequence store's; the stream 1 and 3
  SRAMs and both credit store pins miss the 15 ps tolerance, so 22 of the script's 26 targets pass. The routed
  offsets moved by up to 24 ps from the tree stage's estimates (-69.5 to -75.1 ps).
- scan shift (``scripts/scan_shift.sh tracker``, exit 0): 136 chains, 15,689 scan flops, ``136 passed, 0 failed``;
  Verilator build 241 s, four-state build and run 463 s.
- ``signoff run signoff/tracker.toml -j 12``, first groups: lock, size, placement, structure, grid, equiv,
  design, bench, coverage, parasitics, corners, crossings, gatesim, macros, power and lvs pass. ``ir`` passed its
  two measured items (static drop 1.59% on VDD and 1.23% on VSS against 2%, fed at the bumps' 36 points, estimates
  on the memories' stated power) and failed only because ``signoff/pending`` still held a row for it from T5; that
  row is removed. Slack, clocks, electrical, drc, mutants, rtl, levels and the rest had not finished.

The top's sign-off then ran to its end (about 36 minutes at twelve jobs): SIGNOFF FAIL, 24 passed; failed ir and
levels, each only with ``nothing fails under the pending row ...: remove the row``; open slack, clocks, electrical
and record. ``rtl`` passed 7 of 7 within the whole run, so its ``tool:`` row is removed with the ir and levels rows.
Slack: func setup -27.6 ps at SS (90 of 32,936 endpoints, ``cap_tready`` to ``u_capture.cap_tdata[190]``), hold
-3.8 ps at FF in func (7) and shift (9), shift output hold -12.4 ps at FF at 48 ``scan_out`` pins. Electrical: cell
slew over 320 ps at 5 pins at SS (worst 724.1 ps) and 3 at TT. Clocks: clock slew over 60 ps at TT at 31 of 15,691
register clock pins (worst 87.6 ps); port skew passes. drc, lvs, routing, equiv, gatesim, crossings, mutants and
coverage pass.

The top's sign-off again, with the pending list updated
-------------------------------------------------------

With the ir, levels and rtl rows gone from ``signoff/pending``, the top's ``signoff run`` ran twice more on T10's
build, in the same build folder and on commit 5562556 with main's pending list. The first, with ``--record`` and
its output in a folder of its own (``build/signoff/rerun/tracker``, three jobs, 85 minutes), failed ``levels``:
``lane: no run of its own has judged this GDS``. The lane's run is found only beside the top's output folder, and
``signoff run --only levels`` passed once its output sat beside ``build/signoff/release/lane``. Without that run
the power check counted no lane, so the figure it recorded, 72.96 mW, left out the eight lanes' 3.88 mW each.

The second (``build/signoff/release/tracker_pending2``, eight jobs, 36 minutes) found the lane's run:

==============  ===========================================================================================
Verdict         SIGNOFF FAIL, 26 passed; failed record; open slack, clocks, electrical
Record          ``power_mw: 104.01, recorded as 72.964``, the only one of 18 figures off
Slack           as before: func setup -27.6 ps at SS (90 endpoints), hold -3.8 ps at FF (7 in func, 9 in
                shift), shift output hold -12.4 ps at FF (48 ``scan_out`` pins)
Electrical      slew at 5 pins at SS (724.1 ps at ``_88545_/A``), 3 at TT
Clocks          clock slew at TT at 31 pins (87.6 ps)
==============  ===========================================================================================

``signoff run --only levels,power --record`` beside the lane's run then wrote ``power_mw`` as 104.014 mW into
``runs/signoff.csv``, whose top rows come from these runs. No whole run has followed that record, so T10's last
whole verdict is the FAIL above, on the record figure alone. The three open groups stand in ``signoff/pending``.

make signoff on commit 396953f (runs L7 and T14)
================================================

``make signoff NUM_CORES=12`` ran from 11:16 to 14:31 UTC on a clean clone of commit 396953f in an empty build
folder on a new machine (lane L7, top T14). Every step and part of the release ran; the lane gave SIGNOFF PASS and
the top SIGNOFF FAIL, the top's failures being two pending rows with nothing left under them (slack and
electrical, which now pass) and the record's figures (cell area and wire length of the new layout). Commit
a3b5018 removes those two rows; the sign-off runs at both levels with ``--record`` on that commit started on the
same build and had not finished when this record was written.

=========================  ========  =============================================================================
Step or part               Time (s)  Result
=========================  ========  =============================================================================
lane build (L7)            2,232     views with the derates in their check values (360 of 360 changed)
lane sign-off              1,081     SIGNOFF PASS, 28 passed, lock compared
lane scan shift            245       12 of 12 chains
top build (T14)            8,215     synthesis 73, floorplan 81, global placement 280, placement 410, tree 1,558,
                                     global route 946, detailed route 3,898, final 454, routed ECO 515
top sign-off               about     SIGNOFF FAIL, 26 passed: slack and electrical pass (rows to remove), clocks
                           1,720     open (port skew), record off on cell area and wire length
top figures                3         hold buffers 3,726 (2.46%), SLVT 7.88%, utilization 59.07%
hold-buffer report         3         lane 5.48%, top 2.46% (``hold_buffers.rst``)
offset report              306       8 of 8 memory clock pins pass, 19 of 61 write-data registers (``offsets.rst``)
flat timing                425       25 of 26 targets: ``core_clk`` skew misses at SS
top scan shift             466       136 of 136 chains, four-state run included
floorplan and four-state   3 and 2   pass
=========================  ========  =============================================================================

Top sign-off, by check (T14): setup +4.8 ps and hold +0.4 ps over both modes and all corners (slack passes); no
cell or clock slew over its limit (electrical passes, the ``scan_mode`` net buffered by placement's repair);
drc, lvs, ir, gatesim, equiv, rtl, mutants, coverage, levels and goals pass. Open: port skew on ``core_clk``,
56.8 ps at SS against 47.1 ps, 3 of 579 port registers, ``u_capture.skid_data[121]`` at 439.1 ps against a mean
of 495.9 ps.

The flow's routed ECO left setup +4.8 ps and hold -4.7 ps at FF on its own parasitics, with output slew over 320
ps at ``scan_out[96]`` (519.6 ps), ``scan_out[133]`` and ``cap_tdata[253]``; sign-off, with its own port loads
and extraction, passes both.

Flat timing of T14 over both levels (``scripts/flat_timing.sh``): func setup +67.2 ps at the lane boundary and
+4.8 ps inside, hold +6.9 ps at FF at the boundary; in shift, hold -8.9 ps at SS and -8.6 ps at FF at lane 5's
outputs into stream 2's extractor D pins, D-pin checks that do not stand in shift (see the README). ``core_clk``:
insertion 584.0 ps at SS (met), skew of late arrivals 114.7 ps at SS against 100 ps (missed; 74.1 ps at FF),
and 175.2 ps with OCV. The top's own flip-flops spread from 469.3 ps (``u_capture.skid_data[117]``)
to 584.0 ps (``u_reset_fanout.lane_core_rst_n[0]``), mean 530.4 ps; the lanes' flip-flops lie within 511.3 to
559.9 ps.

The closure classes against T12:

==================================  ============================  ============================================
Class                               T12                           T14 (release)
==================================  ============================  ============================================
1. hold at FF at the scan inputs    -0.4 ps func, -5.1 ps shift   met: sign-off hold +0.4 ps
2. ``scan_mode`` slew               906.2 ps                      met: electrical passes
3. port skew on ``core_clk``        48.0 ps against 47.1 ps       open: 56.8 ps (3 of 579)
4. memory clock offsets at SS       7 of 8, stream 3 -104.4 ps    met: 8 of 8, -91.9 to -70.6 ps (estimates)
5. flat against sign-off at lane    flat -8.0 ps, sign-off +7.7   func hold at FF +6.9 ps flat at the boundary;
   scan inputs                                                    views carry the derates
6. hold buffers at the top          15,961, 9.76%                 met: 3,726, 2.46% (965 on scan hops)
7. ``core_clk`` insertion and skew  595.8 ps and 97.5 ps          insertion met (584.0 ps); skew missed
                                                                  (114.7 ps at SS)
==================================  ============================  ============================================

The write-data registers of the state pipeline, held to 8 ps of their intent at the tree stage, lie at -3.6 to
+31.5 ps after routing, and 42 of 61 miss the 15 ps of the offset report; the specification allows them to run up
to 60 ps late. The cause of classes 3 and 7 after routing has not been traced; the moves of the tree stage
(late limit of 35 ps, port registers within 20 ps) are judged on placement parasitics only.
