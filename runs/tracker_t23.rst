Run T23: the lanes' clock pins brought together in the routed ECO
==================================================================

Run T22 (``tracker_t22.rst``) met every target of flat timing and the offset report but one: ``core_clk``'s skew
with OCV and common-path pessimism removed, 113.3 ps against 100 ps at SS, between flip-flops of two lanes whose
``core_clk`` pins lay 26.6 ps apart. T23 is the same flow with the routed ECO's lane clock swaps
(``flow/scripts/lane_clock_vt.tcl``), built from an empty build folder, since the machine that held T22's build
was replaced.

The build
---------

The lane's build (``make release-lane-build NUM_CORES=12``) and the top's synthesis began at 06:21 UTC on a clean
clone of commit 439b748 in an empty build folder; the lane's inputs are those of run L11, and its build took
46 minutes. ``RUN_NAME=T23 LANE_RUN_NAME=L11 make signoff NUM_CORES=12`` began at 07:07 UTC on a clean clone of
commit 0454e00, which kept the lane and the top's synthesis by their hashes. Commit cd050ce (the lane clock
tolerance, a setting of the routed ECO's section) was taken into the clone at 08:07, during global routing and
before the routed ECO began; the stage inputs of the run are those of cd050ce.

The lane's sign-off within the run gave SIGNOFF PASS with L11's figures to the last digit (setup +144.5 ps, hold
+3.5 ps, 89,656 um of wire, 3.88 mW), so the rebuilt lane is L11. It ran first without the lock beside the
clone (lock not applicable, 26 passed) and was run again at 08:10 with it (``make release-lane-signoff``, same
folder).

The top's stages repeat T22's at the same thread count: synthesis 58,524 cells; the tree stage split the same 18
nets with 35 buffers, balanced 525 groups with 1,109 buffers and left the flip-flops at 514.4 to 574.7 ps at SS
(mean 537.4 ps), with the lane pin target at 313.8 ps; global routing put in 3,070 hold buffers and ended with
setup met at SS and one endpoint at -1.5 ps of hold at FF, 70,926 cells, as in T22.

The lane clock swaps on the tree-stage database
-----------------------------------------------

Before the routed ECO, ``lane_clock_vt.tcl`` was tried on the tree stage's database by a probe that is not part
of the project: it loaded ``4_cts.odb`` with ``4_cts.sdc``, estimated placement parasitics with M5 clock wires,
estimated them again after each swap (the routed ECO reads extracted parasitics, which a swap keeps) and sourced
the script at a tolerance of 4 ps. The lanes' pins lay at -15.7 to +8.9 ps from their
mean (317.0 ps); six swaps left them at -0.8 to +3.4 ps. A swap to SLVT moved a pin by -4.4 to -5.5 ps and a swap
to RVT by +7.4 to +8.4 ps, so the flow's tolerance became 2 ps, which lets a lane take each swap that brings it
nearer the mean.

Detailed route, final report and the routed ECO
-----------------------------------------------

Detailed routing took 83.6 minutes (30.6 GB peak; CI ran beside it for 40 minutes) and left no violation, with
T22's counts after each pass (25,726 after the first, 3,241 after the second). The
first session of the routed ECO, on the flow's extraction:

- brought the lanes' ``core_clk`` pins from -17.0 to +8.5 ps about their mean (300.8 ps at SS) to -9.0 to
  +4.3 ps with eight swaps: lanes 0 to 4 one buffer each to SLVT, lane 5 its one buffer to RVT and lane 7 two of
  its three to RVT (``reports/routed_eco_lanes.txt`` of the build). Lane 5's single buffer at RVT and lane 3's
  single buffer at SLVT bound the spread;
- swapped 6 of the memories' 12 clock buffers, which took them from -103.0 to -74.5 ps to -83.3 to -75.5 ps
  against the -80 ps intent (mean flip-flop arrival 520.1 ps at SS);
- swapped 4 buffers on the 16 leaves of the 63 write-data registers, all within 10 ps of the mean afterwards;
- swapped 160 buffers on 123 of the leaves that reached more than 15 ps from the mean, 9 of which stayed beyond,
  among them both leaves of the tag match's ``g_tag[42]`` (-20.0 and -18.4 ps after the swap of their leaf
  buffers to RVT).

``routed_eco.tcl`` then made 333 swaps to SLVT for setup (85 endpoints within 5 ps of missing it at SS, worst
-15.8 ps) and 20 to slower flavours for hold. Its last report of the session read setup -637.6 ps and hold
-6.0 ps over both of the session's corners; the setup swaps' own search at SS found no endpoint left within the
5 ps margin, and the final report and flat timing that follow read setup met (below), so that figure is the
fast corner of the ECO's session, which the flow does not judge. It is not traced. The final report on the
extraction of the swapped database read setup met at SS and hold -6.0 ps at FF over 7 endpoints, the worst from
``scan_in[129]`` in the flow's functional constraints; 70,912 standard cells, SLVT 8.06%.

Flat timing and the offset report
---------------------------------

Flat timing over both routed levels (``scripts/flat_timing.sh`` within ``make signoff``, both modes at SS and
FF): 33 targets pass and one misses.

- Setup: ``func`` +5.5 ps at SS; ``shift`` +838.6 ps at SS. Hold: ``func`` +12.2 ps at SS and +4.4 ps at FF;
  ``shift`` +12.2 ps at SS and +3.4 ps at FF (T21: -10.8 ps at FF at the PHY data inputs).
