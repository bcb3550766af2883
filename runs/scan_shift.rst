Scan shift simulation
=====================

``scripts/scan_shift.sh LEVEL`` checks the level's ``scan_chains.txt`` against the level's ``SCAN_CHAINS``, follows
every chain in the netlist from ``scan_out[K]`` back to ``scan_in[K]`` (counting one inversion per SDFH flop and
per inverter), and simulates the netlist in shift mode: ``scan_mode`` and ``scan_en`` high, ``scan_clk`` at 10 ns,
every functional clock held low, resets held inactive, all chains at once. Each ``scan_in[K]`` takes a pseudo-random
bit a clock for the longest chain plus 80 clocks; ``scan_out[K]`` must equal that stream delayed by exactly the
chain file's length, with the polarity of the counted inversions, and no other delay may fit. The simulation runs
three times: twice in Verilator (two-state, with the initial state drawn from two seeds, which must differ in the
samples before the chains are filled) and once in Icarus (four-state, so an unknown value shows as x). At the top,
each lane instance is simulated with the lane's own netlist, so the 96 lane chains are shifted from the top's pins.
The check also requires every SDFH flop of the level on one chain and every plain flop in ``scan_excluded.txt``.

Cell models: the platform's Verilog for the combinational cells (run-time copies under ``build/``, the LVT and SLVT
names made from the RVT file), ``scripts/scan_shift_cells.sv`` for the flops and clock gates in Verilator, the
platform's own models of every cell in Icarus, and ``rtl/macros`` for the memories. The platform's flop models are
built on sequential UDP tables, and under Verilator 5.046 a bit written into ``SI`` of a chain of three SDFHx1 flops
on one clock came out of the last ``QN`` on the same edge, so the Verilator runs use the project's models, written
from the cells' Liberty functions. The Icarus run, with the platform's models, gives the same verdicts.

Runs
----

All runs used the working tree over commit 8d48c53 (the flow scripts as they stood that day), Verilator 5.046 with
``-j 3``, Icarus Verilog 13.0. The netlists were written from the placed and clock-tree databases with
``write_verilog -remove_cells {TAPCELL* FILLER* DECAP*}``, each with the chain file of the same flow run: the one
that ``scan_stitch.tcl`` wrote after global placement for ``3_place.odb``, and the one that ``scan_reorder.tcl``
rewrote after the clock tree for ``4_cts.odb`` and ``5_1_grt.odb``. The second ``4_cts.odb`` and the
``5_1_grt.odb`` come from one flow run.

====================================  =====================  ===========  =====================================
Netlist                               Chains                 Result       Time (Verilator build, Icarus all)
====================================  =====================  ===========  =====================================
lane, ``3_place.odb``                 12 (3,965 scan flops)  12 pass      33 s, 34 s
lane, ``4_cts.odb``, first run        12                     12 pass      38 s, 27 s
lane, ``4_cts.odb``, second run       12                     12 pass      37 s, 28 s
lane, ``5_1_grt.odb``, second run     12                     12 pass      41 s, 31 s
====================================  =====================  ===========  =====================================

The chain lengths and polarities were the same in the four runs. The buffers on the chains are the scan-out
buffer in ``3_place.odb`` and, after the clock tree, also the hold buffers (instances ``hold*``) of the timing
repair (global routing's repair adds more of them: 200 on chain 0 against 169 after the clock tree). The second
``4_cts.odb`` run::

    chain  domain     length  polarity   buffers on the path
    0      lane_rclk  333     inverted   169
    1      lane_rclk  334     true       137
    2      lane_rclk  334     true       103
    3      lane_rclk  333     inverted   100
    4      lane_rclk  334     true        81
    5      lane_rclk  334     true         1
    6      core_clk   327     inverted   145
    7      core_clk   327     inverted   122
    8      core_clk   327     inverted    95
    9      core_clk   327     inverted   151
    10     core_clk   327     inverted   134
    11     core_clk   328     true       147

No chain holds an inverter. The 30 synchronizer flops are plain DFFHQN cells and are all in ``scan_excluded.txt``.

The top has no placed netlist yet. Its path through the script was run on the synthesized top netlist
(``1_2_yosys.v``, no scan flops and no stitching) with the placed lane netlist in all eight lane instances: the 96
lane chains passed in all three runs (Verilator build 281 s, Icarus build and run 317 s), and the top's own 40
chains failed, as they must on a netlist whose ``scan_out[135:96]`` are tied low. That run shows that the lane
chains reach the lanes' pins from the top's, not a result for the top.

Failure cases
-------------

``tests/scan_shift_fails.sh`` makes a broken copy of the lane's chain file or netlist for each case in
``tests/cases/scan_*.txt`` and requires the check to fail, to name the broken chain and to pass the chains beside
it. On the ``5_1_grt.odb`` netlist above (and before on the first ``4_cts.odb`` one), all five cases failed as
expected (under 6 minutes):

======================  ==================================================  ========================================
Case                    Broken input                                        Verdict on the broken chain
======================  ==================================================  ========================================
``scan_dropped_flop``   chain 3 of the chain file lacks flop 100            shifts in 333 clocks, the file says 332
``scan_missing_chain``  chain 5 left out of the chain file                  missing from the chain file
``scan_rewired_si``     SI of chain 7's flop 200 on the QN of flop 198      shifts in 326 clocks; 1 flop on no chain
``scan_floating_si``    SI of chain 9's first flop unconnected              no input net; not a delayed copy
``scan_stopped_clock``  CLK of chain 10's flop 50 tied low                  x on scan_out[10] in the four-state run
======================  ==================================================  ========================================

Runs on the lane's final netlist and the top's global-route netlist
--------------------------------------------------------------------

On the lane's ``6_final.v`` after the routed ECO of run L3 (``runs/lane_route.rst``) with its reordered chain
file, all 12 chains pass (3,965 flops, 414 clocks, 75 s).

At the top, run T4 has no routed netlist yet. The netlist was written from its global-route database
(``write_verilog`` of ``5_1_grt.odb``, fill, tap and decap cells left out) and run with
``SCAN_SHIFT_NETLIST`` pointing at it and the lane's final netlist in each lane instance, 136 chains and 15,689 of
the top's own scan flops (14 minutes)::

    FAIL chain 105 scan_in[105] -> scan_out[105] core_clk: length 392 (chain file 392, netlist path 392 flops),
         polarity true (inversions 392, inverters 0, buffers 202); runs disagree: [[(392, 0)], [(392, 0)], [(391, 0)]]
    135 passed, 1 failed

The two Verilator runs shift chain 105 in 392 clocks, as the chain file says; the four-state Icarus run shifts it
in 391, so one flop of that chain takes its neighbour's new value in the same edge there. The cause is not
diagnosed yet; a zero-delay race between two flops of the chain whose clock edges reach them through different
numbers of cells in the platform's models is the first thing to test. It stands as a miss of the top.

Limits
------

- The simulation is zero-delay: it checks the connection, order and polarity of the chains and the shift-mode
  clocking, not shift timing, which the shift-mode constraints leave to static timing.
- The first runs above were made before the routed lane netlist existed; the later runs are on the lane's final
  netlist and on the top's global-route netlist. The script's defaults point at the final netlists.
- The lane's own flop coverage (scan flops on a chain, plain flops listed) is checked by the lane's run only; the
  top's run checks the top's own flops and follows the lane chains through the lane netlist.
