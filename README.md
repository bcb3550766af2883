# Hartberg-TRK tunneled-transaction tracker

Hartberg-TRK taps two USB4 Gen 3x2 ports in both directions and tracks the tunneled traffic on them. Eight lane
partitions turn 66-bit PHY words on their own recovered clocks into aligned, descrambled and timestamped 128b/132b
blocks. The top bonds them in pairs into four streams, extracts and checks transport headers, matches them against
48 tracked paths, keeps each path's credits and PCIe, DisplayPort and USB sequence numbers in two register files,
reassembles tunneled packets for the 256-bit capture port and sends event records to the trigger port. USB 3.2
Gen 2x2 runs on the same lanes at half rate. The process is ASAP7 and the core clock is 1.0625 GHz (941.18 ps) at
SS, 0.63 V, 100 C.

![Top routed (run T17, release 1.0): eight lanes along the south edge, the four reassembly SRAMs and the two register files in the band above](runs/tracker_routed_t16.png)

## Release 1.0 and the change set after it

Main has moved on from release 1.0 by one change set of RTL, constraints, scripts and documents (commits
0e18f65 to 8c6e56b, listed under *Closed and open*). Its last layout is run T21: `make signoff NUM_CORES=12` on a
clean clone of commit b69a7dd in the build folder of L11 and T20, which kept the lane's stages (L11) by their
hashes and built the top again from synthesis. The bench cases of 98f4eb8 and the routed ECO of eef18e7 were
taken into that clone before the top's sign-off and routed ECO ran, so T21's stages and sign-off are those of
commit 8c6e56b (`runs/changeset.rst`). Both levels give **SIGNOFF PASS** with the lock compared: the lane (L11)
with 27 passed, the top (T21) with 29 passed, setup +6.0 ps at SS and hold +3.1 ps at FF. The release run is
still not clean, because the project's own targets miss three items (2 of its 14 parts fail). Flat timing misses
shift hold at FF (-10.8 ps, the PHY data inputs into the lanes' PHY registers) and `core_clk` skew with OCV
(139.4 ps against 100 ps, insertion 649.9 ps against 600 ps), and the offset report misses 31 of the 61
write-data registers, by at most 2.8 ps beyond the 15 ps tolerance. Each miss stands in `signoff/pending`. The
table below gives T21's figures where they differ from release 1.0's; its other rows are release 1.0's. The
picture of T21 is `runs/tracker_routed_t21.png`.
Release 1.0's databases were lost with the machine they were built on, so the stricter verdicts of the project's
scripts (below) have not been run on them. From T17's recorded figures, flat timing's new slack verdict would
fail release 1.0 at shift hold, and its skew with OCV and common-path pessimism removed was never measured.

**Release 1.0** is the design of commit a92d0d3, signed off by `make signoff NUM_CORES=12` on that commit (runs
L9 and T17, `runs/release.rst`): the lane gave SIGNOFF PASS (27 passed) and the top SIGNOFF PASS (29 passed), the
lock compared at both, and every part of the run passed, flat timing with all 26 of its targets and the offset
report with all 69 scheduled clock pins among them. Nothing stood in `signoff/pending` at that commit. On that build, `signoff run --release` then gave SIGNOFF PASS at the lane (28 passed) and at the top (30 passed, the record compared with `runs/signoff.csv`), and `make handoff` with `make handoff-check` passed (18 read-back sessions). The later commits of the
release change records, the README and `doc/` only. The picture is the routed top of T16 (`runs/tracker_routed_t16.png`),
whose wires and cells T17 keeps; T17's routed ECO changed only cells' threshold flavours.

The build folder of that run began empty on commit cf2cf20 (run T15; on this kind of machine a run from an empty
folder takes about eight hours) and was carried to a92d0d3 by the stages' content hashes: a stage runs again
where the content of its inputs has changed, so each stage of L9 and T17 last ran on a commit whose inputs for
that stage equal a92d0d3's. The stages up to placement of both levels ran on cf2cf20, the lane's tree stage to
its views on 65885be, the top's tree stage to its final report on 3e8fa39, and the top's routed ECO and every
sign-off part on a92d0d3. No single run from an empty build folder was made on a92d0d3 itself. Figures in the
table come from L9 and T17 unless their row names another run. Figures of the top that rest on the memories'
typical-only views are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941.18 ps, slack not negative in every mode and corner | setup +144.5 ps, hold +3.5 ps over func and shift, SS, TT and FF (sign-off, extracted) | L9 |
| Core clock at SS, top | 941.18 ps, slack not negative | T21: setup +6.0 ps, hold +3.1 ps over func and shift, SS, TT and FF (sign-off, extracted; T20 had -15.4 and -6.7 ps); flat timing: func setup +6.0 ps at SS, func hold +3.1 ps at FF, shift hold -10.8 ps at FF at the PHY data inputs into the lanes, a miss. Release 1.0: setup +9.9 ps, hold +0.5 ps over func and shift, SS, TT and FF (sign-off, extracted); flat timing over both levels: setup +9.9 ps at SS, hold +0.5 ps at FF in func. Earlier runs are in `runs/release.rst`, `runs/tracker_t12.rst` and `runs/tracker_t7.rst` | T21, T17 |
| Lane cells | 22,000 planned, 44,000 ceiling | 19,374 synthesized (L4); 21,339 standard cells after routing | L9 |
| Top cells | 18,000 planned, 36,000 ceiling (54,000 in the synthesized netlist) | 54,423 synthesized, which sign-off's size check passes (it counts them with buffers and ties aside and the lanes not counted: 49,636 on commit 840da46); 62,348 standard cells after routing. On commit 36c6b6f: 58,416 synthesized, 53,439 by sign-off's count (`signoff run --only size`). On b69a7dd: 58,524 synthesized, which sign-off's size check passes; 70,027 standard cells after routing (T21) | T17; 36c6b6f; T21; `runs/tracker_area.rst` |
| TRACKED_PATHS | 48 to 128, nearest 18,000 cells | 48 | `runs/tracker_area.rst` |
| Packets finished per 1,000 cycles, 16-byte packets | 1000 | 1000 | bench `+test=workload` |
| Header drops at line rate, 8 to 32-byte packets | 0 | 0 | bench `+test=line_rate` |
| Capture at line rate, 28-byte packets | no reassembly abort | 0 aborts, 803 beats per 1,000 cycles | bench `+test=capture_rate` |
| Capture at line rate, 96-byte packets, six phases of the streams' clocks | no reassembly abort | 0 aborts, 626 to 627 beats per 1,000 cycles | bench `+test=capture_rate` on 3aec856 |
| Lane outline | 58% utilization, 1:2.5 | 45.198 x 113.130 um, 62.55% after routing (tree, hold buffers, repairs) | L9 |
| Lane row channels | at most 12 um | 10.044 um (the floorplan check: widest 10.05 um) | T17 |
| `lane_rclk` tree | skew 80 ps, insertion 350 ps | flat at SS: insertion 268.1 to 268.6 ps, skew with OCV and common-path pessimism removed 51.9 to 52.0 ps in each lane (late-only 25.5 ps; 29.4 to 29.5 ps at FF) | T20 and T21 flat timing |
| `core_clk` tree | skew 100 ps among balanced sinks (SS with OCV), insertion 600 ps | T21, flat over both levels' 32,184 flip-flops: skew with OCV and common-path pessimism removed 139.4 ps at SS, a miss (93.3 ps at FF), late-only 88.1 ps, insertion 649.9 ps, a miss (T20: 133.0 ps and 590.5 ps). Release 1.0, flat over both levels' 31,539 flip-flops at SS: insertion 566.9 ps, skew 80.7 ps late-only (54.9 ps at FF); with OCV and common-path pessimism removed not measured on T17, and 149.6 ps on T18's global-route database among the top's flip-flops, a miss (`signoff/pending`), the top's flip-flops from 486.2 to 566.9 ps, the lanes' within 511.7 to 554.1 ps (T14: 584.0 and 114.7 ps, skew missed). Sign-off's port skew: 29.5 ps at SS against 47.1 ps, 0 of 580 port registers over (T14: 56.8 ps) | T21 and T17 flat timing, T17 sign-off |
| Scheduled offsets | memory clocks 80 ps early, every pin within 15 ps of its intent at SS | T21: 38 of 69 pins pass: the memory clock pins at -84.3 to -75.3 ps at SS (estimates), the write-data registers at +9.7 to +17.8 ps, 31 of 61 beyond 15 ps, a miss (T20: 68 of 69). Release 1.0: all 69 pins pass: the eight memory clock pins at -84.9 to -78.3 ps at SS (estimates on the memories' typical-only views), the state pipeline's 61 write-data registers (intent 0 ps) at -5.1 to +15.0 ps, the latest on the bound | T21; T17, `runs/offsets.rst` |
| Hold buffers | under 8% of cell area per lane, under 10% at the top | T21 top 3.94% (6,439 cells, 2,114 on scan hops; T20 3.62%); lane 5.48% (2,324 cells, 1,908 on scan hops); release 1.0 top 2.17% (3,282 cells, 1,045 on scan hops; T12 had 9.76%) | T21, L9, T17, `runs/hold_buffers.rst` |
| SLVT share | at most 35% per level | lane 13.90%; top 7.99% (T21: 8.27%) | L9 and L11, T17, T21 |
| Static IR drop | 1% in a lane, 2% at the top | lane 0.216% on VDD and 0.224% on VSS (sign-off, fed over its M6 pins, at 3.88 mW); top 1.60% on VDD and 1.23% on VSS, fed at the bumps' 36 points of each net (sign-off's ir check; estimates on the memories' stated power). T5 had 5.70% before the grid was lined up with the bumps | L9, T17 |
| DRC and LVS, top | clean | sign-off's drc and lvs pass (lvs traces metal and vias to the cells' pins; there is no device deck for the kit; drc ran on 203 of the die's 1,012 windows); the router left no violation | T17 |
| Scan chains | one domain, at most 500 flops a chain | lane 12 chains of 327 to 334; top 40 chains of 392 or 393 | L9, T17 |
| Scan shift through every chain | every chain shifts | lane: 12 of 12; top: 136 of 136 on T17's final netlist with L9's lanes, and on T20's and T21's with L11's, the four-state run's flops changing 10 ps after the edge | L9, T17, T21, `runs/scan_shift.rst` |
| Coverage | 90% of lines and branches per level | lane 99.1% and 99.1%, top 99.8% and 99.2% | CI on b679852; earlier runs in `runs/coverage.rst` |
| Mutants caught, lane (its own bench is the top bench) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the two survivors below) | CI on b679852; earlier runs in `runs/mutants.rst` |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (on b5b0366, before the three checks of e858f50: 29 of 30, 18 of 20) | CI on b679852, `runs/changeset.rst` |
| Control outputs known after reset (Icarus) | none unknown | none unknown, lanes 4 to 7 never clocked | `scripts/xcheck.sh`, within `make signoff` on a92d0d3 |
| Protocol models | no error, under 5 minutes each | no error, 1.1 M and 3.3 M states, under 2 minutes each | `make model` |

Flat timing of T17 (`scripts/flat_timing.sh` on T17's and L9's routed netlists and SPEF) passes all 26 of its
targets as they stood then. At the lane boundary it gives func setup +68.7 ps at SS and hold +4.7 ps at FF; in
shift, hold -2.8 ps at SS and -7.3 ps at FF at lane 4's and lane 5's outputs into stream 2's extractor D pins.
Flat timing now judges the worst slack of each mode, and these would fail it (below).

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
- the lane partition: routed, ECO'd and signed off in every release run (SIGNOFF PASS, runs L4 to L9);
- the top: signed off in release 1.0 (SIGNOFF PASS, run T17), with setup and hold met over both modes and all
  corners, port skew on `core_clk` at 29.5 ps against 47.1 ps, flat `core_clk` skew at 80.7 ps against 100 ps and
  every scheduled clock pin within 15 ps of its intent;
- the hand-off: `make handoff` (views of both routed levels with a manifest, read back by `make handoff-check`),
  `doc/integration.rst` on release 1.0, `runs/offsets.rst` and `runs/hold_buffers.rst` from T17;
- the project's own checks, each seen to fail on a bad input: the floorplan and scan check, the four-state reset
  check, the scan shift simulation, the hold-buffer, SLVT and utilization figures, and flat timing. Each target
  script prints its whole report and then exits 1 on any missed target and 2 when it cannot judge, and `make
  signoff` fails on either. Flat timing judges the worst setup and hold slack of func and shift at SS and FF, and
  each clock's skew with OCV and common-path pessimism removed (commit 5a3f522);
- the change set after release 1.0, in RTL with a bench case for each defect that fails on the earlier RTL
  (commit 3aec856, the bonder again in b69a7dd with the cases of 98f4eb8): the bonder discards a SYNC after seven
  of the partner's blocks written after it (by `blk_time`), holds a lone SYNC only in a lane without a backlog and
  for at most 63 cycles (127 in Gen 2x2 mode) from the cycle it reached the head, and emits no word from a lane
  that flushes; the Gen 2x2 beat register holds through the CRC
  step; only SOP data fragments, grants and Gen 2x2 packets carry a value; reassembly's allocation moves past held
  fragments; a third entry register lets capture hold line rate at 96 bytes. The bench's SYNC spacing is 17
  blocks, the interface's lower bound. The crossing reasons name the mechanisms that make the FIFO storage and
  the lane settings safe (0e18f65), and the documents were corrected (96f15ab);
- the change set laid out and signed off at both levels: run T21 (the top of b69a7dd with the routed ECO of
  eef18e7, SIGNOFF PASS with 29 passed) on L11 (SIGNOFF PASS with 27 passed), within `make signoff` (above). The
  routed ECO gives the lane capture registers their setup uncertainty back, swaps registers as well, repairs slew
  by SLVT swaps and leaves margins of 5 ps in setup and 3 ps in hold (commit eef18e7);
- hand-off constraints that load as delivered (commit 998f98a): one SDC for each level, mode and corner, with the
  reference registers written out, read back by `make handoff-check` exactly as delivered.

Open (a miss stands in `signoff/pending` with its figure):
- the sign-off of the change set: in `make signoff` on b69a7dd with the later commits' bench and routed ECO
  (run T21 on L11, above) both levels give SIGNOFF PASS, and 2 of the run's 14 parts fail. Flat timing passes func setup and hold (+6.0 ps at SS, +3.1 ps at
  FF) and misses shift hold at FF: -10.8 ps over 93 endpoints, the PHY data ports into the lanes' PHY registers,
  whose shift clock comes down each lane's own `scan_clk` chain while the tester's inputs are timed against the
  mean `scan_clk` arrival (`flat_timing_hold`; T20 -7.7 ps). The routed ECO's RVT swap of the port buffers gave
  2 ps on T20 and does not close it; hold delay there needs new cells at the top's inputs or in the lane. The
  offset report misses 31 of the 61 write-data registers at +15.5 to +17.8 ps against 0 ps with a 15 ps tolerance
  (`offset_write_data`). T21's tree came out late, as T18's did: the top's flip-flops at 578.9 to 655.6 ps at SS
  after balancing, with 3,140 hold buffers at the tree stage and 1,123 more at global routing (T20: 518.4 to
  585.8 ps, 1,201 and 117). The cause is not traced. `make handoff` on T21 and L11 wrote 30 views, and `make
  handoff-check` read them back as delivered (PASS, 42 sessions);