- ``core_clk`` at SS: insertion 546.6 ps (target 600 ps), late-only spread 46.5 ps, skew with OCV and common-path
  pessimism removed 102.8 ps against 100 ps, a miss; at FF 331.2 ps and 72.4 ps. The worst pair at SS is lane 3's
  ``u_deskew.g_entry[4].entry[13]`` (546.6 ps late) and the tag match's ``g_tag[42].value[7]`` (500.1 ps late),
  whose paths part at the root's first buffer.
- The lanes' flip-flops at SS: mean late arrivals 533.0, 533.9, 526.4, 534.0, 531.9, 523.2, 531.8 and 529.2 ps
  (lanes 0 to 7; T22: 513.1 to 539.7 ps), each lane over 25.8 ps; the top's 16,336 at 500.1 to 545.7 ps (mean
  520.2 ps).
- ``lane_rclk``: insertion 268.1 to 268.6 ps, skew 51.9 ps at SS. ``scan_clk`` (no target): insertion 692.9 ps,
  skew 181.2 ps at SS.

The lanes now lie within 10.8 ps of one another, and the pair that sets the skew is a lane against the top's
earliest flip-flops. The 19 flip-flops of ``g_tag[42]`` sit 18 to 20 ps before the top's mean on two leaves whose
buffers the trim has already taken to RVT; the BUFx12 above them drives both leaves, and the trim swaps only
buffers that drive one leaf's chain alone. Delaying them by about 3 ps, or moving lane 3 earlier by as much,
would meet the target; lane 3 hangs on one buffer, already SLVT. A swap of a shared buffer whose every leaf lies
early is the next step, and it is not made.

The offset report (``runs/offsets.rst``): all 69 pins within 15 ps of their intent at SS, the memory clock pins
at -83.3 to -75.6 ps (estimates) and the write-data registers at -2.9 to +9.0 ps.

Sign-off
--------

The top's sign-off (``signoff run signoff/tracker.toml -j 12 --record``, 2,743 s) gave SIGNOFF FAIL with the lock
compared: 28 checks passed, ``clocks`` failed, and frozen, antenna, rebuilt, faults and record had nothing to judge.
Setup slack +9.1 ps at SS and hold +4.4 ps at FF over both modes and the three corners, the router and drc with no
violation (203 of the die's 1,012 windows drawn), lvs traced, the ir drop 1.64% and 109.6 mW at TT (estimates on
the memories' stated power). The port registers lie within 17.4 ps of the mean ``core_clk`` arrival at SS and
22.3 ps at FF, against 47.1 ps.

``clocks`` failed on the clock slew at TT, in both modes: 62.8 ps against sign-off's 60 ps at 2 of the top's
16,336 flip-flop clock pins, the worst ``u_tag_match.g_tag[36].value[2]``. Their leaf
(``clknet_1_1__leaf_u_tag_match.g_tag[36].tag_clk``) is a BUFx12 driving 7 flip-flops over a box of 34.6 x 20.5 um;
the leaf trim had already swapped it to SLVT, since the leaf lay 22.0 ps late. T21's flow split every clock wire
over 40 um, which made its tree late; the present flow splits only the nets with a pin over 42 ps at SS on the
placement estimate (``clock_sink_split.tcl``), and this leaf stayed under that on the estimate. No swap sharpens
it further, and a split of the leaf needs the router. T22 had the same tree and routed wires; its sign-off never
ran.

The lane's sign-off (L11's figures, above) passed with the lock compared, 27 checks. ``make signoff`` ended after
14,288 s with 2 of its 14 steps and parts failed: the top's sign-off and flat timing (the skew). Its summary listed
both as not run, since the recipe's shell stopped at the failing command before the part's status was written;
commit e999c61 catches the status first (``test.mk``), which a small make file with one failing and one passing
part shows (status 2 and 0, where the earlier form wrote neither). The offset part exited 0, its flat sessions'
miss being flat timing's to judge and its report passing. Every other part exited 0: the floorplan check, the
four-state check, the hold-buffer report (top 4.29%, lane 5.48%), the figure scripts (SLVT 8.06% at the top),
the integration figures and the scan shift simulation of both levels (136 of 136 chains at the top).

Probes of the next swaps
------------------------

A probe that is not part of the project loaded T23's final database with ``6_final.sdc`` and the final SPEF at
both corners, as the routed ECO does, and made two swaps, reading the arrivals and slews at SS after each:

- the BUFx12 above both leaves of ``g_tag[42]`` (``clkbuf_0_u_tag_match.g_tag[42].tag_clk``) from LVT to RVT:
  ``g_tag[42].value[7]`` from 500.1 to 508.4 ps, the mean flip-flop arrival unchanged (520.2 ps);
- the BUFx12 above the slow leaf of ``g_tag[36]`` from LVT to SLVT: ``g_tag[36].value[2]`` 4.1 ps earlier, its
  slew unchanged at 66.6 ps at SS, so that slew is the leaf net's own.

The timer's worst setup and hold slack stayed at +10.3 ps and -6.0 ps (the flow's constraints). The first swap
would lift the top's earliest flip-flops by 8.3 ps; flat timing of it has not run, so its skew is not known. The
second shows that the clock slew needs the leaf split, which needs the router.

Hand-off
--------

``make handoff LANE_RUN=L11 TRACKER_RUN=T23 -j 4`` in the run's clone (commit cd050ce) wrote the 30 views of both
levels with their manifest, and ``make handoff-check`` read them back as delivered: PASS, 42 sessions.
