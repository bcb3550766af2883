# Hartberg-TRK tunneled-transaction tracker

Hartberg-TRK taps two USB4 Gen 3x2 ports in both directions and tracks the tunneled traffic on them. Eight lane
partitions turn 66-bit PHY words on their own recovered clocks into aligned, descrambled and timestamped 128b/132b
blocks. The top bonds them in pairs into four streams, extracts and checks transport headers, matches them against
48 tracked paths, keeps each path's credits and PCIe, DisplayPort and USB sequence numbers in two register files,
reassembles tunneled packets for the 256-bit capture port and sends event records to the trigger port. USB 3.2
Gen 2x2 runs on the same lanes at half rate. The process is ASAP7 and the core clock is 1.0625 GHz (941.18 ps) at
SS, 0.63 V, 100 C.

![Top routed (run T14, the release run on commit 396953f): eight lanes along the south edge, the four reassembly SRAMs and the two register files in the band above](runs/tracker_routed_t14.png)

## Targets and results

**Release run** (figures from commit 396953f, `runs/release.rst`): `make signoff` from an empty build folder on a clean clone of commit 396953f (runs L7 and T14, 3 h 15 min at 12 threads). The lane gave SIGNOFF PASS (28 passed, lock compared). The top gave SIGNOFF FAIL with 26 passed: slack passes (setup +4.8 ps, hold +0.4 ps over both modes and all corners) and electrical passes, so their pending rows are removed (commit a3b5018); the record was off on the new layout's cell area and wire length; port skew on `core_clk` is open at 56.8 ps at SS against 47.1 ps (3 of 579 port registers). Flat timing: 25 of 26 targets, `core_clk` skew 114.7 ps at SS against 100 ps missed, insertion 584.0 ps met; all eight memory clock pins within 15 ps of their intent (estimates); hold buffers 3,726 at the top (2.46%) and 5.48% in the lane; scan shift 136 of 136. The sign-off runs with `--record` on commit a3b5018 had not finished when this was written, so the top's verdict with the updated pending list (expected SIGNOFF OPEN on port skew alone) is not yet shown. The top is **not signed off**, and release 1.0 is not named. The table below still gives earlier runs' figures where the release run has not replaced them.

