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

**Release run** (figures from commit 396953f, `runs/release.rst`): `make signoff` from an empty build folder on a
clean clone of commit 396953f (runs L7 and T14, 3 h 15 min at 12 threads). The lane gave SIGNOFF PASS (28 passed,
lock compared) and is **signed off**, as it was in every release run before (L4 to L6). The top gave SIGNOFF FAIL
with 26 passed: slack passes (setup +4.8 ps, hold +0.4 ps over both modes and all corners) and electrical
passes, so their pending rows are removed (commit a3b5018); the record was off on the new layout's cell area and
wire length; port skew on `core_clk` is open at 56.8 ps at SS against 47.1 ps (3 of 579 port registers). The
lane's `signoff run --record` on commit a3b5018 gave SIGNOFF PASS (27 passed) and its rows are in
`runs/signoff.csv`; the top's rows there are still run T12's, since the top's `--record` run did not end. The top
is **not signed off**, and release 1.0 is not named. Figures below come from the runs named in the last column;
each record in `runs/` names the commit whose tree it ran on. The RTL was frozen at commit 7a676ac; the changes
since carry their reasons (below).

**Release run under way** (`runs/release.rst`): `make signoff` on commit 3e8fa39 (runs L9 and T16), resumed by
stage hashes in run T15's build folder. The lane gave SIGNOFF PASS (27 passed, lock compared, the same figures as
L7 and L8). The top met setup and hold at SS and FF at the end of its tree stage and at global route, with its
port registers at -19.2 to +20.5 ps from the mean on placement parasitics. It routed with no violation left, and
its final report read setup -10.2 ps at one endpoint and hold -2.2 ps at FF at two, ahead of the routed ECO, which
was running when this README was written. It has no sign-off figure yet, so the table below still gives T14's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941.18 ps, slack not negative in every mode and corner | setup +144.5 ps, hold +3.5 ps over func and shift, SS, TT and FF (sign-off, extracted) | L7, `runs/release.rst` |
| Core clock at SS, top | 941.18 ps, slack not negative | setup +4.8 ps, hold +0.4 ps over func and shift, SS, TT and FF (sign-off, extracted). Earlier runs are in `runs/release.rst`, `runs/tracker_t12.rst` and `runs/tracker_t7.rst` | T14, `runs/release.rst` |
| Lane cells | 22,000 planned, 44,000 ceiling | 19,374 synthesized, 21,339 placed after routing (sign-off's count) | L4 |
| Top cells | 18,000 planned, 36,000 ceiling (54,000 in the synthesized netlist) | 54,290 synthesized (sign-off's size check passes), 54,617 placed, 66,080 after the tree; on commit 840da46, 54,423 synthesized, of which sign-off's size check counts 49,636 (buffers and ties aside, lanes not counted) against at most 54,000 | `runs/tracker_area.rst`, T5; `signoff run --only size` on 840da46 |
| TRACKED_PATHS | 48 to 128, nearest 18,000 cells | 48 | `runs/tracker_area.rst` |
| Packets finished per 1,000 cycles, 16-byte packets | 1000 | 1000 | bench `+test=workload` |
| Header drops at line rate, 8 to 32-byte packets | 0 | 0 | bench `+test=line_rate` |
| Capture at line rate, 28-byte packets | no reassembly abort | 0 aborts, 803 beats per 1,000 cycles | bench `+test=capture_rate` |
| Lane outline | 58% utilization, 1:2.5 | 45.198 x 113.130 um, 62.6% after routing (tree, hold buffers, repairs) | L4 |
| Lane row channels | at most 12 um | 10.044 um | T5 |
| `lane_rclk` tree | skew 80 ps, insertion 350 ps | 205.5 to 266.7 ps at SS (61.2 ps apart) | L4 |
| `core_clk` tree | skew 100 ps among balanced sinks, insertion 600 ps | lane: 180.3 to 240.3 ps (L4); top, flat over both levels' flip-flops at SS: insertion 584.0 ps (met), skew 114.7 ps (**missed**; 74.1 ps at FF), the top's flip-flops from 469.3 ps (`u_capture.skid_data[117]`) to 584.0 ps, the lanes' within 511.3 to 559.9 ps. Sign-off's port skew: 56.8 ps at SS against 47.1 ps (**open**) | L4; T14 flat timing and sign-off |
| Scheduled offsets | memory clocks 80 ps early, every pin within 15 ps of its intent at SS | all eight memory clock pins pass, -91.9 to -70.6 ps at SS (estimates on the memories' typical-only views); the state pipeline's write-data registers (intent 0 ps) -3.6 to +31.5 ps, 19 of 61 within 15 ps | T14, `runs/offsets.rst` |
| Hold buffers | under 8% of cell area per lane, under 10% at the top | lane 5.48% (2,324 cells); top 2.46% (3,726 cells, 965 of them on scan hops; T12 had 9.76%) | L7, T14, `runs/hold_buffers.rst` |
| SLVT share | at most 35% per level | lane 13.90%; top 7.88% | L7, T14 |
| Static IR drop | 1% in a lane, 2% at the top | lane 0.225% (sign-off, fed over its M6 pins, at 3.88 mW); top 5.70% on VDD and 4.50% on VSS at the register files in T5, 1.59% on VDD and 1.23% on VSS in T10 with the supply grid lined up with the bumps, fed at the bumps' 36 points (sign-off's ir check; estimates on the memories' stated power) T14: sign-off's ir check passes (its figures were in the run's report, lost with its machine) | L4, T5, T10, T14 |
| DRC and LVS, top | clean | sign-off's drc and lvs pass (lvs traces metal and vias to the cells' pins; there is no device deck for the kit); the router left no violation. T5: drc passed on 203 of the die's 1,012 windows | T14, T5 |
| Scan chains | one domain, at most 500 flops a chain | lane 12 chains of 327 to 334; top 40 chains of 392 or 393 | L4, T5 |
| Scan shift through every chain | every chain shifts | lane: 12 of 12; top: 136 of 136 on T14's final netlist with L7's lanes, the four-state run's flops changing 10 ps after the edge | L7, T14, `runs/scan_shift.rst` |
| Coverage | 90% of lines and branches per level | lane 99.1% and 98.1%, top 99.6% and 99.2% | CI on 871f1fd, `runs/coverage.rst` |
| Mutants caught, lane (its own bench is the top bench) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, the same by the top bench alone | CI on 871f1fd, `runs/mutants.rst` |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor proved equivalent at the arbiter) | `signoff run --only lock,design,bench,coverage,mutants` on d9bc4b3 with the scan roots case, `runs/mutants.rst` |
| Control outputs known after reset (Icarus) | none unknown | none unknown, lanes 4 to 7 never clocked | `scripts/xcheck.sh`, within `make signoff` on 396953f |
| Protocol models | no error, under 5 minutes each | no error, 1.1 M and 3.3 M states, under 2 minutes each | `make model` |

Figures of the top rest in part on the memories' typical-only views and are estimates. Flat timing of T14
(`scripts/flat_timing.sh` on T14's and L7's routed netlists and SPEF) gave func setup +4.8 ps at SS and hold +6.9
ps at FF at the lane boundary; in shift, hold -8.9 ps at SS and -8.6 ps at FF at lane 5's outputs into stream 2's
extractor D pins, D-pin checks that do not stand in shift (below). 25 of its 26 targets pass, the miss being
`core_clk` skew (`runs/release.rst`).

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
  routing, scripted ECOs on both routed levels, final report and GDS);
- the lane partition: rebuilt from an empty build folder, routed, ECO'd and signed off in every release run (SIGNOFF
  PASS, runs L4 to L7);
