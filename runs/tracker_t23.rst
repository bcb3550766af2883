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
