Run T22: the top's clock tree, shift hold at the PHY inputs and the write-data offsets
======================================================================================

Run T21 (``changeset.rst``) gave SIGNOFF PASS at both levels, and the project's own targets missed four items:
``core_clk`` insertion (649.9 ps against 600 ps at SS), ``core_clk`` skew with OCV and common-path pessimism
removed (139.4 ps against 100 ps), shift hold at FF at the PHY data inputs (-10.8 ps) and 31 of the 61
write-data registers (+15.5 to +17.8 ps against the 15 ps tolerance). Its flow SDC also timed the setup of the
2,256 lane-capture registers without ``core_clk``'s uncertainty. This record gives the probes that traced the
causes and run T22, the layout of the mended flow.

The raw tree
------------

Each probe loaded T21's placed database (``3_place.odb``), ran the tree stage's own pre-tree script and the tree
builder, and read every flip-flop's late arrival at SS on the flow's estimate (placement parasitics, M5 clock
wires, the SDC's 5% derates), before the balance of ``clock_balance.tcl``. Slews are the same estimate at SS. The
probe scripts are not part of the project; their arguments are given in full.

==================================================  =================  =====  ===============  ================
Tree                                                Flip-flops (ps)    90%    Worst flip-flop  Worst clock-gate
                                                                       (ps)   pin slew (ps)    pin slew (ps)
==================================================  =================  =====  ===============  ================
T21's flow: macro clusters 60 um, every clock wire  490.8 to 684.8     614.0  48.2             47.8
over 40 um split (``repair_clock_nets``)
no split                                            441.0 to 564.1     535.8  53.7             not read
split of wires over 40 um, BUFx12 only              494.3 to 677.1     612.4  37.6             not read
split of wires over 60 um, BUFx12 only              461.5 to 592.9     565.0  53.7             not read
builder's buffers every 35 um, no split             464.9 to 578.9     549.9  53.7             not read
macro clusters 30 um, no split                      421.8 to 535.9     500.1  53.7             not read
macro clusters 20 um, no split                      401.0 to 504.4     471.3  53.7             73.4
macro clusters 10 um, no split                      441.9 to 533.8     515.3  53.7             53.5
macro clusters 20 um, every wire over 40 um split   439.7 to 650.0     589.8  48.2             37.7
macro clusters 20 um, ``clock_sink_split.tcl``      401.0 to 550.3     472.2  41.2             26.5
(42 ps, 20 um)
==================================================  =================  =====  ===============  ================

The split of every clock wire over 40 um made T21's tree late. It put 137 buffers of whatever size the repair
chose into the tree (59 BUFx3 SLVT, 34 BUFx2 SLVT, 17 BUFx4f SLVT, 12 BUFx6f SLVT and 15 others), and every one of
the 16,336 flip-flops lay behind one to six of them. On one of T21's latest paths, the free registers' tree had
five of them among its twelve stages below the builder's latency buffers, about 160 ps in all. BUFx12 in their place
gave about the same spread, so it is the number of stages on some paths and not on others that matters. Which
wires of a placement exceed 40 um varies from run to run, which fits T18 and T21 coming out late and T19 and T20
early with the same flow. The macro tree holds only the clock gates since the lanes and memories leave the tree
before it is built, and clusters of 20 um shorten its wires to the gates.

Without the split, four nets left a clock pin over 45 ps on the estimate: a segment of the gates' tree 110 um
long to three gates (73.4 ps), two of the builder's latency-buffer nets (65.4 and 49.7 ps) and one leaf of the
tag match (53.7 ps). ``clock_sink_split.tcl`` splits only the nets with a flip-flop or gate pin over 42 ps, with a
BUFx12 beside each group of sinks more than 20 um from the driver: 8 nets and 14 buffers here. The gates behind
those nets came later, and about 1.3% of the flip-flops (the tag match's gates and the extractors' beat
registers) lay at 520 to 550 ps. The balance can only delay groups, so the target is the 98th percentile, about
30 ps under that late end.

Skew with OCV counts the 5% derates early and late on every stage below the root multiplexer, where the worst
pair of T18 parted, so a tree that reaches the flip-flops at about 500 ps spends about 40 ps of the 100 ps target
on derates. The early and late limits of the balance are therefore 25 ps either side of the mean, where T21 had
35 ps.

Write-data offsets on the routed wires
--------------------------------------

On T21's routed database with the flow's extraction, ``register_clock_vt.tcl`` (sourced as in the routed ECO,
tolerance 10 ps, depth 3) found the 63 scheduled registers on 14 leaves, at up to +17.8 ps from the mean
(600.3 ps) at SS. It swapped 23 buffers (the leaf buffers and the balance buffers above them, LVT to SLVT) and
left every leaf within +10.0 ps, with the ECO timer's worst setup and hold slack unchanged (+5.8 and -2.6 ps).

Shift hold at the PHY inputs
----------------------------

T21's flat timing at FF read the PHY data paths at 76.1 to 76.5 ps of hold slack in func in every lane and down
to -10.8 ps in shift (lane 0; lane 1 -8.0 ps, lanes 5 and 7 -5.7 ps). In shift the tester's data count from the
mean ``scan_clk`` arrival at the top's registers (342.9 ps at FF on the worst path), while lane 0's PHY register
takes ``scan_clk`` down the lane's chain of 14 buffers, its root multiplexer and its ``lane_rclk`` tree
(426.0 ps); lane 0's chain was 32 ps later than lane 1's at FF, with both balanced at SS. The flow's SDC now
takes the ports' minimum input delay 95 ps lower in func, so the hold repairs give them the shift-mode margin.

Run T22
-------

``make signoff NUM_CORES=12`` on commit 82becbe started at 00:08 UTC in the build folder of L11, T20 and T21,
with the lock beside the clone, and kept the lane's stages by their hashes (L11). Synthesis gave 58,524 cells, as
in T21. Two tree stages were stopped before the one that T22 keeps:

- At 00:40 the first stopped in ``clock_sink_split.tcl``, whose procedure read a global variable while the flow
  sources the script inside a procedure. Commit eb1a209 mends that, and the run went on from the tree stage at
  00:41, the stages up to placement kept by their hashes.
- That tree stage, balanced to the 98th percentile, split 18 nets with 35 buffers (worst flip-flop or gate pin
  58.2 ps before, 40.9 ps after, at SS). The raw tree reached the flip-flops at 426.2 to 526.5 ps (mean 478.6 ps),
  the balance added 606 buffers towards 506.9 ps, and after the port rounds and the late passes the flip-flops lay
  at 486.3 to 547.1 ps (mean 507.9 ps), the port registers within -15.4 to +14.4 ps of the mean and the
  write-data registers within -7.9 to +6.2 ps. The late end is the gated groups that the balance cannot advance,
  so the spread of 60.8 ps would leave too little of the 100 ps skew target beside the derates. Commit ec74b8d
  balances to the latest group instead, and the run was started again at 00:52 on that commit.

The tree stage that T22 keeps (commit ec74b8d, 00:52 to 01:38) split the same 18 nets with 35 buffers, balanced
the 525 groups towards the latest raw arrival (526.5 ps) with 1,109 buffers, and after the port rounds and the
late passes left the flip-flops at 506.2 to 565.5 ps at SS (mean 530.4 ps), the port registers within -14.6 to
+13.3 ps of the mean and the write-data registers within -7.0 to +5.9 ps. The lanes and memories then went on
their taps (lane pin target 313.8 ps against the lanes' 221.3 ps of insertion), and at the stage's end the
flip-flops lay at 514.4 to 574.7 ps (mean 537.4 ps). Its repair left hold at -69.8 ps at FF on the lanes' scan
outputs (``scan_out[40]`` the worst, 96 endpoints, 200 hold buffers inserted) for global routing to repair.

A probe on that tree stage's database (``4_cts.odb``, the flow's estimate at SS) found the ends of the spread in
few places: 8 flip-flops behind buffers of ``clock_sink_split.tcl`` at 34.9 to 37.3 ps after the mean (a tag
match leaf and a leaf of the capture skid registers), and 29 flip-flops on four tag match leaves 20.1 to 23.0 ps
before it; every other flip-flop lay within 20 ps. Their groups hold other flip-flops nearer the mean, so the
balance could not move them.

Two probes ran the tree builder and ``clock_balance.tcl`` again on T22's placement (two threads, where the run
used twelve, so the builder's tree differs a little: 13 nets split, raw arrivals 420.7 to 526.9 ps). Balanced by
clock gate as the flow does, the flip-flops ended at 511.0 to 551.5 ps (1,199 buffers); balanced by leaf net, each
leaf of a gate a group of its own, at 516.7 to 551.9 ps (1,632 groups, 4,057 buffers). The leaf groups take
5.3 ps off the spread at three times the buffers, and are not used.

The routed ECO (commit ae7d5cb, taken into the run's clone during global routing, before the ECO stage began)
trims the ends on the extracted wires: ``register_clock_vt.tcl`` takes each leaf whose flip-flops lie more than
15 ps from the mean at SS to a faster or slower flavour on its buffers. Tried on T21's routed database with the
flow's extraction, it swapped 526 buffers on 545 leaves, left 184 leaves still beyond 15 ps (their buffers at the
end of the flavour order or without a lone chain above them), and the ECO timer's worst setup slack stayed
+5.8 ps while hold went from -2.6 to -0.6 ps.

Global route
------------

The first global route (from 01:39, commit ec74b8d) had no overflow after its initial routing (18.75% of the
resources used, 939.1 mm). Its hold repair put in 1,575 hold buffers against 2,419 endpoints (worst -106.1 ps at
FF, the PHY inputs and the lanes' scan outputs, in the strip under the lane row), and its setup repair took the
worst setup slack at SS from -69.6 ps to +0.4 ps. The incremental routing after the repairs then ended congested
(GRT-0116) at 02:16, and the run stopped there. Commit 0f0f0f4 gives the global router more of M2 and M3 (layer
adjustments 0.45 and 0.40 in place of 0.55 and 0.45), and the run went on from the global route at 02:33 with
the tree stage kept by its hash.

The second global route routed with no overflow (937.5 mm). Its hold repair put in 3,070 hold buffers against
2,404 endpoints (worst -106.0 ps before it), and at its end setup was met at SS and hold at SS, with one endpoint
at -1.5 ps at FF; 70,926 cells (15,929 buffers), SLVT 7.4%, 60.1% of the core. Detailed routing began at 03:12.

Detailed route, final report and the memory and register swaps
---------------------------------------------------------------

Detailed routing took 93.2 minutes (30.7 GB peak) and left no violation (25,726 after its first pass, 3,241 after
the second). The final report on the flow's extraction, before the routed ECO and without the ECO's margins, read
setup -15.6 ps at SS (64 endpoints) and hold -5.9 ps at FF (16 endpoints). The first session of the routed ECO
(``macro_clock_vt.tcl``, commit af3b9ac) then, on that extraction with a mean flip-flop arrival of 520.1 ps at
SS:

- swapped 6 of the memories' 12 clock buffers, which took the memories from -103.0 to -67.8 ps to -83.3 to
  -75.5 ps against the -80 ps intent;
- swapped 2 buffers on the 16 leaves of the 63 write-data registers, all within 10 ps of the mean afterwards;
- swapped 159 buffers on 122 of the leaves that reached more than 15 ps from the mean, 9 of which stayed beyond.

Its timer read setup -15.6 ps and hold -5.9 ps after these swaps, as before them. The setup and hold swaps of
``routed_eco.tcl`` were running when the record above was written, and the run was stopped there.

The routed ECO to its end, flat timing and the offset report
-------------------------------------------------------------

``RUN_NAME=T22 LANE_RUN_NAME=L11 make signoff NUM_CORES=12`` on commit 439b748, whose stage inputs equal those of
af3b9ac, took T22 up again in the same build folder, with every stage before the routed ECO kept by its hash. The
routed ECO ended, and the GDS, the four-state check, the floorplan check, the hold-buffer report, the figure
scripts, the integration figures, the scan shift simulation of the top and the offset report's own flat timing
sessions (``func`` at SS and FF) exited 0. The machine was then replaced while the sign-off runs of both levels
and the flat timing part were running, and T22's databases and reports were lost with it; the figures below were
read off those reports before that, and the sign-off verdicts of T22 do not exist.

- Flat timing in ``func`` over both routed levels: setup +2.1 ps at SS, hold +12.2 ps at SS and +4.4 ps at FF.
- ``core_clk`` at SS: insertion 552.2 ps (target 600 ps, met); skew with OCV and common-path pessimism removed
  113.3 ps against 100 ps, the one missed target of the 30 that the session judged; late-only spread 52.4 ps;
  72.8 ps at FF. The ``lane_rclk`` trees: 51.9 ps.
- The offset report: 69 pins, none outside the 15 ps tolerance; the memory clock pins at -83.3 to -75.6 ps at SS
  (estimates), the write-data registers within about +9 ps.

The worst pair of the skew was a late flip-flop of lane 1 (``u_lane1/u_deskew.g_entry[4].entry[13]``) and an early
one of lane 7 (``u_lane7/u_deskew.head[98]``), whose clock paths part at the root's first buffer (7.8 ps of
common-path pessimism removed). The lanes' flip-flops had mean late arrivals of 539.2, 539.7, 531.1, 538.6, 536.4,
516.4, 531.8 and 513.1 ps (lanes 0 to 7), and the top's 16,336 flip-flops 500.1 to 545.7 ps (mean 520.2 ps). Each
lane's own flip-flops spread over 25.8 ps, and the early derate put lane 7's earliest flip-flop 68.7 ps ahead of
its late arrival. The tree stage had left the lanes' registers at -13.2 to +11.6 ps from its mean, on chains of
one to four ``BUFx12f`` (lane 7 on three, lanes 2 to 5 on one), where ``MACRO_CLOCK_TOLERANCE_PS`` asks for 5 ps:
the tap search keeps the nearest of its four tries. By these figures the lanes keep the skew under 100 ps when
their means lie within about 13 ps of one another, and the lanes' mean (530.8 ps) lies in the middle of the range
that the top's flip-flops allow. The routed ECO of run T23 (``tracker_t23.rst``) therefore brings each lane's
``core_clk`` pin within 2 ps of the lanes' mean at SS, where its swaps allow, by swaps on its own chain (``lane_clock_vt.tcl``).