The lane partition is **signed off**: `make signoff` rebuilt it from a clean checkout of commit aa8e71d (run L4),
and `signoff run signoff/lane.toml` on that build gave SIGNOFF PASS with the lock compared; `make signoff` on clean
clones of commits 051482b and 13218d0 rebuilt it again, and both gave SIGNOFF PASS, as did `make signoff` on commit
8b61ece and 5562556 from an empty build folder on new machines (runs L5 and L6). The top is **not signed off**. Run T12 (the top of commit d9bc4b3 on L6's lane views) meets setup in every mode
and corner; its whole `signoff run` with the lock compared gave SIGNOFF OPEN (27 passed, levels and record among them, beside the lane's own SIGNOFF PASS on the same tree), with hold at FF at the top's scan
inputs (at most -5.1 ps), cell slew on the `scan_mode` net and port skew (48.0 ps against 47.1 ps) open in
`signoff/pending`. The release run, `make signoff` on commit 5562556 from an empty build folder (runs L6 and
T10), routed the top with no router violation and streamed it to GDS; its last whole top sign-off gave SIGNOFF
FAIL with 26 passed, slack, clocks and electrical open and the record's power figure off (`runs/release.rst`). Figures below come from the runs
named in the last column; each record in `runs/` names the commit whose tree it ran on. The RTL was frozen at commit
7a676ac; two changes since carry their reasons (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941.18 ps, slack not negative in every mode and corner | setup +139.6 ps, hold +3.5 ps over func and shift, SS, TT and FF (sign-off, extracted) | L4, `runs/lane_route.rst` |
| Core clock at SS, top | 941.18 ps, slack not negative | T12 as routed (sign-off): setup met in every mode and corner, and the lanes' scan outputs meet hold in shift; hold -0.4 ps at FF in func (1 endpoint) and -5.1 ps in shift (3), all from `scan_in[124]`. T10, the release run: func setup -27.6 ps at SS (90), hold -3.8 ps at FF, shift output hold -12.4 ps at FF (48 `scan_out` pins). Earlier runs are in `runs/release.rst` and `runs/tracker_t7.rst` | T12, `runs/tracker_t12.rst`; T10, `runs/release.rst` |
| Lane cells | 22,000 planned, 44,000 ceiling | 19,374 synthesized, 21,339 placed after routing (sign-off's count) | L4 |
| Top cells | 18,000 planned, 36,000 ceiling (54,000 in the synthesized netlist) | 54,290 synthesized (sign-off's size check passes), 54,617 placed, 66,080 after the tree; on commit 840da46, 54,423 synthesized, of which sign-off's size check counts 49,636 (buffers and ties aside, lanes not counted) against at most 54,000 | `runs/tracker_area.rst`, T5; `signoff run --only size` on 840da46 |
| TRACKED_PATHS | 48 to 128, nearest 18,000 cells | 48 | `runs/tracker_area.rst` |
| Packets finished per 1,000 cycles, 16-byte packets | 1000 | 1000 | bench `+test=workload` |
| Header drops at line rate, 8 to 32-byte packets | 0 | 0 | bench `+test=line_rate` |
| Capture at line rate, 28-byte packets | no reassembly abort | 0 aborts, 803 beats per 1,000 cycles | bench `+test=capture_rate` |
| Lane outline | 58% utilization, 1:2.5 | 45.198 x 113.130 um, 62.6% after routing (tree, hold buffers, repairs) | L4 |
| Lane row channels | at most 12 um | 10.044 um | T5 |
| `lane_rclk` tree | skew 80 ps, insertion 350 ps | 205.5 to 266.7 ps at SS (61.2 ps apart) | L4 |
| `core_clk` tree | skew 100 ps among balanced sinks, insertion 600 ps | lane: 180.3 to 240.3 ps; top, flat over both levels' 31,539 flip-flops at SS: T12 insertion 595.8 ps and skew 97.5 ps (met), T10 528.0 and 79.8 ps (met), T5 716.2 and 200.6 ps (missed); sign-off's port skew passes in T10 | L4, T12, T10 and T5 flat timing |
| Scheduled offsets of the memory clocks | 80 ps early, within 15 ps of intent at SS | T12 routed, flat: -94.6, -77.5, -86.2 and -104.4 ps at the SRAMs, -84.9/-85.8 and -84.5/-85.5 ps at the register files' read and write clocks, so the stream 3 SRAM misses (one of eight pins); T10: four of eight miss; T5: four of eight. Estimates on the memories' typical-only views | T12, T10 and T5 flat timing |
| Hold buffers | under 8% of cell area per lane, under 10% at the top | lane 5.48%; top 9.76% (T12, 15,961 cells), 9.36% (T10, 15,145 cells) | L4, T12, T10 |
| SLVT share | at most 35% per level | lane 13.9%; top 6.58% (T12), 7.42% (T10) | L4, T12, T10 |
| Static IR drop | 1% in a lane, 2% at the top | lane 0.225% (sign-off, fed over its M6 pins, at 3.88 mW); top 5.70% on VDD and 4.50% on VSS at the register files in T5, 1.59% on VDD and 1.23% on VSS in T10 with the supply grid lined up with the bumps, fed at the bumps' 36 points (sign-off's ir check; estimates on the memories' stated power) | L4, T5, T10 |
| DRC and LVS, top | clean | sign-off drc passes on 203 of the die's 1,012 windows; lvs passes (metal and vias traced to the cells' pins, no device deck for the kit); the router left no violation | T5 |
| Scan chains | one domain, at most 500 flops a chain | lane 12 chains of 327 to 334; top 40 chains of 392 or 393 | L4, T5 |
| Scan shift through every chain | every chain shifts | lane: 12 of 12 pass on run L3's final netlist; top: 136 of 136 pass on T12's and on T10's final netlists with L6's lanes, the four-state run's flops changing 10 ps after the edge | L3, T12, T10, `runs/scan_shift.rst` |
| Coverage | 90% of lines and branches per level | lane 99.1% and 98.1%, top 99.6% and 99.2% | CI on 871f1fd, `runs/coverage.rst` |
| Mutants caught, lane (its own bench is the top bench) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, the same by the top bench alone | CI on 871f1fd, `runs/mutants.rst` |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor proved equivalent at the arbiter) | `signoff run --only lock,design,bench,coverage,mutants` on d9bc4b3 with the scan roots case, `runs/mutants.rst` |
| Control outputs known after reset (Icarus) | none unknown | none unknown, lanes 4 to 7 never clocked | `scripts/xcheck.sh`, within `make signoff` on 5562556 |
| Protocol models | no error, under 5 minutes each | no error, 1.1 M and 3.3 M states, under 2 minutes each | `make model` |

Figures of the top rest in part on the memories' typical-only views and are estimates. Flat timing of T12
(`scripts/flat_timing.sh` on T12's and L6's routed netlists and SPEF) gave func setup +2.0 ps at SS and hold +11.3 ps
at SS and -8.0 ps at FF (9 endpoints, `scan_in[69]` into lane 5's FIFO register's SI pin), and in shift setup
+838.6 ps and hold -2.1 ps at SS (1) and -6.7 ps at FF (86); 25 of its 26 targets pass, the miss being stream 3's
SRAM clock offset. Flat timing of T10 gave func setup -31.9 ps at SS and hold -4.2 ps at FF, with 22 of the 26
targets passing (`runs/release.rst`).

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
- the top is not signed off. Run T12 (commit d9bc4b3, built on L6's lane views copied from T10's build folder,
  `runs/tracker_t12.rst`) meets setup in every mode and corner and the lanes' scan output hold in shift, which T10
  missed. Its whole sign-off run: SIGNOFF OPEN, 27 passed, slack, clocks and electrical open. Still open in T12:
  hold at FF at the top's scan inputs (-0.4 ps in func, -5.1 ps in shift, `scan_in[124]` into an SI pin), where the flow's reference register is not sign-off's,
  and cell slew on the `scan_mode` net (906.2 ps at SS at the root clock multiplexer), which T12's repair passed
  over, and port skew on `core_clk` (48.0 ps at SS against 47.1 ps, 2 of 581 port registers);
- commit 74aa5d4 moves the `scan_mode` repair into placement's own repair_design, read from a fresh session; on
  T12's placed database the same steps buffered the net (lanes' pins from 1.30 ns to 134 ps). No run has used it;
- the release run (L7 and T14 on commit 396953f) leaves port skew on `core_clk` (56.8 ps against 47.1 ps) and flat timing's `core_clk` skew (114.7 ps against 100 ps at SS) open, and 42 of the state pipeline's 61 write-data registers miss their 0 ps intent by more than 15 ps after routing (-3.6 to +31.5 ps; the specification allows up to 60 ps late); the cause after routing is not traced. Its sign-off runs with `--record` and `signoff run --release` have not run to their end;
- hold buffers stand at 9.76% of the top's cell area in T12, close to the 10% bound, 13,290 of them on scan hops
  into SI pins, so a larger hold margin is not free;
- the memory clock offsets after routing: stream 3's SRAM reads -104.4 ps at SS in T12 against -80 ps (one of
  eight pins misses; T10 four). The routed ECO does not move memory clock buffers, since that needs the router;
- the configuration request buffer's read pointer drives the tag match's clock gate enables and the response
  value through a wide fan-out; in T12 the setup repair at global route closed those paths (+1.1 ps). A register
  of the request loaded in the decode cycle, with a write index of the tag match's own, would take the pointer off
  them; it is not made;
- flat timing's hold at FF at the lanes' scan inputs: -8.0 ps in func (9 endpoints) and -6.7 ps in shift (86) in
  T12, `scan_in` into the lanes' FIFO registers' SI pins. Sign-off reads the lanes' views and does not time these
  wires. Inputs from `phy_data_k` in shift are D-pin checks, which do not stand in shift, since with `scan_en` at 1
  a scan flop's next state does not depend on D. They would stand in a capture cycle (`scan_en` at 0 under
  `scan_clk`), which is not among the specification's modes and which no constraint of the project times;
