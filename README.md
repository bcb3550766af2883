# Hartberg-TRK tunneled-transaction tracker

Hartberg-TRK taps two USB4 Gen 3x2 ports in both directions and tracks the tunneled traffic on them. Eight lane
partitions turn 66-bit PHY words on their own recovered clocks into aligned, descrambled and timestamped 128b/132b
blocks. The top bonds them in pairs into four streams, extracts and checks transport headers, matches them against
48 tracked paths, keeps each path's credits and PCIe, DisplayPort and USB sequence numbers in two register files,
reassembles tunneled packets for the 256-bit capture port and sends event records to the trigger port. USB 3.2
Gen 2x2 runs on the same lanes at half rate. The process is ASAP7 and the core clock is 1.0625 GHz (941.18 ps) at
SS, 0.63 V, 100 C.

![Top routed (run T23): eight lanes along the south edge, the four reassembly SRAMs and the two register files in the band above](runs/tracker_routed_t23.png)

## Status

**The design is not signed off.** Its layout is run T23 (the top) on run L11 (the lane), built by `RUN_NAME=T23
LANE_RUN_NAME=L11 make signoff NUM_CORES=12` on commit 0454e00 from an empty build folder, with the routed ECO's
lane clock tolerance of commit cd050ce taken into the clone before the ECO began (`runs/tracker_t23.rst`). The
lane gives SIGNOFF PASS with the lock compared (27 passed). The top gives SIGNOFF FAIL with the lock compared: 28
checks pass, and `clocks` fails on the clock slew at TT, 62.8 ps against 60 ps at 2 of its 16,336 flip-flop clock
pins, on one leaf of the tag match. The offset report passes (all 69 pins within 15 ps at SS), and flat timing passes every
target but one: `core_clk`'s skew with OCV and common-path pessimism removed is 102.8 ps at SS against 100 ps. Both
misses stand in `signoff/pending` with their cause; the skew has been missed by the attempts recorded in
`runs/tracker_t22.rst` and `runs/tracker_t23.rst`. `make handoff` wrote the views of T23 and L11, and `make
handoff-check` read them back as delivered (42 sessions). The figures below are T23's and L11's unless
a row names another source; figures that rest on the memories' typical-only views are estimates.

The lane was built again from the same inputs and gave L11's sign-off figures to the last digit, so it keeps its
name. The top's stages through detailed routing repeat those of run T22 (`runs/tracker_t22.rst`), whose build was
lost with its machine; T23 differs from it by the routed ECO's swaps on the lanes' clock chains
(`flow/scripts/lane_clock_vt.tcl`), which brought the lanes' mean flip-flop arrivals from 26.6 ps apart to 10.8 ps.
The commits after cd050ce change the release target's status lines (`test.mk`) and the documents only, so the
present commit's stage inputs are T23's.

