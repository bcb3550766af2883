Runs
====

Physical runs. For runs that stop at placement, WNS and TNS are setup at SS with ideal clocks, 5% derates and the
clock uncertainty, and hold is at FF before hold repair. For routed runs they are the last sign-off run's figures
over both modes and all corners where one ran, else the flow's final report on extracted parasitics. DRC is the
router's count at the end of detailed routing. Area is standard cells and macros over the core.

===  =======  ======================  ========  ========  =========  ==========  =======  ============================  =============================
Run  Level    Stage reached           WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC      Area                          Record
===  =======  ======================  ========  ========  =========  ==========  =======  ============================  =============================
L1   lane     detailed placement      0.0       0.0       -0.1       not routed  n/a      2,830 of 4,943 um2 (57.3%)    `lane_trial.rst`
T1   tracker  detailed placement      0.0       0.0       -0.2       not routed  n/a      59,077 of 98,247 um2 (60.1%)  `tracker_area.rst` (64 paths)
T2   tracker  detailed placement      0.0       0.0       -0.3       not routed  n/a      59,763 of 98,247 um2 (60.8%)  `tracker_place.rst`
L2   lane     detailed placement      0.0       0.0       -0.2       not routed  n/a      2,830 of 4,943 um2 (57.2%)    `lane_trial.rst`
T3   tracker  detailed placement      0.0       0.0       -0.2       not routed  n/a      59,766 of 98,247 um2 (60.8%)  `tracker_place.rst`
L3   lane     GDS, ECO, SIGNOFF PASS  +73.9     0.0       +5.0       0           0        3,083 of 4,943 um2 (62.4%)    `lane_route.rst`
T4   tracker  global route            -88.9     -9,020    -88.2      0           routing  58,302 of 98,247 um2 (59.3%)  `tracker_route.rst`
L4   lane     GDS, ECO, SIGNOFF PASS  +139.6    0.0       +3.5       0           0        3,092 of 4,943 um2 (62.6%)    `lane_route.rst`
T5   tracker  GDS, SIGNOFF FAIL       -54.9     -1,669    -241.4     0           0        58,101 of 98,247 um2 (59.1%)  `release.rst`
T6   tracker  global route (trial)    -34.5     -399      -40.9      0           n/a      58,099 of 98,247 um2 (59.1%)  `release.rst`
T7   tracker  final report (routed)   -52.4     -837      -10.2      0           0        58,325 of 98,247 um2 (59.4%)  `tracker_t7.rst`
L5   lane     GDS, ECO, SIGNOFF PASS  +144.5    0.0       +3.5       0           0        3,092 of 4,943 um2 (62.6%)    `release.rst`
T9   tracker  clock tree (trial)      -23.9     -1,347    -2.2       not routed  n/a      58,411 of 98,247 um2 (59.5%)  `release.rst`
L6   lane     GDS, ECO, SIGNOFF PASS  +144.5    0.0       +3.5       0           0        3,092 of 4,943 um2 (62.6%)    `release.rst`
T10  tracker  GDS, SIGNOFF FAIL       -27.6     -1,732    -12.4      0           0        58,784 of 98,247 um2 (59.8%)  `release.rst`
T11  tracker  global route (trial)    -83.3     -3,468    0.0        0           n/a      58,782 of 98,247 um2 (59.8%)  `capture_pins.rst`
T12  tracker  GDS, SIGNOFF OPEN       +2.0      0.0       -5.1       0           0        58,919 of 98,247 um2 (60.0%)  `tracker_t12.rst`
T13  tracker  global route (lost)     -0.2      -0.2      0.0        0           n/a      not read                      `tracker_t13.rst`
L7   lane     GDS, ECO, SIGNOFF PASS  +144.5    0.0       +3.5       0           0        3,092 of 4,943 um2 (62.6%)    `release.rst`
T14  tracker  GDS, SIGNOFF FAIL       +4.8      0.0       +0.4       0           0        58,033 of 98,247 um2 (59.1%)  `release.rst`
L8   lane     GDS, ECO, SIGNOFF PASS  +144.5    0.0       +3.5       0           0        3,092 of 4,943 um2 (62.6%)    `tracker_t15.rst`
T15  tracker  global route (stopped)  -0.2      -0.2      0.0        0           n/a      58,032 of 98,247 um2 (59.1%)  `tracker_t15.rst`
L9   lane     GDS, ECO, SIGNOFF PASS  +144.5    0.0       +3.5       0           0        3,092 of 4,943 um2 (62.6%)    `release.rst`
T16  tracker  GDS, SIGNOFF FAIL       +9.9      0.0       +0.5       0           0        58,003 of 98,247 um2 (59.0%)  `release.rst`
T17  tracker  GDS, ECO, SIGNOFF PASS  +9.9      0.0       +0.5       0           0        58,003 of 98,247 um2 (59.0%)  `release.rst`
L10  lane     GDS, ECO, SIGNOFF PASS  +144.5    0.0       +3.5       0           0        3,092 of 4,943 um2 (62.6%)    `changeset.rst`
T18  tracker  global route (stopped)  0.0       0.0       0.0        0           n/a      58,980 of 98,247 um2 (60.0%)  `changeset.rst`
T19  tracker  detailed route (lost)   0.0       0.0       0.0        not routed  n/a      58,578 of 98,247 um2 (59.6%)  `changeset.rst`
L11  lane     GDS, ECO, SIGNOFF PASS  +144.5    0.0       +3.5       0           0        3,092 of 4,943 um2 (62.6%)    `changeset.rst`
T20  tracker  GDS, ECO, SIGNOFF FAIL  -15.4     -40.2     -6.7       0           0        58,800 of 98,247 um2 (59.9%)  `changeset.rst`
T21  tracker  GDS, ECO, SIGNOFF PASS  +6.0      0.0       +3.1       0           0        58,899 of 98,247 um2 (59.9%)  `changeset.rst`
T22  tracker  GDS, ECO (lost)         -15.6     -523.5    -5.9       0           0        not read                      `tracker_t22.rst`
T23  tracker  GDS, ECO, SIGNOFF FAIL  +9.1      0.0       +4.4       0           0        59,015 of 98,247 um2 (60.1%)  `tracker_t23.rst`
===  =======  ======================  ========  ========  =========  ==========  =======  ============================  =============================