- the project's own checks, each seen to fail on a bad input: the floorplan and scan check, the four-state reset
  check, the scan shift simulation, the hold-buffer, SLVT and utilization figures, and flat timing.

Open (each miss of a sign-off check stands in `signoff/pending` with its figure):
- the top is not signed off. In the release run (T14), port skew on `core_clk` is 56.8 ps at SS against 47.1 ps
  (3 of 579 port registers, `u_capture.skid_data[121]` at 439.1 ps against a mean of 495.9 ps). Run T15 traced
  the cause to the tree stage, not to routing: the scan reorder after the port balance ends each chain at its
  earliest flop and starts it at its latest, and a chain's ends are port registers; and the far SRAMs' clock wires,
  hung on the tree after the balance, delayed the registers below their taps by up to 24.8 ps
  (`runs/tracker_t15.rst`). The fixes (chain ends within 20 ps of the mean, flip-flops more than 35 ps early
  delayed, the port rounds again at the end of the tree stage, commit cbdf4f9; a far memory on a buffer beside its
  tap and one at its pins, and taps only on the tree's BUFx12 outputs, commit 3e8fa39) have run through the tree
  stage in a probe only: at its end the port registers lie at -19.2 to +20.5 ps on placement parasitics, with
  setup and hold met (T15: -55.5 to +69.2 ps), not yet through routing or sign-off;
- flat timing's `core_clk` skew: 114.7 ps at SS against 100 ps in T14, between the same capture skid registers
  (469.3 ps, on a leaf 49 ps before the mean after the balance) and `u_reset_fanout.lane_core_rst_n[0]` (584.0
  ps), below stream 0's SRAM tap. In the probe of commit 3e8fa39 the top's flip-flops spread 77.8 ps at the end of
  the tree stage on placement parasitics (T15: 125.0 ps); flat timing has not run on a routed database of it;
- a release run takes about eight hours on a machine like T15's (its tree stage 2.8 times and its global route 2.4
  times as long as T14's), longer than a session, so `make signoff` must be resumed by its stage hashes;
- 42 of the state pipeline's 61 write-data registers lie more than 15 ps from their 0 ps intent after routing in
  T14 (-3.6 to +31.5 ps; the specification lets them run up to 60 ps late, and the constraints hold them at 0).
  In the probe of commit 3e8fa39 they lie at -7.6 to +10.3 ps at the end of the tree stage (cbdf4f9: -8.4 to
  +23.6 ps), on placement parasitics;
- the memories' tap search takes one delay for each buffer of a chain, while a two-buffer chain's delay grows by
  about 0.45 ps a micron of the distance to its tap (`runs/tracker_t15.rst`); in the probe of commit 3e8fa39
  stream 2's SRAM is 11.8 ps early at the end of the tree stage, inside the 15 ps of the offset report, and a
  trial search with that figure in its prediction came no nearer at the worst pin;
- the top's rows in `runs/signoff.csv` are run T12's, and `signoff run --release` has not run at either level;
- the configuration request buffer's read pointer drives the tag match's clock gate enables and the response
  value through a wide fan-out; in T12 the setup repair at global route closed those paths (+1.1 ps). A register
  of the request loaded in the decode cycle, with a write index of the tag match's own, would take the pointer off
  them; it is not made;
- flat timing's hold in shift at lane 5's outputs into stream 2's extractor D pins: -8.9 ps at SS and -8.6 ps at
  FF in T14 (func hold at the lane boundary passes, +6.9 ps at FF). These are D-pin checks, which do not stand in
  shift, since with `scan_en` at 1 a scan flop's next state does not depend on D. They would stand in a capture
  cycle (`scan_en` at 0 under `scan_clk`), which is not among the specification's modes and which no constraint of
  the project times;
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
| `make signoff` | both levels to GDS (the top through its routed ECO), `signoff run --record` at both levels (figures to `runs/signoff.csv` in the checkout), the figure scripts, the scan shift simulations, flat timing, the offset and hold-buffer reports, the integration figures, the floorplan check and the four-state check, each with its log and time under `build/signoff/release`; the lane's parts run beside the top's build. `NUM_CORES=N` on the command line sets every stage's threads |
| `make handoff`, `make handoff-check` | the hand-off views of both routed levels in `build/handoff/lane` and `build/handoff/tracker` (database, GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the SDC of both modes, and a manifest with sizes, checksums, run and commit), and their read-back in KLayout, OpenROAD and OpenSTA |
| `make model` | both Murphi models (outside CI) |

Each stage keeps a hash of its inputs' contents and reruns only when they change. The project's own scripts:
`scripts/check_floorplan.tcl` (floorplan and scan targets), `scripts/xcheck.sh` (four-state reset check),
`scripts/scan_shift.sh` (scan shift simulation), `scripts/level_figures.tcl` (hold buffers, SLVT, utilization),
`scripts/flat_timing.sh` (flat timing, clock skew and insertion, memory clock offsets), `scripts/offset_report.tcl`
(every scheduled clock pin against its intent, `runs/offsets.rst`), `scripts/hold_buffers.tcl` (hold buffers by
class at both levels, `runs/hold_buffers.rst`), `scripts/handoff_check.sh` (read-back of the hand-off views),
`scripts/bump_sources.tcl` (the supply feed points under the bumps, generating `signoff/tracker_power.toml`),
`scripts/integration_figures.py` (outline, wire by layer, pins, supply straps and keep-out of a routed level, for
`doc/integration.rst`; a part of `make signoff` that the run on commit 3e8fa39 does not have).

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
