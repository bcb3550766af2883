Figure scripts: flat timing, clocks, offsets, hold buffers, SLVT and utilization
================================================================================

Two scripts give the figures that the installed sign-off command does not measure:

- ``scripts/level_figures.tcl`` (OpenROAD, database only): hold-buffer area, SLVT share and utilization of one
  level, with PASS or FAIL against the specification's targets (hold buffers under 8% of the cell area in a lane
  and under 10% at the top, SLVT at most 35% of cells at each level), and utilization against the lane's 58% plan.
- ``scripts/flat_timing.sh`` with ``scripts/flat_timing.tcl`` (OpenSTA): the top's and the lane's routed netlists
  and SPEF across the hierarchy, modes ``func`` and ``shift`` at SS and FF, one ``sta`` session each; setup and hold
  WNS and TNS, the worst paths through a lane pin, the skew and insertion delay of every clock over all its sinks
  (lane flip-flops included), and the memory clock pins' scheduled offsets, intended against achieved at SS and FF.
  Reports go to ``build/reports/flat/``, the table to ``build/reports/flat/summary.txt``.

Each stops with a non-zero status when it cannot judge, and each is seen to fail on bad inputs kept in
``tests/cases/`` (``tests/level_figures_fails.sh``, ``tests/flat_timing_fails.sh``; both pass).

How hold buffers are told
-------------------------

OpenROAD's ``repair_timing`` names every buffer it inserts for hold ``hold<N>`` and logs how many it inserted
(``RSZ-0032``). The database keeps no other record of why a buffer is there, so ``level_figures.tcl`` counts the
instances with that name, and stops if one of them is not a buffer. The count was held against the logs of the lane
runs below: 3,039 ``hold<N>`` instances in the clock tree database where the log of that stage says 3,039 inserted,
3,109 after global routing where its log adds 70, and 1,767 in a later clock tree database whose log says 1,767.

Lane figures
------------

``level_figures.tcl`` on the lane's databases from three runs of the lane flow between 10:40 and 11:36 UTC. Run A
ran on a working tree ahead of 8d48c53 whose back-end stages were committed at 11:05 as 8cb2537; runs B and C ran on
working trees ahead of 8cb2537 with lane settings that differ from it. None of the three trees was committed as such.
The databases were copied as each run wrote them, since the next run overwrites them. Cell area is standard cells
only; fill, tap and decap cells are left out. No figure here involves the memories.

=====  =================  ===========  =================  ======  ============  ============
Run    Database           Cells        Hold buffers       SLVT    Utilization   Written
=====  =================  ===========  =================  ======  ============  ============
A      ``4_cts.odb``      22,068       3,039, 7.05% PASS  13.4%   63.6%         10:52
A      ``5_1_grt.odb``    22,138       3,109, 7.20% PASS  13.4%   63.7%         10:56
B      ``5_1_grt.odb``    21,767       2,738, 6.39% PASS  13.6%   63.2%         11:16
C      ``4_cts.odb``      20,796       1,767, 4.22% PASS  14.2%   61.8%         11:36
=====  =================  ===========  =================  ======  ============  ============

What the hold buffers delay (the pin after each chain of them): in run A after global routing, 2,670 feed scan
inputs (SI, the shift paths that the flow times with the scan enable free), 233 the input of a buffer, 203 a D pin
and 3 a scan enable; in run C, 1,373, 219, 174 and 1. The shift paths take most of the budget. The utilization is above the 58% plan from the clock tree on,
because the plan is the scan-inserted cell area and the tree's buffers and the hold buffers come after it (run
A's tree database: 3,145.8 um2 of cells, 221.8 um2 of them hold buffers).

The top has no placed database with a clock tree yet, so no top figure is given. The script was run on a top
database with the lanes and memories as macros (14 of them), which it counts in utilization and leaves out of the
cell area.

Flat timing
-----------

No routed netlist or SPEF exists at either level yet, so flat timing has no design figure. Run on the build at 11:40,
the script stops with ``cannot run: missing build/flow/tracker/results/asap7/tracker/base/6_final.v``.

It was run to the end on two sets:

- the small design in ``tests/cases/flat_timing`` (one lane, two top flip-flops, a register file), about 10 s a
  session;
- a full-size development set: the lane's run-A clock tree database written out as a netlist with
  placement-estimated parasitics, and the top's synthesized netlist (no scan flops, no clock tree) placed on a
  grid with placement-estimated parasitics. A session holds about 3.2 GB. On one thread it took about 1.5
  minutes to read the constraints, 2 for the full timing update and 2 to 6 for the paths through lane pins. The
  top has no clock tree here, so none of its figures means anything for the design, and none is given.

What the development set showed about the method:

- OpenSTA keeps one parasitic network per net and does not join the top's network of a net that reaches a lane
  pin with the lane's network of the port behind it. Read as separate files, 2,093 drivers were partly annotated:
  the wires on the far side of the lane pin were missing. The script therefore writes ``joined.spef``, one network
  for each such net with both sides joined at the lane pin (2,093 nets, 2,184 lane-side networks, 30 s), which
  every session reads after the top's SPEF and the lanes' (``read_spef -path``). With it no driver is left partly
  annotated, on the development set as on the small design (4 without it).
- The top's exceptions to ``u_lane*/lane_rst_n`` name a hierarchical pin, which is no endpoint in the flat design,
  and OpenSTA drops them (16 warnings). The lane's own exceptions (``constraints/lane_func.sdc``: the crossing
  bounds, the reset synchronizers and the settings copy) are applied under each lane instance instead, the lane's
  clocks renamed to the top clocks that reach its pins: 80 in ``func`` and 16 in ``shift``.
- OpenSTA finds no common period for ``core_clk`` (941.18 ps) and ``lane_rclk_k`` (3.3 ns). The lane's crossing
  bounds (``set_max_delay -ignore_clock_latency``) do not depend on it; whether a crossing is left without such a
  bound in the flat design was not checked.

Estimates
---------

The memories have typical-only Liberty views, read at SS and FF with a 10% derate. Every offset figure and every
path to or from a memory pin in the flat timing summary rests on them and is an estimate.