Release 1.0 (commit a92d0d3, runs L9 and T17) is an earlier layout of the design before the change set, signed off
on its own build (`runs/release.rst`). Its databases were lost with the machine they were built on, so the
project's present scripts have not judged it.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, lane | 941.18 ps, slack not negative in every mode and corner | setup +144.5 ps, hold +3.5 ps over func and shift, SS, TT and FF (sign-off, extracted) | L11 sign-off |
| Core clock at SS, top | 941.18 ps, slack not negative | setup +9.1 ps, hold +4.4 ps over func and shift, SS, TT and FF (sign-off, extracted); flat timing: func setup +5.5 ps at SS, hold +4.4 ps at FF in func and +3.4 ps in shift | T23 sign-off, T23 flat timing |
| Lane cells | 22,000 planned, 44,000 ceiling | 19,374 synthesized; 21,339 standard cells after routing | L11 |
| Top cells | 18,000 planned, 36,000 ceiling (54,000 in the synthesized netlist) | 58,510 synthesized, which sign-off's size check passes (53,559 logic cells by its count); 70,912 standard cells after routing | T23 sign-off; `runs/tracker_area.rst` |
| TRACKED_PATHS | 48 to 128, nearest 18,000 cells | 48 | `runs/tracker_area.rst` |
| Packets finished per 1,000 cycles, 16-byte packets | 1000 | 1000 | bench `+test=workload` |
| Header drops at line rate, 8 to 32-byte packets | 0 | 0 | bench `+test=line_rate` |
| Capture at line rate, 28-byte packets | no reassembly abort | 0 aborts, 803 beats per 1,000 cycles | bench `+test=capture_rate` |
| Capture at line rate, 96-byte packets, six phases of the streams' clocks | no reassembly abort | 0 aborts, 626 to 627 beats per 1,000 cycles | bench `+test=capture_rate` on 3aec856 |
| Lane outline | 58% utilization, 1:2.5 | 45.198 x 113.130 um, 62.55% after routing (tree, hold buffers, repairs) | L11 |
| Lane row channels | at most 12 um | 10.044 um (the floorplan check: widest 10.05 um) | T23 |
| `lane_rclk` tree | skew 80 ps, insertion 350 ps | insertion 268.1 to 268.6 ps, skew with OCV and common-path pessimism removed 51.9 ps in each lane at SS (late-only 25.5 ps; 29.4 to 29.5 ps at FF) | T23 flat timing on L11 |
| `core_clk` tree | skew 100 ps among balanced sinks (SS with OCV), insertion 600 ps | over both levels' 32,184 flip-flops at SS: skew with OCV and common-path pessimism removed 102.8 ps, a miss (72.4 ps at FF), late-only 46.5 ps, insertion 546.6 ps (331.2 ps at FF). Sign-off's port skew: 22.3 ps against 47.1 ps | T23 flat timing on L11, T23 sign-off |
| Scheduled offsets | memory clocks 80 ps early, every pin within 15 ps of its intent at SS | 69 of 69 pins pass: the eight memory clock pins at -83.3 to -75.6 ps at SS (estimates); the 61 write-data registers at -2.9 to +9.0 ps | T23 offset report |
| Hold buffers | under 8% of cell area per lane, under 10% at the top | top 4.29% (7,074 cells, 2,066 on scan hops, 686 on the PHY inputs, 669 on the lane bus); lane 5.48% (2,324 cells, 1,908 on scan hops) | T23 and L11 hold-buffer report |
| SLVT share | at most 35% per level | lane 13.90%; top 8.06% | L11, T23 |
| Static IR drop | 1% in a lane, 2% at the top | lane 0.224% (the worse net, fed over its M6 pins, at 3.88 mW); top 1.64% (sign-off's ir check, fed at the bumps' 36 points of each net; estimate on the memories' stated power) | L11 and T23 sign-off |
| DRC and LVS, top | clean | sign-off's drc and lvs pass (lvs traces metal and vias to the cells' pins; there is no device deck for the kit; drc ran on 203 of the die's 1,012 windows); the router left no violation | T23 |
| Scan chains | one domain, at most 500 flops a chain | lane 12 chains of 327 to 334; top 40 chains of 408 or 409 | L11, T23 |
| Scan shift through every chain | every chain shifts | lane 12 of 12; top 136 of 136 on T23's final netlist with L11's lanes, the four-state run's flops changing 10 ps after the edge | L11, T23, `runs/scan_shift.rst` |
| Coverage | 90% of lines and branches per level | lane 99.1% and 99.1%, top 99.8% and 99.2% | CI on f441ff3; earlier runs in `runs/coverage.rst` |
| Mutants caught, lane (its own bench is the top bench) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the two survivors below) | CI on f441ff3; earlier runs in `runs/mutants.rst` |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | CI on f441ff3 |
| Control outputs known after reset (Icarus) | none unknown | none unknown, lanes 4 to 7 never clocked | `scripts/xcheck.sh`, within T23's run |
| Protocol models | no error, under 5 minutes each | no error, 1.1 M and 3.3 M states, under 2 minutes each | `make model` |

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
  run of the two modules proves, commit b0fd9dd); then the change set after release 1.0 (below);
- the change set after release 1.0, in RTL with a bench case for each defect that fails on the earlier RTL
  (commit 3aec856, the bonder again in b69a7dd with the cases of 98f4eb8): the bonder discards a SYNC after seven
  of the partner's blocks written after it (by `blk_time`), holds a lone SYNC only in a lane without a backlog and
  for at most 63 cycles (127 in Gen 2x2 mode) from the cycle it reached the head, and emits no word from a lane
  that flushes; the Gen 2x2 beat register holds through the CRC step; only SOP data fragments, grants and Gen 2x2
  packets carry a value; reassembly's allocation moves past held fragments; a third entry register lets capture
  hold line rate at 96 bytes. The bench's SYNC spacing is 17 blocks, the interface's lower bound. The crossing
  reasons name the mechanisms that make the FIFO storage and the lane settings safe (0e18f65);
- the reference model, the top-level bench (twelve runs, about 20 s) and the lane bench (five runs), with coverage
  in CI;
