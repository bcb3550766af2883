# Hartberg-TRK tunneled-transaction tracker

Hartberg-TRK taps two USB4 Gen 3x2 ports in both directions and tracks the tunneled traffic on them. Eight lane
partitions turn 66-bit PHY words on their own recovered clocks into aligned, descrambled and timestamped 128b/132b
blocks. The top bonds them in pairs into four streams, extracts and checks transport headers, matches them against
48 tracked paths, keeps each path's credits and PCIe, DisplayPort and USB sequence numbers in two register files,
reassembles tunneled packets for the 256-bit capture port and sends event records to the trigger port. USB 3.2
Gen 2x2 runs on the same lanes at half rate. The process is ASAP7 and the core clock is 1.0625 GHz (941.18 ps) at
SS, 0.63 V, 100 C.

![Top placed (run T5): eight lanes along the south edge, the four reassembly SRAMs and the two register files in the band above, the process monitor keep-out beside the register files](runs/tracker_placed.png)

## Targets and results

The lane partition is **signed off**: `make signoff` rebuilt it from a clean checkout of commit aa8e71d (run L4),
and `signoff run signoff/lane.toml` on that build gave SIGNOFF PASS with the lock compared; `make signoff` on clean
clones of commits 051482b and 13218d0 rebuilt it again, and both gave SIGNOFF PASS, as did `make signoff` on commit
8b61ece and 5562556 from an empty build folder on new machines (runs L5 and L6). The top is **not signed off**: in run T10 (`make signoff` on commit 5562556) it was routed with no router violation, ECO'd and streamed to GDS. Its last whole `signoff run`, with the pending list of this commit, gave SIGNOFF FAIL with 26 checks passed (drc, lvs, rtl, equiv, gatesim, ir and levels among them), slack, clocks and electrical open, and record failed on one figure (power 104.01 mW against 72.96 mW, written by an earlier run that had not found the lane's run); `power_mw` has since been recorded again from the lane's and top's runs together (`runs/release.rst`). Before it, run T5 (commit aa8e71d) was routed with no router violation, streamed to GDS, and its whole
`signoff run` in both modes gave SIGNOFF FAIL, with slack, electrical, clocks, drop and the RTL comparison among the
failures (below and `runs/release.rst`); every failure stands in `signoff/pending`. Figures below come from the runs
named in the last column; each record in `runs/` names the commit whose tree it ran on. The RTL was frozen at commit
7a676ac; two changes since carry their reasons (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941.18 ps, slack not negative in every mode and corner | setup +139.6 ps, hold +3.5 ps over func and shift, SS, TT and FF (sign-off, extracted) | L4, `runs/lane_route.rst` |
| Core clock at SS, top | 941.18 ps, slack not negative | T5 as routed, sign-off: func setup -54.9 ps (93 endpoints), hold -38.7 ps at SS, -29.2 ps at FF (632); shift output hold -241.4 ps at the `scan_out` pins behind the lanes (48), hold -42.1 ps at SS (51). Its routed ECO stopped in detailed routing (DRT-1231), so no ECO is in these figures; T7 as routed, before its ECO (sign-off's slack check alone): setup -52.4 ps (54), hold -6.6 ps at FF (14), shift output hold -156.1 ps (48); T10 (commit 5562556) after its routed ECO, the flow's final report on extracted parasitics: setup -24.3 ps (78 endpoints, the worst 60 all `cap_tready` into the capture data register), hold -3.8 ps at FF (7), clean at SS | T5, `runs/release.rst`; T7, `runs/tracker_t7.rst`; T10, `runs/release.rst` |
| Lane cells | 22,000 planned, 44,000 ceiling | 19,374 synthesized, 21,339 placed after routing (sign-off's count) | L4 |
| Top cells | 18,000 planned, 36,000 ceiling (54,000 in the synthesized netlist) | 54,290 synthesized (sign-off's size check passes), 54,617 placed, 66,080 after the tree; on commit 840da46, 54,423 synthesized, of which sign-off's size check counts 49,636 (buffers and ties aside, lanes not counted) against at most 54,000 | `runs/tracker_area.rst`, T5; `signoff run --only size` on 840da46 |
| TRACKED_PATHS | 48 to 128, nearest 18,000 cells | 48 | `runs/tracker_area.rst` |
| Packets finished per 1,000 cycles, 16-byte packets | 1000 | 1000 | bench `+test=workload` |
| Header drops at line rate, 8 to 32-byte packets | 0 | 0 | bench `+test=line_rate` |
| Capture at line rate, 28-byte packets | no reassembly abort | 0 aborts, 803 beats per 1,000 cycles | bench `+test=capture_rate` |
| Lane outline | 58% utilization, 1:2.5 | 45.198 x 113.130 um, 62.6% after routing (tree, hold buffers, repairs) | L4 |
| Lane row channels | at most 12 um | 10.044 um | T5 |
| `lane_rclk` tree | skew 80 ps, insertion 350 ps | 205.5 to 266.7 ps at SS (61.2 ps apart) | L4 |
| `core_clk` tree | skew 100 ps among balanced sinks, insertion 600 ps | lane: 180.3 to 240.3 ps; top, flat over both levels' 31,539 flip-flops: insertion 716.2 ps at SS, skew 200.6 ps (missed); sign-off's port skew 86.9 ps at SS against 47.1 ps (T5), 58.3 ps (T7 before its ECO); T7 after the tree 402.4 to 607.6 ps at SS (placement parasitics); a tree trial with the lanes on their own taps 395.7 to 518.6 ps at the top's registers, 122.9 ps apart; T10 routed, flat over 31,539 flip-flops: insertion 528.0 ps at SS, skew 79.8 ps (met), 73.5 ps at FF | L4, T5 flat timing, T7, T10 flat timing |
| Scheduled offsets of the memory clocks | 80 ps early, within 15 ps of intent at SS | T5 routed, flat: -124.4, -87.9, -95.7 and -121.5 ps at the SRAMs, -83.2 and -50.9 ps at the two register files: four of eight clock pins miss; after the tree stage (placement parasitics) T8 -67.8 to -90.2 ps at the SRAMs and -107.5 and -107.4 ps at the register files (miss), T9 -69.5 to -75.1 ps at all six (estimates on the memories' typical-only views); T10 routed, flat: -87.8, -62.0, -66.8 and -97.5 ps at the SRAMs, -50.9/-51.9 and -73.9/-74.8 ps at the register files' read and write clocks: four of eight pins miss | T5 flat timing, T8, T9 (`runs/release.rst`), T10 flat timing |
| Hold buffers | under 8% of cell area per lane, under 10% at the top | lane 5.48%; top 5.50% (T5, 8,381 cells), 7.41% (T7 before its ECO, 11,523 cells), 9.36% (T10, 15,145 cells) | L4, T5, T7, T10 |
| SLVT share | at most 35% per level | lane 13.9%; top 7.54% (T5), 9.74% (T7 before its ECO), 7.42% (T10) | L4, T5, T7, T10 |
| Static IR drop | 1% in a lane, 2% at the top | lane 0.225% (sign-off, fed over its M6 pins, at 3.88 mW); top 5.70% on VDD and 4.50% on VSS at the register files in T5, 1.59% on VDD and 1.23% on VSS in T10 with the supply grid lined up with the bumps, fed at the bumps' 36 points (sign-off's ir check; estimates on the memories' stated power) | L4, T5, T10 |
| DRC and LVS, top | clean | sign-off drc passes on 203 of the die's 1,012 windows; lvs passes (metal and vias traced to the cells' pins, no device deck for the kit); the router left no violation | T5 |
| Scan chains | one domain, at most 500 flops a chain | lane 12 chains of 327 to 334; top 40 chains of 392 or 393 | L4, T5 |
| Scan shift through every chain | every chain shifts | lane: 12 of 12 pass on run L3's final netlist; top: 136 of 136 pass on T5's final netlist with L4's lanes, the four-state run's flops changing 10 ps after the edge; top 136 of 136 pass on T10's final netlist with L6's lanes | L3, T5, `runs/scan_shift.rst`, T10 |
| Coverage | 90% of lines and branches per level | lane 99.1% and 98.1%, top 99.6% and 99.2% | CI on 871f1fd, `runs/coverage.rst` |
| Mutants caught, lane (its own bench is the top bench) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, the same by the top bench alone | CI on 871f1fd, `runs/mutants.rst` |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor proved equivalent at the arbiter) | `signoff run --only lock,design,bench,coverage,mutants` on d9bc4b3 with the scan roots case, `runs/mutants.rst` |
| Control outputs known after reset (Icarus) | none unknown | none unknown, lanes 4 to 7 never clocked | `scripts/xcheck.sh`, within `make signoff` on 5562556 |
| Protocol models | no error, under 5 minutes each | no error, 1.1 M and 3.3 M states, under 2 minutes each | `make model` |

Figures of the top rest in part on the memories' typical-only views and are estimates. Flat timing of T10
(`scripts/flat_timing.sh` within `make signoff` on commit 5562556, both routed netlists and SPEF) gave func setup
-31.9 ps at SS (135 endpoints) and hold +11.6 ps at SS and -4.2 ps at FF (11), and in shift setup +838.6 ps and
hold +4.4 ps at SS and -5.6 ps at FF (36, the worst a `phy_data_0` D-pin check into lane 0); 22 of its 26 targets
pass, the four misses being memory clock offsets. Flat timing of T5 across
the hierarchy (`scripts/flat_timing.sh`, both routed netlists and SPEF) gave func setup -54.9 ps at SS and hold -58.7 ps
at SS and -42.6 ps at FF; its shift-mode figures include 2.8 ns misses on the lanes' reset inputs where the two
levels' shift budgets for that asynchronous input add up (`runs/release.rst`).

## Closed and open

Closed:
- the specification, interface and review table (`doc/`), with the protocol models (`formal/`) and their
  counterexamples kept as cases (`tests/cases/model_*`);
- the RTL of both levels at full size, frozen at commit 7a676ac: every later RTL change carries its reason from a
  report, a review or a failing test. The last changes before the freeze were the top's area pass
  (`runs/tracker_area.rst`) and the top's scan ports widened to 136 bits for 40 chains of its own. Since the
  freeze: the capture data register at the pins loads through eight clock gates of one dword each instead of one
  gate (reason: run T5's tree-stage report, `cap_tready` to the single gate's enable -67.1 ps at SS); then it loads
  through multiplexers with no clock gate (reason: the tree stage of `make signoff` on commit 01bd869, whose only
  setup misses were `cap_tready` to six of the eight gates' enables, worst -29.4 ps at SS, since a gate's clock pin
  sits a subtree ahead of its registers; `runs/release.rst`); then the path arbiter's round robin and entry
  multiplexer work on requests without the state-clear enable, which gates only grants, pops and the slot's load
  (reason: the tree stage of `make signoff` on commit 5562556, run T10, `clear_count[6]` to `slot_entry[1]` -22.7 ps
  at SS, and -85.7 ps after T8's global route; every register's next state is unchanged, which a Yosys equivalence
  run of the two modules proves, commit b0fd9dd);
- the reference model, the top-level bench (twelve runs, about 20 s) and the lane bench (five runs), with coverage
  in CI;
- constraints for `func` and `shift` at both levels, and the flow from RTL to GDS (scan swap, chains stitched by
  placement and reordered by clock arrival after the tree, clock trees with the memory clocks on their own buffers,
  routing, a scripted ECO on the routed lane, final report and GDS);
- the lane partition: rebuilt from a clean checkout, routed, ECO'd and signed off (SIGNOFF PASS, run L4);
- the project's own checks, each seen to fail on a bad input: the floorplan and scan check, the four-state reset
  check, the scan shift simulation, the hold-buffer, SLVT and utilization figures, and flat timing.

Open (each miss of a sign-off check stands in `signoff/pending` with its figure):
- the top is not signed off. Run T5 (commit aa8e71d), routed and streamed to GDS, failed its whole sign-off run in
  slack, electrical, clocks, ir, rtl, levels and record (`runs/release.rst`); its routed ECO stopped in detailed
  routing with DRT-1231. The `rtl` failure is a tool item: the same check passed 7 of 7 when run alone on the same
  build (`signoff run --only rtl`), which stood in for it, and equiv and gatesim pass on that netlist; in T10's whole run it passed 7 of 7, and its row is removed;
- run T7 (`runs/tracker_t7.rst`), on the flow's newer tree, is routed with no router violation and its final
  report gives setup -52.4 ps (54 endpoints) and hold -10.2 ps at FF (20); its routed ECO with new cells had not
  finished detailed routing when it was stopped, since the detailed router takes up the whole die again for any
  new cell (first pass 38 min 44 s, as long as the full route's). The routed ECO at the top is now threshold swaps
  alone, with no router: on T7's routed database it gave setup -48.2 ps and hold -7.3 ps in about 5 minutes;
- flow changes that no routed run has finished with yet (run T8 uses all of them): the lanes hung on their own
  clock taps, the global-route layer
  adjustments for M2 and M3, the supply grid lined up with the bumps (drop 1.55% and 1.21% in an experiment on T5's
  placement against 5.70% and 4.50%), the clock balance after the tree and the clock gates' SLVT swap (on T7's
  placement: registers 475.5 to 526.4 ps against 395.7 to 518.6 ps, setup at the tree stage +1.6 ps;
  `runs/tracker_clock_balance.rst`), port buffers after the chains are stitched, slew repair with a 20% margin and
  hold to 12 ps after global routing, and the shift-mode hold of the lanes' scan outputs in the flow's
  constraints. Two tree-stage changes came after T8 and have run through global routing in T10 (and in the
  tree-stage trial T9): the memories' clock buffers at their pin edges and the lanes' scan clock chains
  (`runs/release.rst`);
- `make signoff` from a clean checkout has not run to its end (`runs/release.rst`). Earlier attempts on commits
  051482b, 13218d0, 01bd869, 950ec71 and 8b61ece rebuilt the lane (SIGNOFF PASS each time) and stopped in the
  top's build, the first two on faults since fixed and the others at the end of a session; the cache disks that
  held their build folders were lost with their machines, the last one while run T8 was in the top's detailed
  routing. On commit 5562556 it ran again from an empty build folder: the lane to its views in 3,752 s and its
  sign-off with the lock compared (SIGNOFF PASS, run L6), then the top to its GDS in 14,517 s (run T10: routed
  with no violation, routed ECO by threshold swaps, setup -24.3 ps and hold -3.8 ps at FF in the flow's final
  report), with the top's figures, the floorplan check and the four-state check passing, the scan shift
  simulation passing 136 of 136 chains, and flat timing run (figures below the table). The top's `signoff run`
  ran to its end: SIGNOFF FAIL, 24 passed, with ir and levels failing only on stale pending rows (removed since),
  so `make signoff` reported that part as failed. Its misses: func setup -27.6 ps at SS (90 endpoints, all behind
  `cap_tready`), hold -3.8 ps at FF, shift output hold -12.4 ps at FF (48 `scan_out` pins), cell slew at 5 pins
  and clock slew at TT at 31 pins (`signoff/pending`, `runs/release.rst`). The run's times: the lane 3,752 s, the
  top to its GDS 14,517 s, the top's sign-off about 36 minutes. Two later whole sign-off runs on the same build,
  with the updated pending list, are in `runs/release.rst`; the last gave 26 passed, record failing on the power
  figure alone, now recorded again. This run took 5 h 41 min here (the lane 1 h, the top to its GDS 4 h 2 min, its sign-off about 36 min), close
  to a session's working time, so a run that starts late goes on in a later sitting, resumed by the stage hashes,
  and starts again from the beginning whenever the machine and its cache disk are replaced;
- setup at the top: the capture output gates' enables from `cap_tready` were the only misses of the tree stage
  of `make signoff` on commit 01bd869 (-29.4 ps at SS), since the gates' clock pins sit a subtree ahead of their
  registers and the flow's repairs may not touch clock gates. Since commit 9664b17 that register loads through
  multiplexers. In run T8 (commit 8b61ece) `cap_tready` then reached 256 selects and missed by 128.1 ps before the
  tree stage's repairs and 29.9 ps after them, no better than the gates. After T8's global route the worst paths
  were the arbiter's slot entries from the state pipeline's clear count (-85.7 ps), stream 0's front-end queue
  from its extractor's cursor (-72.2 ps) and stream 1's extractor (-58.3 ps), on global-route parasitics; after
  T10's global route (commit 5562556) the arbiter's slot entries (-89.9 ps), stream 1's extractor (-59.6 ps) and
  stream 0's reassembly entry data (-39.7 ps), 198 endpoints below zero.
  `cap_tready` stood at the east end of the north row, up to 300 um from the data registers it selects; with the
  capture handshake pins beside the north centre group (commit d98860c), trial T11 met setup after the tree stage
  (+0.1 ps against -23.9 ps in T10) and hold at both corners, on placement parasitics and before the arbiter change;
  after its global route it read -83.3 ps (262 endpoints) against T10's -89.9 ps (198), its worst group being the
  tag match's clock gate enables from the configuration request buffer's read pointer (`runs/capture_pins.rst`).
  A register of the request loaded in the decode cycle, with a write index of the tag match's own, would take
  that pointer off those paths; it is not made yet.
  No routed run has used either change;
- clock skew: the top's registers spread 186.6 ps in T5 after routing and 122.9 ps in the tree trial, 50.9 ps with
  the clock balance at the tree stage (not yet routed); sign-off's port skew 86.9 ps (T5) and 58.3 ps (T7) against
  47.1 ps;
- the memory clock offsets after routing (T5 and T7 both moved by up to 50 ps from the tree stage's estimate); the
  routed ECO no longer moves memory clock buffers, since that needs the router. Since the memories' buffers stand
  at their pin edges, a rehang on the release's tree stage of commit 8b61ece put all six within 15 ps of the
  intent at SS (-67.0 to -74.0 ps, against -108.1 ps at the register files as built), before any repair and not
  yet routed (`runs/memory_clock_buffers.rst`);
- flat timing's shift-mode hold at the lanes: in shift each lane's root multiplexers pass its `scan_clk` pin,
  which the top drives from the port through one placement buffer with no tree, so the lanes' registers are
  clocked about 80 ps after the top's and inputs from `scan_in` and `phy_data_k` miss hold by up to 38.9 ps at FF
  (407 endpoints, T7's routed netlists); those from `phy_data_k` are D-pin checks, which do not stand in shift,
  since with `scan_en` at 1 a scan flop's next state does not depend on D. They would stand in a capture cycle
  (`scan_en` at 0 under `scan_clk`), which is not among the specification's modes and which no constraint of the
  project times. Sign-off reads the lanes' func-mode views and does not time that wire.
  The tree stage now hangs each lane's `scan_clk` pin on a buffer chain of its own from the port
  (`flow/scripts/lane_scan_clock.tcl`, with the lane's shift-mode views). A trial on the release's tree-stage
  database put the lanes' registers -4.1 to +12.0 ps from the top's mean at SS on placement estimates, 16.1 ps apart,
  against 80 to 149 ps late before. No routed run or flat timing has used it yet (`runs/lane_scan_clock.rst`).
  The lanes' reset inputs no longer miss: since commit cfb99ec they are asynchronous in the top's shift-mode
  constraints as in func mode, and flat timing of T7 in shift gave setup +838.6 ps at SS against -2,842.8 ps in
  T5 (`runs/release.rst`);
- capture runs below line rate for some single-fragment packet sizes above 32 bytes, a tunneled packet of more
  than eight fragments is never captured, and a long run of packets under 8 bytes overflows the lane FIFOs (see
  the specification).

Known weaknesses of the checks: the top bench judges no output in the first 8 cycles, so that gate-level runs from
random states pass, and it waits 100 cycles after a relock before judging lane status; with seeds 7, 9 and 10,
`config_traffic` stops in the bench's order search at its 2,000,000-step cap, so whether an order of the live
configuration accesses fits those runs is not known (seeds 2, 4 and 5 failed on the bench's own order choice, now
fixed; `runs/bench_integration.rst`); the lock sweep of `+test=relock` rests on the bench's fixed stimulus and
could see a false lock at a wrong alignment (`runs/mutants.rst`); two lane mutants have no test through the top's
ports (a FIFO write during a restart, and the timestamp's middle carry without reset); the arbiter's `slot_stream`
loaded in every cycle survives at the top, proved equivalent at the arbiter by `formal/arbiter_stream.sh` while its
readers were only read; the scan roots case runs outside the specified clocks (`lane_rclk` at the core rate, and
traffic with `scan_en` at 0 under `scan_clk`), and the lanes overflow in both of its passes; the scan shift simulation
is zero-delay, with flops changing 10 ps after the clock edge in the four-state run (`runs/scan_shift.rst`); the
flat timing script joins boundary parasitics by its own SPEF step: on T5's routed SPEF its first run gave
coupling capacitances at lane pins to the wrong net (about 3,500 dropped nodes a session, with only a warning)
until it was fixed, and it now stops on any SPEF node that OpenSTA cannot place (`runs/release.rst`).

## Building and testing

The project needs the installed sign-off command `signoff` (its checks are the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and, for `make
model` only, Rumur (Debian package `rumur`). `build/` holds every product; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the test command run by CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with `signoff run --early`, the floorplan and scan check, the four-state reset check, the failing cases of the figure and flat timing scripts, the top's synthesis and `signoff run --early` on its netlist |
| `make lane-synth` ... `lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-eco`, `lane-views` | the lane's stages to GDS, the routed ECO and the views for the top |
| `make tracker-synth` ... `tracker-place`, `tracker-cts`, `tracker-grt`, `tracker-route`, `tracker-final`, `tracker-eco` | the top's stages to GDS on the lane's views, and the routed ECO by threshold swaps (setup, then hold), which writes the final report and the GDS again |
| `make signoff` | both levels to GDS (the top through its routed ECO), `signoff run` at both levels, the figure scripts, the scan shift simulations, flat timing, the floorplan check and the four-state check, each with its log and time under `build/signoff/release`; the lane's parts run beside the top's build. `NUM_CORES=N` on the command line sets every stage's threads |
| `make model` | both Murphi models (outside CI) |

Each stage keeps a hash of its inputs' contents and reruns only when they change. The project's own scripts:
`scripts/check_floorplan.tcl` (floorplan and scan targets), `scripts/xcheck.sh` (four-state reset check),
`scripts/scan_shift.sh` (scan shift simulation), `scripts/level_figures.tcl` (hold buffers, SLVT, utilization),
`scripts/flat_timing.sh` (flat timing, clock skew and insertion, memory clock offsets), `scripts/bump_sources.tcl`
(the supply feed points under the bumps, generating `signoff/tracker_power.toml`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/lane`, `rtl/tracker`, `rtl/common` | the lane partition, the top, and the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `rtl/macros` | simulation models of the two SRAM cells, written from their LEF and Liberty, and of the clock gate cell |
| `model`, `tb`, `tests` | reference model, benches, directed cases and the project's own check tests |
| `formal` | protocol models |
| `constraints`, `flow` | SDC by level and mode, ORFS configuration and hook scripts |
| `signoff`, `designs` | sign-off configurations, the specification's limits and the open items |
| `doc` | specification, interface and design review |
| `runs` | the table of runs and a record of each run that decided something |
