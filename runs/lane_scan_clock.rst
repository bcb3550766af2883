Lane scan_clk pins at the top's tree stage (trial on the release's tree-stage database)
=====================================================================================

In shift mode the top's root multiplexer passes ``scan_clk`` into the top's tree, and each lane's two root
multiplexers pass the lane's own ``scan_clk`` pin. Placement had left the eight lane pins on one buffer
(``place13212``, BUFx5) behind the port's input buffer, with no tree, so in shift the lanes' registers were clocked
well after the top's. Flat timing of T7 showed it as hold misses of up to -38.9 ps at FF from ``scan_in`` and
``phy_data_k`` into the lanes' first registers (``release.rst``). Sign-off reads the lanes' func-mode views, in which
``scan_clk`` is a bare input pin, so only flat timing sees this wire.

The lane's insertion from its scan_clk pin
------------------------------------------

The lane's shift-mode views (``lane_views.tcl`` with ``VIEW_MODE=shift``, written from ``constraints/lane_shift.sdc``
less its drivers, on the release's routed lane ``6_final.odb`` and ``6_final.spef``) give these figures at the
``scan_clk`` pin. A session of our own on the same database read the arrivals at the lane's 3,995 flip-flops directly,
with the same constraints (ps):

==========================================  ========================  ========================
Figure                                      SS                        FF
==========================================  ========================  ========================
max_clock_tree_path, rise (view)            357.8                     193.6
min_clock_tree_path, rise (view)            286.0                     150.1
latest arrival, min / mean / max            318.4 / 347.6 / 375.7     166.9 / 184.8 / 203.3
earliest arrival, min / mean / max          271.7 / 295.9 / 320.2     142.6 / 158.8 / 174.5
==========================================  ========================  ========================

The view's figures are the latest and earliest derated arrivals with the 5% derates taken out (375.7 / 1.05 and
271.7 / 0.95), as for ``core_clk``, whose max figure in the same release's slow view is 221.3 ps. In shift both of
the lane's trees hang on the scan_clk pin, and the two domains lie apart. Split by the clock that clocks each
flip-flop in func mode, the latest arrivals at SS are:

==================  =========  ========================
Domain              Flops      min / mean / max
==================  =========  ========================
core_clk tree       1,981      318.4 / 331.6 / 344.2
lane_rclk tree      2,014      350.3 / 363.2 / 375.7
==================  =========  ========================

The view's figure is set by the lane_rclk tree. The core_clk domain, which holds the lane's ends of the functional
paths to the top and the chains behind ``scan_out`` bits 12k+6 to 12k+11, arrives 26.2 ps earlier on average than the
figure says.

The step
--------

``flow/scripts/lane_scan_clock.tcl`` runs in the top's tree stage after ``macro_clock_attach.tcl``. It sets
``scan_mode`` to 1 and creates ``scan_clk`` on its port for its own measurements, takes the lane pins off the
placement buffer, and hangs each on a chain of BUFx12f from one shared buffer beside the port, with the pin at the
mean scan_clk arrival of the top's flip-flops at SS less the 357.8 ps of the view. At the end it deletes the clock and
puts ``scan_mode`` back to its functional case, and stops if either did not come back, so that the stage's repair
times only the functional constraints. The report is ``reports/.../lane_scan_clocks.txt``.

The first version gave each chain a first buffer of its own beside the port. The eight of them loaded the port net
and moved the top's registers from 589.5 to 617.4 ps, after the chains had been sized to the earlier mean. The
shared buffer moves them by 2.3 ps.

Trial
-----

The step ran once, at two threads, on a copy of the release's ``4_cts.odb`` and ``4_cts.sdc`` (the tree stage of the
release build on commit 8b61ece, written at 13:30 UTC), loaded as the flow loads it, on placement parasitics with clock
wires at M5's resistance. The figures below are from that run. Registers are the pin's latest arrival plus the
view's max figure at that corner, offsets are against the mean latest scan_clk arrival at the top's 15,691
flip-flops: 589.5 ps at SS and 337.8 ps at FF before, 592.3 and 339.4 ps after (ps).

======  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Lane    Buffers  Pin SS      Pin SS      Offset SS   Offset SS   Pin FF      Pin FF      Offset FF
                 before      after       before      after       before      after       after