- constraints for `func` and `shift` at both levels, and the flow from RTL to GDS (scan swap, chains stitched by
  placement and reordered by clock arrival after the tree, clock trees with the memory clocks and the lanes on
  buffers of their own, routing, scripted ECOs on both routed levels, final report and GDS). The flow's own SDC
  (`constraints/tracker_flow.sdc`) adds margin only: hold and setup uncertainty on the registers behind the lane
  outputs, the lanes' scan-output hold in shift, and the PHY inputs' shift-mode hold;
- the lane partition: routed, ECO'd and signed off (SIGNOFF PASS in every release run since L4);
- the top's layout to sign-off's verdict: T23 passes 28 of sign-off's checks with the lock compared, slack,
  electrical, drc, lvs, ir and power among them, and fails one (`clocks`, below). Its routed ECO brings the
  lanes' `core_clk` pins together and trims the memories', the write-data registers' and the farthest leaves'
  clocks by threshold swaps, then repairs slew, setup and hold by swaps, leaving margins of 5 ps in setup and
  3 ps in hold on its own timer;
- every target of flat timing and the offset report of T23 but `core_clk`'s skew (below): `core_clk` insertion
  546.6 ps at SS against 600 ps, hold at FF in both modes (`shift` +3.4 ps at the PHY data inputs' worst), and all
  69 scheduled clock pins within 15 ps of their intent at SS;
- the hand-off: `make handoff` (views of both routed levels with a manifest, one SDC for each level, mode and
  corner with the reference registers written out, read back by `make handoff-check` exactly as delivered),
  `doc/integration.rst`, `runs/offsets.rst` and `runs/hold_buffers.rst`, all of T23 and L11;
- the project's own checks, each seen to fail on a bad input: the floorplan and scan check, the four-state reset
  check, the scan shift simulation, the hold-buffer, SLVT and utilization figures, flat timing and the offset
  report. Each target script prints its whole report and then exits 1 on any missed target and 2 when it cannot
  judge, and `make signoff` fails on either. Flat timing judges the worst setup and hold slack of func and shift
  at SS and FF, and each clock's skew with OCV and common-path pessimism removed.

Open:
- `core_clk`'s skew with OCV and common-path pessimism removed: 102.8 ps at SS against 100 ps in T23 (72.4 ps
  at FF), so the design is not signed off. The worst pair is lane 3's latest flip-flop (546.6 ps) against the
  tag match's `g_tag[42]` flip-flops (500.1 ps, 20.1 ps before the top's mean). Their two leaf buffers are
  already RVT and share the BUFx12 above them, which the routed ECO's leaf trim does not swap since it drives more
  than one leaf; lane 3 hangs on one clock buffer, already SLVT. A swap of a shared buffer whose every leaf lies
  early is not made in the flow (a probe on T23's routed database moved `g_tag[42]` by +8.3 ps at SS with that
  BUFx12 at RVT; its flat timing has not run). The attempts and their figures are in `runs/tracker_t22.rst` and `runs/tracker_t23.rst`, and
  the row stays in `signoff/pending`;
- sign-off's `clocks` check of the top: the clock slew at TT is 62.8 ps against 60 ps at 2 of the 16,336
  flip-flop clock pins, on one leaf of the tag match (`g_tag[36]`) whose driver the routed ECO has already taken
  to SLVT. The flow no longer splits every clock wire over 40 um, since that split made T21's tree late, and
  `clock_sink_split.tcl` splits only nets with a pin over 42 ps at SS on the placement estimate, which this leaf
  stayed under; a split of the leaf needs the router. Listed in `signoff/pending`;
- margins are thin in T23: setup +9.1 ps at SS and hold +4.4 ps at FF (sign-off);
- the flow's tree stage no longer sets `CLOCK_NET_MAX_WIRE_UM`, so the split of every clock wire over 40 um in
  `flow/scripts/post_cts.tcl` runs at neither level; that script, which the lane's tree stage reads too, keeps the
  branch and its comment from run T10, since any edit to it runs the lane's stages again from the tree;
- routing moves the far SRAMs' clock pins earlier than the tree stage places them (streams 2 and 3 by 9 to 11 ps
  in T16); the routed ECO corrects them by threshold swaps on their own buffers, and the tree stage's tap search,
  which takes one delay for each buffer of a chain while a chain's delay grows by about 0.45 ps a micron of its
  distance to the tap (`runs/tracker_t15.rst`), is unchanged;
