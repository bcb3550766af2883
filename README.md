# Hartberg-TRK tunneled-transaction tracker

Hartberg-TRK taps two USB4 Gen 3x2 ports in both directions and tracks the tunneled traffic on them. Eight lane
partitions turn 66-bit PHY words on their own recovered clocks into aligned, descrambled and timestamped 128b/132b
blocks. The top bonds them in pairs into four streams, extracts and checks transport headers, matches them against
48 tracked paths, keeps each path's credits and PCIe, DisplayPort and USB sequence numbers in two register files,
reassembles tunneled packets for the 256-bit capture port and sends event records to the trigger port. USB 3.2
Gen 2x2 runs on the same lanes at half rate. The process is ASAP7 and the core clock is 1.0625 GHz (941.18 ps) at
SS, 0.63 V, 100 C.

![Top placed at 48 paths: eight lanes along the south edge, reassembly SRAMs and register files in the band above](runs/tracker_placed.png)

## Targets and results

The design is **not signed off**: it is placed at both levels, with clock trees, routing and a whole `signoff run`
still to come. Figures below come from the runs named in the last column. Each record in `runs/` names the commit whose
tree it ran on: the placements ran on 7ba8513 (and earlier on 99c99f7), and the bench, mutant, early and reset checks on
7ba8513 in a run of `.ci/run` from a clean clone, which CI repeats on every landing (it took about 20 minutes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed, lane | 941.18 ps, WNS of -47 ps or better | WNS 0.0 ps, worst endpoint +210 ps (ideal clocks, 5% derates, uncertainty, scan flops) | `runs/lane_trial.rst` |
| Core clock at SS, placed, top | 941.18 ps, WNS of -47 ps or better | WNS 0.0 ps, worst endpoint +18.3 ps (ideal clocks, 5% derates, uncertainty, scan flops) | `runs/tracker_place.rst` |
| Lane cells | 22,000 planned, 44,000 ceiling | 19,365 at first synthesis (19,374 on 7ba8513), 18,310 placed | `runs/lane_trial.rst` |
| Top cells | 18,000 planned, 36,000 ceiling (54,000 in the synthesized netlist) | 75,050 at 48 paths (over the ceiling), 74,812 placed | `runs/tracker_area.rst`, `runs/tracker_place.rst` |
| TRACKED_PATHS | 48 to 128, nearest 18,000 cells | 48 | `runs/tracker_area.rst` |
| Packets finished per 1,000 cycles, 16-byte packets | 1000 | 1000 | bench `+test=workload` |
| Header drops at line rate, 8 to 32-byte packets | 0 | 0 | bench `+test=line_rate` |
| Capture at line rate, 28-byte packets | no reassembly abort | 0 aborts, 802 beats per 1,000 cycles | bench `+test=capture_rate` |
| Lane outline | 58% utilization, 1:2.5 | 45.198 x 113.130 um, 57.2% placed | `runs/lane_trial.rst` |
| Lane row channels | at most 12 um | 10.044 um | `runs/tracker_place.rst` |
| SLVT share | at most 35% per level | lane 15.2%, top 5.2% | `runs/lane_trial.rst`, `runs/tracker_place.rst` |
| Mutants caught, lane | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | CI on 7ba8513, `runs/mutants.rst` |
| Mutants caught, top | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | CI on 7ba8513, `runs/mutants.rst` |
| Control outputs known after reset (Icarus) | none unknown | none unknown, lanes 4 to 7 never clocked | `scripts/xcheck.sh` |
| Protocol models | no error, under 5 minutes each | no error, 1.1 M and 3.3 M states, under 2 minutes each | `make model` |

Not yet measured, because the clock trees are not built: skew and insertion delay, the scheduled offsets, hold at FF
with a built tree, hold-buffer area, routing, static IR drop, DRC, LVS, power. Coverage is measured from the RTL freeze
on.

## Closed and open

Closed:
- the specification, interface and review table (`doc/`), with the protocol models (`formal/`) run before the state
  pipeline RTL and their counterexamples kept as cases (`tests/cases/model_*`);
- the RTL of both levels at full size, the reference model, the top-level bench (twelve runs, about 12 s) and the lane
  bench (five runs, under 1 s);
- constraints for `func` and `shift` at both levels, the flow through placement of both levels with scan replacement,
  floorplan, keep-out, power grid, and the lane's abstract and timing views for the top;
- the floorplan and scan check (`scripts/check_floorplan.tcl`) and the four-state reset check (`scripts/xcheck.sh`),
  each seen to fail on a bad input.

Open (each with its figure in `signoff/pending` where the sign-off command judges it):
- the top is over its cell ceiling (75,050 cells against 54,000 in the synthesized netlist);
- scan chains are not stitched yet (flops are replaced, synchronizers are left out and listed), and the top's shift
  mode leaves 632 endpoints untimed until the lane has a shift-mode timing view;
- clock trees, routing, GDS, the whole sign-off run in both modes, flat timing across the hierarchy, coverage, the
  offset and hold-buffer reports and static IR drop;
- capture runs below line rate for some single-fragment packet sizes above 32 bytes (36, 52 to 60, 68 to 92 and from
  112 bytes), and a tunneled packet of more than eight fragments is never captured (see the specification).

## Building and testing

The project needs the installed sign-off command `signoff` (its checks are the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and, for `make model` only, Rumur (Debian
package `rumur`). `build/` holds every product; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the test command run by CI: `signoff run --only lock,design,bench,mutants` at both levels, the lane flow through global placement with `signoff run --early`, the floorplan and scan check, the four-state reset check, the lane's views, the top's synthesis and `signoff run --early` on its netlist |
| `make model` | both Murphi models (outside CI) |
| `make lane-synth`, `lane-floorplan`, `lane-gpl`, `lane-place`, `lane-views` | the lane's stages |
| `make tracker-synth`, `tracker-floorplan`, `tracker-gpl`, `tracker-place` | the top's stages, on the lane's views |

Each stage keeps a hash of its inputs' contents and reruns only when they change.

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