- capture runs below line rate for some single-fragment packet sizes above 32 bytes, a tunneled packet of more
  than eight fragments is never captured, and a long run of packets under 8 bytes overflows the lane FIFOs (see
  the specification).

Known weaknesses of the checks: the top bench judges no output in the first 8 cycles, so that gate-level runs from
random states pass. It sees `blk_locked` only through lane status reads after each slip (about one read every 4 to
25 cycles a lane), judged against the arrival of the SYNC slots at the pins; the lane bench checks it in every
cycle. Two lane mutants have no test, and none can be written through the top's ports: a FIFO write during a
restart lands in an entry that is written again before the read side, which loads its pointer from the cleared
write pointer, can reach it, and the timestamp's middle carry without reset differs only after a one-cycle reset
2^32 - 2 cycles after the previous one, which no run reaches and the ports cannot preset. The arbiter's
`slot_stream` loaded in every cycle survives at the top, proved equivalent at the arbiter by
`formal/arbiter_stream.sh` while its readers were only read. The scan roots case runs in shift mode within the
specified clocks and compares the eight lanes with one another, so a fault shared by every lane's clock roots is
not seen in the RTL; with chains present it checks only the output edges and that the lanes' chains shift alike.
The scan shift simulation is zero-delay, with flops changing 10 ps after the clock edge in the four-state run
(`runs/scan_shift.rst`). The flat timing script joins boundary parasitics by its own SPEF step: on T5's routed SPEF
its first run gave coupling capacitances at lane pins to the wrong net (about 3,500 dropped nodes a session, with
only a warning) until it was fixed, and it now stops on any SPEF node that OpenSTA cannot place
(`runs/release.rst`). Flat timing counts the port budgets from the register nearest the mean over both levels'
flip-flops, while sign-off counts them over the top's own (T12 at FF: a lane register at 277.3 ps early arrival
against sign-off's 302.0 ps), so the two differ on port paths by that much.