T23 is the top of commit 0454e00 with the routed ECO setting of cd050ce, built with the lane (L11's inputs, rebuilt to L11's sign-off figures) from an empty build folder by `make signoff NUM_CORES=12` on a clean clone, its stages through detailed routing equal to T22's; its figures are its sign-off run's (`tracker_t23.rst`). T22 is the top of commit 0f0f0f4 (its stages up to the tree on the equal inputs of ec74b8d), whose flow builds a new ``core_clk`` tree and gives the PHY inputs their shift-mode hold, within ``make signoff NUM_CORES=12`` on that commit in the build folder of L11, T20 and T21, which kept L11 by its hashes; its figures are the flow's final report before the routed ECO; the routed ECO, the GDS and flat timing then ran, and the build was lost with its machine while the sign-off runs were running (`tracker_t22.rst`). L10 is the lane of the change set after release 1.0, built from an empty build folder on commit 0e18f65 and kept by its stage hashes within `make signoff` on commits b5b0366 and 36c6b6f (`changeset.rst`); its figures are a sign-off run of its own on the same build. T18 is the top of commit b5b0366 within that run, stopped in detailed routing once commit 36c6b6f had changed the synthesized netlist; its figures are the flow's at global route. T19, the top of 36c6b6f, was lost in detailed routing with its machine; its figures are the flow's after the tree stage's repair. L11 and T20 ran within `make signoff NUM_CORES=12` on a clean clone of commit 72e7b59 (the stage inputs of 36c6b6f) in an empty build folder, the run of the change set; L11's figures are its sign-off run's within that run, and T20's are the top's sign-off run's, which fails on slack and on one output slew (`changeset.rst`). T21, the top of the bonder's second mend, ran within `make signoff NUM_CORES=12` on a clean clone of commit b69a7dd in the build folder of L11 and T20, which kept L11 by its hashes; the bench and the routed ECO of the later commits were pulled into the clone before the top's sign-off and routed ECO ran, and its figures are the top's sign-off run's on commit 8c6e56b (`changeset.rst`). T17, release 1.0, is T16's routed database after the routed ECO of commit a92d0d3, within `make signoff` on that commit in the same build folder, which kept every other stage of L9 and T16 by its hash; with it L9 was signed off again and both levels gave SIGNOFF PASS (`release.rst`). L9 and T16 ran within `make signoff` on commit 3e8fa39 in T15's build folder, resumed by stage hashes (the routed ECO and the parts on f6dd2ad, which changes no stage input); T16's verdict is FAIL only on a pending row with nothing left under it (port skew, now met) and on the levels check, which read the lane's run folder while the lane's sign-off was running again (`release.rst`). L8 and T15 ran within `make signoff` on a clean clone of commit cf2cf20 (the flow of 396953f) in an empty build folder on a slower machine; T15 was stopped in detailed routing once its tree stage had shown the cause of T14's port skew, and its figures are the flow's at global route (`tracker_t15.rst`). T9 reran T8's tree stage on the tree of commit 3e384bc. L6 and T10 ran within `make signoff` on a clean clone of commit 5562556 in an empty build folder; T10's figures are its last whole sign-off run's (`release.rst`). L7 and T14 ran within `make signoff` on a clean clone of commit 396953f in an empty build folder, the release run (`release.rst`); T14's verdict is FAIL only on two pending rows with nothing left under them and on its record figures, and port skew is its one open check. T13 is the top of commit 21f8d8e on L6's lane views written again, from T12's build folder; it was lost in detailed routing with its machine, and its figures are the flow's at global route (`tracker_t13.rst`). T12 is the top of commit d9bc4b3 built on L6's lane views, copied from T10's build folder, with its whole sign-off run's figures (`tracker_t12.rst`). T11 is T10's tree with the capture pins of commit d98860c, from the top's synthesis on, at four threads (`capture_pins.rst`). L5 ran within `make signoff` on a clean clone of commit 8b61ece in an empty build folder (`release.rst`). L3 ran on the trees that `lane_route.rst` names (8cb2537 to fab2c53), L4 and T5 on a clean clone of commit aa8e71d within
`make signoff`, T5 taken on to its GDS and a whole sign-off run in the following session (its figures are that run's, shift-mode output hold included), T6 on the tree of commit 7f8398c at a placement density
of 0.45 on run L3's lane views, T7 on the trees of commits ac96f2a to 8b9361f that `tracker_t7.rst` gives, T4 on the tree of commit 7a676ac with the
departures that `tracker_route.rst` gives. L1 and T2 ran on the tree of commit 99c99f7, L2 and T3 on the tree of commit 7ba8513 (the lane's relock flag fix,
synthesis without FSM recoding, and the scan-port budgets of the top). T1 ran at 64 tracked paths on a working tree between commits d28aa2d
and 80b6a76 that was never committed as such, and is kept only to compare the cell count.

Other records:

- `tracker_area.rst`: the top's cell count at first synthesis, the rework of the front end, reassembly and
  capture, and the choice of TRACKED_PATHS.
- `bench_integration.rst`: the first runs of the top-level bench against the integrated RTL, the bonding fault
  and the record queue depth.
- `mutants.rst`: the sign-off tool's mutant runs at both levels and the tests added for the survivors.
- `coverage.rst`: line and branch coverage at both levels and the tests added for it.
- `scan_shift.rst`: the scan shift simulation's runs on the lane's netlists and its failing cases.
- `lane_scan_clock.rst`: the lane's insertion from its scan_clk pin and the step that drives the lanes' scan_clk
  pins at the top's tree stage, tried on the release's tree-stage database.
- `figures.rst`: the hold-buffer, SLVT, utilization and flat timing scripts, their development runs and cases.
- `tracker_t7.rst`: run T7, with the stronger clock root, hold repaired after global routing and the routed ECO,
  and the trial of the lanes hung on their own clock taps.
- `tracker_clock_balance.rst`: why the top's registers spread after the tree, and the clock balance step and the
  clock gates' SLVT swap, tried on run T7's placement.
- `memory_clock_buffers.rst`: why the register files' clock pins missed their offset, and the memories' buffers
  moved to their pin edges, tried on the release's tree stage.
- `release.rst`: the first run of `make signoff` from a clean checkout (runs L4 and T5), and the sign-off checks
  run on the top before routing.
- `tracker_t12.rst`: run T12, the top with the capture pins moved, the arbiter change and the fixes from T10's
  sign-off.
- `tracker_t13.rst`: run T13, the closure fixes by class, as far as global route.
- `tracker_t15.rst`: run T15, where port skew and flat skew come from (the scan chains' ends), the fix in the tree stage and its probes.
- `tracker_t22.rst`: the probes that traced T21's late tree, shift hold and write-data offsets to their causes, and
  run T22, the first layout of the mended flow.
- `signoff.csv`: the figures of the lane's and the top's sign-off runs that the record check compares.