- the configuration request buffer's read pointer drives the tag match's clock gate enables and the response
  value through a wide fan-out; in T12 the setup repair at global route closed those paths (+1.1 ps). A register
  of the request loaded in the decode cycle, with a write index of the tag match's own, would take the pointer off
  them; it is not made;
- capture runs below line rate for single-fragment packets under 20 bytes, at 84 and 88 bytes and from 100 bytes
  up (the specification's table, measured with the bench's capture case at each size). At 112 and 128 bytes no
  packet was lost in the 11 phases measured, but packets are lost with all lanes in one phase and in some other
  phases of the lanes' clocks (cases that the bench does not run), so both sizes are not met. A tunneled packet of
  more than eight fragments is never captured, and a long run of packets under 8 bytes overflows the lane FIFOs
  (see the specification);
- reassembly can refuse a fragment while enough entries are free in total, in the few cases that the
  specification lists (free space in pieces under 17 entries, a skip still waiting for its decision, a run behind
  a held fragment not yet found); no test covers those cases;
- the bonder, by reasoning and not simulated: a second lost SYNC within seven blocks of a bond loss at seven
  blocks of skew can fill 15 of the leading lane's 16 blocks, and so can a partner whose clock stops during the
  seven-block wait just before its seventh later block (eight block times and the 35 cycles in which the stopped
  lane still reads locked). The case of a flush during an emit catches the previous RTL's fault only by
  the phases it sweeps (3 to 5 hits a run at seed 1). The bench's bonder cases run at full lane rate only, and
  SYNC spacings 19 to 64 are not swept (`runs/changeset.rst`).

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
| `make signoff` | both levels to GDS (the top through its routed ECO), `signoff run --record` at both levels (figures to `runs/signoff.csv` in the checkout), the figure scripts, the scan shift simulations, flat timing, the offset and hold-buffer reports, the integration figures, the floorplan check and the four-state check, each with its log and time under `build/signoff/release`; the lane's parts run beside the top's build, and the top's sign-off starts once the lane's has ended, since its levels check reads the lane's run. `NUM_CORES=N` on the command line sets every stage's threads |
| `make handoff`, `make handoff-check` | the hand-off views of both routed levels in `build/handoff/lane` and `build/handoff/tracker` (database, GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the SDC of each mode at each corner with the reference registers written out, and a manifest with sizes, checksums, run and commit), and their read-back in KLayout, OpenROAD and OpenSTA |
| `make model` | both Murphi models (outside CI) |

Each stage keeps a hash of its inputs' contents and reruns only when they change. The project's own scripts:
`scripts/check_floorplan.tcl` (floorplan and scan targets), `scripts/xcheck.sh` (four-state reset check),
`scripts/scan_shift.sh` (scan shift simulation), `scripts/level_figures.tcl` (hold buffers, SLVT, utilization),
`scripts/flat_timing.sh` (flat timing, clock skew and insertion, memory clock offsets), `scripts/offset_report.tcl`
(every scheduled clock pin against its intent, `runs/offsets.rst`), `scripts/hold_buffers.tcl` (hold buffers by
class at both levels, `runs/hold_buffers.rst`), `scripts/handoff_check.sh` (read-back of the hand-off views),
`scripts/bump_sources.tcl` (the supply feed points under the bumps, generating `signoff/tracker_power.toml`),
`scripts/integration_figures.py` (outline, wire by layer, pins, supply straps and keep-out of a routed level, for
`doc/integration.rst`, a part of `make signoff`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/lane`, `rtl/tracker`, `rtl/common` | the lane partition, the top, and the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `rtl/macros` | simulation models of the two SRAM cells, written from their LEF and Liberty, and of the clock gate cell |
| `model`, `tb`, `tests` | reference model, benches, directed cases and the project's own check tests |
| `formal` | protocol models, and the proof that the arbiter's surviving mutant is equivalent (`arbiter_stream.sh`, SymbiYosys, outside CI) |
| `constraints`, `flow` | SDC by level and mode, ORFS configuration and hook scripts |
| `flow/retired` | scripts that no stage runs any more, kept with the commit at which they last ran: `setup_uncertainty.tcl`, which T21's routed ECO sourced (commit 8c6e56b) to give the lane capture registers their setup uncertainty back, which the flow's SDC now carries itself |
| `signoff`, `designs` | sign-off configurations, the specification's limits and the open items |
| `doc` | specification, interface and design review |
| `runs` | the table of runs and a record of each run that decided something |