- the flow SDC gives the 2,256 registers behind the lane outputs a hold uncertainty of their own on the clock
  pins, which in OpenSTA replaces `core_clk`'s 30 ps of setup uncertainty there, so the tree and route repairs
  time their setup 30 ps optimistic. The routed ECO puts the uncertainty back (eef18e7); the SDC's own `-setup`
  line changes the top's floorplan stage and waits for the next full run;
- `core_clk` skew with OCV and common-path pessimism removed, a miss (`flat_timing_core_clk_skew`): 139.4 ps at
  SS against 100 ps over both levels' 32,184 flip-flops in T21's flat timing (late-only 88.1 ps, 93.3 ps at FF;
  T20 133.0 ps), with insertion 649.9 ps against 600 ps. On T18's global-route database the worst pair among the
  top's flip-flops parted at the root multiplexer's output, so the 5% derates act on nearly the whole insertion.
  The tree is not mended. `lane_rclk` skew judged this way passes in every lane (51.9 to 52.0 ps at SS against
  80 ps, T20 and T21);
- no single `make signoff` from an empty build folder has run on commit a92d0d3: its build folder began empty on
  cf2cf20 and was carried forward by the stages' content hashes (above). On the present machine such a run took
  4.6 hours (L11 and T20, 16,707 s at NUM_CORES=12);
