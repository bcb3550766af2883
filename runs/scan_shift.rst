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
from the cells' Liberty functions. The Icarus run, with the platform's models, gave the same verdicts on these netlists; at the top it
later met a zero-delay race between two flops' clock paths, which the last section traces.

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
numbers of cells in the platform's models is the first thing to test. The last section gives the cause, a zero-delay race of the simulation and not a fault of the netlist, and the
change that removed it.

Limits
------

- The simulation is zero-delay: it checks the connection, order and polarity of the chains and the shift-mode
  clocking, not shift timing, which the shift-mode constraints leave to static timing.
- The first runs above were made before the routed lane netlist existed; the later runs are on the lane's final
  netlist and on the top's global-route netlist. The script's defaults point at the final netlists.
- The lane's own flop coverage (scan flops on a chain, plain flops listed) is checked by the lane's run only; the
  top's run checks the top's own flops and follows the lane chains through the lane netlist.

Chain 105 at the top: a race of the zero-delay models, and the clock-to-output delay
------------------------------------------------------------------------------------

Working tree over commit aa8e71d for the runs of the top and the lane, over db64ba5 for the failure cases (the
commits between touch no file of the scan check), Verilator 5.046 (``-j 3``), Icarus Verilog 13.0, OpenROAD 26Q2; the top's
netlist written from run T4's ``5_1_grt.odb`` as above, the lane's ``6_final.v`` of run L3.

Cause. The Icarus run was repeated with each flop of chain 105 sampled beside ``scan_out``. The flops at positions
0 to 285 from ``scan_in`` shift one position a clock; flop 286, ``g_stream[0].u_reassembly.fragment_queue[50]$_DFF_P_``, shows the same bit as
flop 285, ``g_stream[0].u_front.u_extractor.held_time[38]$_DFF_P_``, on the same clock: it takes its neighbour's
new value on the edge that writes it. The samples of ``scan_out`` in that run were the same as in the failing run.
Flop 285's ``QN`` drives flop 286's ``SI`` with no cell between. From the root multiplexer ``_88274_`` (AO21x1) the
clock reaches flop 285 through 12 cells (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, ``clkbuf_2_0_0_clk``,
``delaybuf_60_core_clk``, ``clkbuf_leaf_49_clk``, ``delaybuf_49_core_clk``, ``delaybuf_50_core_clk``, the clock
gate ``g_stream[0].u_front.u_extractor.u_word_gate.u_icg`` and three ``held_clk`` buffers) and flop 286 through
18 (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, ``delaybuf_61`` to ``delaybuf_67_core_clk``, ``clkbuf_2_1_0_clk``,
``delaybuf_41`` to ``delaybuf_39_core_clk``, ``clkbuf_leaf_12_clk``, the clock gate
``g_stream[0].u_reassembly.g_fragment_slot[2].u_gate.u_icg`` and two ``slot_clk`` buffers). Every cell model is
zero-delay, so in Icarus the edge reaches flop 286 six cells later in the same time step, after flop 285's ``QN``
has changed. The Verilator models write their state with nonblocking assignments and have no such race.

Static timing does not see the hop as hold-critical. In OpenROAD on the same database (placement-estimated
parasitics, FF corner, hold check with the shift and the function constraints) the clock reaches flop 285 at
416.7 ps (shift; 383.4 ps function) and flop 286 at 410.7 ps (372.4 ps), the data reaches ``SI`` 80.7 ps after
flop 285's clock, and the hold slack is 99.0 ps in both modes. The chain order (falling clock arrival after the
tree) puts the later-clocked flop first, as it should: flop 286's path has more cells, each with a shorter delay.
This is a simulation artefact, not a netlist fault.

Change. In the Icarus run the copies of the platform's sequential models drive ``Q`` and ``QN`` of every flop and
latch 10 ps after the clock edge (``SCAN_SHIFT_CLOCK_TO_Q_PS``, default 10; clock gate outputs stay zero-delay),
so every edge has reached every flop before any flop output moves. The script fails if the number of changed
outputs differs from the number of flop and latch models. The same models serve both levels.

=========================================  ===========================  ======================================
Run                                        Result                       Time (Verilator build, Icarus all)
=========================================  ===========================  ======================================
top, ``5_1_grt.odb`` netlist, 136 chains   136 pass, chain 105 in 392   332 s, 491 s
lane, ``6_final.v``, 12 chains             12 pass                      39 s, 29 s
=========================================  ===========================  ======================================

Two new cases of ``tests/scan_shift_fails.sh`` put chain 8's flop 98 of the lane behind six more zero-delay
``BUFx2`` cells than flop 97, which drives its ``SI`` directly, the shape of the chain 105 hop.
``scan_deep_clock`` must pass with the 10 ps clock-to-output delay; ``scan_deep_clock_race`` runs the same copy
with the delay at 0 and must fail with the four-state run one clock short. The test now also accepts cases that
must pass (``outcome pass``) and cases that set the check's environment (``clock-to-q``). On the lane's
``6_final.v`` all seven cases gave the expected verdict (7 passed, 0 failed, 8 minutes): ``scan_deep_clock`` 12 of
12 chains pass; ``scan_deep_clock_race`` fails chain 8 with ``runs disagree: [[(327, 1)], [(327, 1)], [(326, 1)]]``;
the five earlier cases fail as in the table above, ``scan_stopped_clock`` still with an unknown value on
``scan_out[10]`` in the four-state run.

The delay changes only the order of events within a time step: a flop whose clock does not toggle still shows x
(``scan_stopped_clock``), and a wrong connection or order still changes the length or the polarity. What it
removes, a flop that samples after its neighbour has changed, is a hold question, left to the hold checks of the
shift mode as before.