======  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========
0       8        380.3       246.5       +148.6      +12.0       329.2       155.1       +9.3
1       9        372.6       245.7       +140.9      +11.2       321.8       153.3       +7.5
2       9        350.4       231.0       +118.7      -3.5        300.3       143.4       -2.3
3       10       313.2       232.3       +81.5       -2.2        264.8       142.7       -3.1
4       10       311.3       231.9       +79.6       -2.6        263.0       142.3       -3.5
5       10       348.5       244.5       +116.8      +10.0       298.5       151.3       +5.5
6       9        370.8       244.0       +139.1      +9.5        319.9       152.2       +6.4
7       7        378.4       230.3       +146.7      -4.1        327.4       146.4       +0.6
======  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Before the step the lanes' registers came 80 to 149 ps after the top's at SS and 119 to 185 ps at FF on these
estimates, more than T7's routed flat figure (81 ps at lane 0 at FF), since the estimate takes the long wire of the
placement buffer at M5's resistance with no layer assignment. After it they lie from -4.1 to +12.0 ps at SS and -3.5
to +9.3 ps at FF. The step added 73 buffers (one shared, 72 in the chains) and removed one. It took 815 s. After it
the functional worst slacks of the database were -37.8 ps setup and +1.2 ps hold.

A session of its own on the database as written after the step, and on the release's copy before it, read with
``constraints/tracker_shift.sdc`` itself (scan_clk also on the lane_rclk ports, port budgets against the reference
register ``u_tag_match.g_tag[10].value[13]$_DFF_P_``), gave the same pin arrivals and means to 0.1 ps.

The eight lanes are 16.1 ps apart at SS, not within a few ps. The chains are sized one buffer at a time, and one
buffer more or less moves a pin by 15 to 30 ps, so a lane that the rounding leaves more than the 8 ps tolerance away
stays there. Lanes 0, 1, 5 and 6 ended 9.5 to 12.0 ps late, hung again once after the chains were placed legally.
The remedies are a finer step (a smaller last buffer, or the last buffer's position along the wire) and
building the chains at legal positions: the run along the lanes is placed on the lane pins' row, inside the lanes'
edge, and legalization moves it up by a row.

Other shift-mode paths through the lanes
----------------------------------------

The step moves each lane's registers earlier by the before-to-after change above (about 80 to 150 ps at SS and 120 to
185 ps at FF on these estimates), and every shift-mode path between a lane and the top's ports or registers changes
by that much:

- ``scan_in`` and ``phy_data_k`` into the lanes' first registers gain that much hold slack and lose as much setup,
  against 7,000 ps of setup budget.
- The lanes' scan outputs of their scan_clk-domain chains, ``scan_out`` bits 12k+6 to 12k+11, lose that much output
  hold and gain as much setup. Their hold had been covered by the lanes' late clock. With the lanes' registers at the
  mean, shift stands as func does: the flow's functional constraints time the same outputs against the mean
  ``core_clk`` arrival with the lanes' core_clk registers at that mean, so the flow's hold repair covers this case.
  Bits 12k to 12k+5 are launched from the ``lane_rclk`` pins in the top's shift constraints and do not change.
- Functional paths from the top's registers into a lane gain that much hold slack, and paths from a lane into the
  top's registers lose it, both at the D pins.

Those D-pin checks do not stand in shift. In the kit's scan flop (``SDFHx*`` in ``asap7sc7p5t_SEQ_*``) the next state
is ``IQN = (!D * !SE) + (!D * !SI) + (SE * !SI)``, which with SE at 1 is ``!SI`` and does not depend on D. The D pin's
setup and hold arcs carry ``when : "(!SE * SI)"`` and ``when : "(!SE * !SI)"``, together with one arc that has no
condition. The timer therefore still times D, because the shift constraints leave ``scan_en`` free and the last arc
has no condition, but a D-pin miss in shift is not a failure. Only the SI checks and the lanes' scan outputs bind.
The same paths are real in a capture cycle (``scan_en`` at 0), which the project does not constrain as a mode.

Not checked
-----------

- No routed run has used the step, and flat timing (``scripts/flat_timing.sh``, ``MODES=shift``) has not run on it,
  so the hold figures of the paths above after the change are not known. The figures here are placement estimates.
- The offsets above use the view's figure, as ``macro_clock_attach.tcl`` does for core_clk. Measured directly, the
  lane's registers come 10.2 ps earlier on average at SS (347.6 against 357.8 ps), the core_clk domain 26.2 ps
  earlier and the lane_rclk domain 5.4 ps later. The lanes' core_clk-domain registers therefore sit about 14 to 30 ps
  ahead of the top's mean at SS after the step, which is the figure that the scan outputs' hold and the functional
  paths see. The lane's input slew at its scan_clk pin also differs from the view's ideal one.
- The later parts of the stage (scan reorder, repair, detailed placement) did not run after the step in this trial,
  and the tree stage has not been rerun with it through ``make``.