- margins are thin: setup +9.9 ps at SS, hold +0.5 ps at FF (T17's sign-off), and one write-data register sits on
  its 15 ps bound (`u_state_pipeline.write_sequence[3]`, +15.0 ps). The flow's own extraction reads hold -1.1 ps
  at FF at `scan_in[97]` into the SI pin of `g_stream[0].u_front.u_bonder.a_control`, a path that sign-off
  passes;
- the routed ECO's own timer is not to be trusted after its swaps: it read a worst setup slack of -612.7 ps after
  them in T16 and T17, where the final report's fresh extraction reads +9.9 ps, and so did a probe session that
  made the same 15 swaps on T16's routed database without the stage's slew and hold reports ahead of them. The
  cause is not traced; the ECO's second hold round rests on that timer, and the final report and sign-off are the
  figures that count;
- routing moves the far SRAMs' clock pins earlier than the tree stage places them (streams 2 and 3 by 9 to 11 ps
  in T16); the routed ECO corrects them by threshold swaps on their own buffers, and the tree stage's tap search,
  which takes one delay for each buffer of a chain while a chain's delay grows by about 0.45 ps a micron of its
  distance to the tap (`runs/tracker_t15.rst`), is unchanged;
- the configuration request buffer's read pointer drives the tag match's clock gate enables and the response
  value through a wide fan-out; in T12 the setup repair at global route closed those paths (+1.1 ps). A register
  of the request loaded in the decode cycle, with a write index of the tag match's own, would take the pointer off
  them; it is not made;
- release 1.0's flat hold in shift at lane 4's and lane 5's outputs into stream 2's extractor D pins (-7.3 ps at
  FF in T17) passes in T20 (+12.2 ps at SS; those paths are not among T20's shift misses at FF), with the 15 ps of
  hold uncertainty that the flow gives the top's registers behind the lane outputs (commit b5b0366);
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
  the phases it sweeps (3 to 5 hits a run at seed 1).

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
| `signoff`, `designs` | sign-off configurations, the specification's limits and the open items |
| `doc` | specification, interface and design review |
| `runs` | the table of runs and a record of each run that decided something |