## Building and testing

The project needs the installed sign-off command `signoff` (its checks are the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and, for `make
model` only, Rumur (Debian package `rumur`). `build/` holds every product; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the test command run by CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with `signoff run --early`, the floorplan and scan check, the four-state reset check, the failing cases of the figure and flat timing scripts, the top's synthesis and `signoff run --early` on its netlist |
| `make lane-synth` ... `lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-eco`, `lane-views` | the lane's stages to GDS, the routed ECO and the views for the top |
| `make tracker-synth` ... `tracker-place`, `tracker-cts`, `tracker-grt`, `tracker-route`, `tracker-final`, `tracker-eco` | the top's stages to GDS on the lane's views, and the routed ECO by threshold swaps (setup, then hold), which writes the final report and the GDS again |
| `make signoff` | both levels to GDS (the top through its routed ECO), `signoff run` at both levels, the figure scripts, the scan shift simulations, flat timing, the offset and hold-buffer reports, the floorplan check and the four-state check, each with its log and time under `build/signoff/release`; the lane's parts run beside the top's build. `NUM_CORES=N` on the command line sets every stage's threads |
| `make handoff`, `make handoff-check` | the hand-off views of both routed levels in `build/handoff/lane` and `build/handoff/tracker` (database, GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the SDC of both modes, and a manifest with sizes, checksums, run and commit), and their read-back in KLayout, OpenROAD and OpenSTA |
| `make model` | both Murphi models (outside CI) |

Each stage keeps a hash of its inputs' contents and reruns only when they change. The project's own scripts:
`scripts/check_floorplan.tcl` (floorplan and scan targets), `scripts/xcheck.sh` (four-state reset check),
`scripts/scan_shift.sh` (scan shift simulation), `scripts/level_figures.tcl` (hold buffers, SLVT, utilization),
`scripts/flat_timing.sh` (flat timing, clock skew and insertion, memory clock offsets), `scripts/offset_report.tcl`
(every scheduled clock pin against its intent, `runs/offsets.rst`), `scripts/hold_buffers.tcl` (hold buffers by
class at both levels, `runs/hold_buffers.rst`), `scripts/handoff_check.sh` (read-back of the hand-off views),
`scripts/bump_sources.tcl` (the supply feed points under the bumps, generating `signoff/tracker_power.toml`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/lane`, `rtl/tracker`, `rtl/common` | the lane partition, the top, and the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `rtl/macros` | simulation models of the two SRAM cells, written from their LEF and Liberty, and of the clock gate cell |
| `model`, `tb`, `tests` | reference model, benches, directed cases and the project's own check tests |
| `formal` | protocol models, and the proof that the arbiter's surviving mutant is equivalent (`arbiter_stream.sh`, SymbiYosys, outside CI) |
| `constraints`, `flow` | SDC by level and mode, ORFS configuration and hook scripts |
| `signoff`, `designs` | sign-off configurations, the specification's limits and the open items |
| `doc` | specification, interface and design review |
| `runs` | the table of runs and a record of each run that decided something |
