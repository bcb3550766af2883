Change set after release 1.0 (runs L10 to L11, T18 to T21)
===========================================================

The change set mends port-level defects of the bonder, the header extractor and reassembly, makes the project's
target scripts able to fail, lets the hand-off constraints load as delivered, and corrects the documents. It
runs from commit 0e18f65 to 8c6e56b. This record gives the bench evidence for each RTL mend, the size of the
top, and the layout run as far as it has gone.

Bench cases
-----------

Each case fails on the RTL of release 1.0 and passes on commit 3aec856. The lines are the bench's own.

=============================  ==========================================================  ===========================
Case                           Release 1.0 RTL                                             3aec856
=============================  ==========================================================  ===========================
``bond_waits.svh``, one bad    "stream 3 counted 33 bond losses after one bad SYNC         lost its bond once and
sync header on lane 6          header and two more SYNC intervals, expected 32"            bonded again in step
``bond_waits.svh``, Gen 2x2    "stream 2 counted 2 bond losses after a Gen 2x2             bonded and kept its bond
bring-up, six blocks of skew   bring-up, expected 0"
``bond_waits.svh``,            "lane 5 reads sts_overflow after clock stop 0 of lane 4"    clear through three stops
``lane_rclk_4`` stopped
``bond_waits.svh``, lane       "trigger record at cycle 43751 carries time 0"              5,907 trigger and 5,913
resets during dense traffic                                                                capture records checked
``gen2_packet_cuts.svh``, 24   "capture record 7 dwords ... 7e2e009c b000a00b 00000000     resets 0 to 9 cut, 10 to
lane resets across a Gen 2x2   00000000, the packet was 7e2e009c b000a00b fd60da6a         23 whole
header packet                  c00a222d"
``fragment_values.svh``        "trigger record 1 of key 0x5D7 ... value 002 ...,           values 005, 000, 000
                               expected value 000"
``reassembly_space.svh``       "reassembly space lost a kept packet: 256 entries 288        all five parts captured
                               entries 400 entries stall"
``capture_line_rate.svh``,     "362 packets of 96 bytes aborted with cap_tready high",      0 aborts, 626 to 627
96-byte packets, six phases    552 to 597 beats per 1,000 cycles                            beats per 1,000 cycles
=============================  ==========================================================  ===========================

The bench's SYNC spacing went from 16 to 17 blocks, the interface's lower bound, and all twelve runs pass on
3aec856 (about 18 s of simulation). The reference model's ``has_value`` had the extractor's fault, so the model
was corrected with the RTL. Item by item, the causes are in the commit message of 3aec856.

Size of the top
---------------

The first forms of the reassembly mends took the top past the 54,000 logic cells that its synthesized netlist may
hold. Each figure is ``make tracker-synth`` followed by ``signoff run --only size`` (logic cells: cells less
buffers and ties, the lanes not counted).

===================================================================  ===========  =====
Tree                                                                 Logic cells  Flops
===================================================================  ===========  =====
release 1.0 RTL                                                      49,636       15,691
first allocation mend (11-way search), extractor mend, two entries   55,723
first allocation mend, four entry registers, bonder mend             60,991       16,811
allocation searching one candidate a cycle, four entry registers     57,354       16,832
the same with three entry registers                                  54,593       16,300
load multiplexers as and-or, three more clock gates (3aec856)        53,357       16,300
===================================================================  ===========  =====

Three entry registers hold 96-byte packets at line rate, and four would also hold 84 to 88 and 100 to 144 bytes.
With four the top does not fit, so the design has three.

Packet sizes
------------

A copy of the bench's capture case with the packet size, the phase step and the number of phases as plusargs
ran on the RTL of 3aec856 at each size from 20 to 172 bytes in steps of 4 (``+phases=24 +gapstep=1``). The
bench's watchdog ended every run after 11 phases (60,000 cycles), so each size has 11 phases of the streams'
clocks. Aborts over those phases, with the peak of ``record_used`` on any stream:

==========================  ======================  =====================
Packet size (bytes)         Aborts                  Peak records waiting
==========================  ======================  =====================
20 to 80, 92, 96, 112, 128  0                       2 to 5
84, 88                      550, 185                8
100, 104, 108               674, 284, 22            8
116, 120, 124               789, 455, 189           8
132 to 172                  414 to 1,166 each       8
==========================  ======================  =====================

The specification's table of packet sizes gives these results, except at 112 and 128 bytes, which it lists as not
met. With all eight lanes in one phase those sizes abort packets on every stream, and with each lane on its own
clock they abort in some phases, neither of which the 11 phases here include. This copy of the case is not in the
bench. With four entry registers the same case (24 phases) had shown no abort from 20 to 144 bytes and at 160.

Lane (L10)
----------

``make release-lane-build NUM_CORES=12`` on commit 0e18f65 began in an empty build folder on this machine at
02:20 UTC and wrote the lane's views at 03:08 (48 minutes). The lane's inputs are the same at b5b0366, so
``make signoff`` on that commit kept every lane stage by its hash (1 s). The final report reads ``worst slack
max 144.49``, as L9. A sign-off run of its own on the same build (``signoff run signoff/lane.toml -j 6``) gave
SIGNOFF PASS with 27 passed, setup +0.14 ns, 3.88 mW, the mutants 96.7% and 95.0% by the lane's own bench.

Within ``make signoff`` the lane's parts then ran beside the top's build:

=======================  ========  ===========================================================================
Part                     Time (s)  Result
=======================  ========  ===========================================================================
lane sign-off            2,109     SIGNOFF PASS, 26 passed; lock not applicable (no lock beside the release
                                   clone), record written and not compared
lane figures             1         exit 0 under the new verdicts: hold buffers 2,324 (5.48%), SLVT 13.90%,
                                   utilization 62.55%
lane scan shift          452       the shift simulation and its failing cases, 7 passed
=======================  ========  ===========================================================================

Top (T18)
---------

``make signoff NUM_CORES=12`` on commit b5b0366 started at 04:48 UTC in the lane's build folder. The flow's
constraints now give 2,260 registers of the top behind the lane outputs 23 ps of hold uncertainty (the
floorplan's SDC has one ``set_clock_uncertainty -hold 23`` line for each).

==================  ==========================================================================================
Stage               Result
==================  ==========================================================================================
synthesis to        58,359 cells synthesized (53,357 by sign-off's count); at placement with ideal clocks
placement           setup -42.4 ps at SS (``u_config.response_value[11]``, the configuration read path known
                    since T12), the new logic's worst endpoints positive: reassembly +10.4 ps, extractor
                    +19.9 ps, bonder +106.9 ps (a probe session on ``3_place.odb``)
tree stage          done at 06:02; setup and hold met at SS and FF after repair (setup -13.1 ps at
                    ``g_stream[3].u_reassembly.read_final`` before it); 3,566 hold buffers (T16: 2,034);
                    flip-flops 547.8 to 636.9 ps at SS, mean 577.9 ps (T16: 506.3 to 584.1, mean 541.3), port
                    registers -17.8 to +19.9 ps, write-data registers -3.5 to +12.1 ps, lanes -10.3 to +2.6
                    ps, memories -93.9 to -75.9 ps against the -80 ps intent; 67,776 cells, 59.8%
global route        done at 06:31 (2,095 s): no overflow, 945.4 mm; 2,577 more hold buffers, then setup repair
                    from -52.5 ps (393 endpoints, ``u_capture.g_dword[5].value[1]``); setup and hold met at SS
                    and FF at the end; 70,417 cells (15,647 buffers), SLVT 8.2%, 60.0%
==================  ==========================================================================================

The tree stage's late end, 636.9 ps on the flow's placement parasitics, lies beyond the 600 ps insertion target,
which flat timing judges on the routed levels (T17's flow figure of 584.1 ps became 566.9 ps flat after routing).
A probe session on ``4_cts.odb`` that takes each register's arrival midway between early and late, with the
tree stage's clock wire values (``set_wire_rc -clock -layer M5``), put the mean at 541.2 ps and the latest
registers at the lanes' reset fan-out (``u_reset_fanout.lane_core_rst_n[3]`` and ``[2]``, 598.1 and 594.0 ps),
then stream 0's extractor word register behind its clock gate (573.5 ps). The flow's figures are late arrivals,
which the 5% derate puts about 37 ps later. The whole tree sits about 37 ps later than T16's (mean 577.9 against
541.3 ps), and the cause has not been traced. Stream 0's SRAM sits at -93.9 ps, outside its 15 ps tolerance at
this stage; the routed ECO's threshold swaps on the memories' own buffers are meant for that.

A probe on T18's ``5_1_grt.odb`` (global-route parasitics, SS, the SDC's 5% derates) ran flat timing's own skew
procedure over the top's 16,300 flip-flops: late-only spread 87.9 ps, latest late arrival 653.4 ps at
``u_reset_fanout.lane_core_rst_n[3]``, and skew with OCV and common-path pessimism removed 149.6 ps against
100 ps, between that register and ``g_stream[1].u_reassembly.g_record_slot[2].value[18]``, whose clock paths part
at the root multiplexer's output (``_95614_/Y``). This miss stands in ``signoff/pending``.

T18 was stopped at 06:32 in detailed routing. CI on commit 8c59480 failed in the four-state reset check: Icarus
stops on ``near`` and ``gap`` in ``reassembly.sv``, which were used before their declaration (Verilator and
Yosys accept it). Commit 36c6b6f moves the two declarations and changes no logic, but the flow's synthesis of
it differs from T18's netlist (53,439 logic cells by the same count, against 53,357), so T18 is not the layout of
the final RTL. It stays a trial of commit b5b0366.

Top (T19)
---------

``make signoff NUM_CORES=12`` on commit 36c6b6f started at 06:33 UTC in the same build folder, with the lock
beside the clone. It kept the lane's stages and redid the top from synthesis.

==================  ==========================================================================================
Stage               Result
==================  ==========================================================================================
synthesis to        58,416 cells synthesized (53,439 by sign-off's count)
placement
tree stage          done at 07:37; setup and hold met at SS and FF after repair; 1,201 hold buffers (T18:
                    3,566); flip-flops 518.4 to 585.8 ps at SS, mean 549.5 ps; port registers -18.5 to +19.2
                    ps; write-data registers -3.6 to +11.7 ps; lanes -10.6 to +8.5 ps; memories -92.2 to -65.6
                    ps against the -80 ps intent (streams 2 and 3 and both register files outside 15 ps at this
                    stage); 66,428 cells, SLVT 7.8%, 59.6%
global route        under way when this record was written (07:40)
==================  ==========================================================================================

T19's tree lies within the 600 ps insertion target on placement parasitics, where T18's reached 636.9 ps, and
needed a third of T18's hold buffers. The two netlists differ only by the synthesis of the same logic, so the
cause of T18's late tree remains untraced.

T19 was in detailed routing when its machine was replaced; its build folder was lost with it, and it has no
routed figures.

Top (T20) and lane (L11)
------------------------

``make signoff NUM_CORES=12`` on commit 72e7b59 (whose stage inputs equal 36c6b6f's) started at 09:25 UTC in an
empty build folder, with the lock beside the clone. The top's synthesis ran beside the lane's build.

==================  ==========================================================================================
Stage               Result
==================  ==========================================================================================
lane (L11)          built in 2,716 s; final report setup +144.5 ps, as L10; sign-off SIGNOFF PASS (27 passed,
                    the lock compared, the record written and not compared); lane figures, scan shift (12 of
                    12 chains) passed
synthesis to        58,422 cells synthesized; at placement with ideal clocks setup -39.6 ps at SS (10 endpoints,
placement           the configuration read path into ``u_config.response_value``), 59,207 cells, 58.6%
tree stage          done at 11:07 (39.6 min): the same figures as T19's: setup and hold met at SS and FF, 1,201
                    hold buffers, flip-flops 518.4 to 585.8 ps at SS, port registers -18.5 to +19.2 ps, 66,428
                    cells, 59.6%
global route        35.7 min: no overflow, 937.6 mm; 117 hold buffers, then setup repair; setup and hold met at
                    SS and FF; 69,391 cells, SLVT 7.8%, 59.8%
detailed route      87.3 min (5,240 s, 30.5 GB peak), 0 violations left by the router
final report        setup met at SS; hold -7.8 ps at FF (30 endpoints) on the flow's extraction
routed ECO          ended with setup -1.5 ps and hold -7.8 ps on its own timer; the top's build took 12,134 s
==================  ==========================================================================================

The parts of the release run on T20's GDS and L11's:

=========================  ===============================================================================
Part                       Result
=========================  ===============================================================================
top sign-off               slack fails: func setup -15.4 ps at SS (6 endpoints, ``_96041_/QN`` to
                           ``u_config.response_value[15]``), hold -6.7 ps at FF in func and in shift (5
                           endpoints, ``u_state_pipeline.match_config_data[11]`` to the SI pin of
                           ``g_stream[0].u_reassembly.fragment_queue[53]``); electrical fails on one pin,
                           ``scan_out_buffer_97/Y`` at 0.3372 ns against 0.32 ns; size, structure, crossings,
                           equiv, lvs, drc, power, ir, bench, coverage, mutants, gatesim, routing, clocks, sdc,
                           levels and goals pass: SIGNOFF FAIL, 27 passed, failed slack and electrical (figures
                           in ``signoff.csv``, written and not compared)
flat timing                30 of 34 targets pass. Fail: func setup -15.4 ps at SS, func hold -6.7 ps at FF,
                           shift hold -7.7 ps at FF (40 endpoints; 20 are ``phy_data_0``, ``_1`` and ``_6``
                           ports into the lanes' PHY registers), ``core_clk`` skew with OCV and common-path
                           pessimism removed 133.0 ps at SS against 100 ps (late-only 80.8 ps, insertion
                           590.5 ps; 87.4 ps at FF). Pass: shift hold at the lane outputs into stream 2's
                           extractor (+12.2 ps at SS), every ``lane_rclk`` at 51.9 to 52.0 ps with OCV at SS
                           against 80 ps (insertion 268.1 to 268.6 ps), the eight memory clock pins at -91.7 to
                           -76.6 ps at SS (estimates)
offsets                    68 of 69 pins pass; ``u_state_pipeline.write_credit[29]`` at -15.2 ps at SS
                           against 0 ps (estimate on the memories' typical-only views)
hold buffers               top 5,862 cells, 3.62% of standard-cell area (1,983 on scan hops, 164 on the lane
                           bus)
top figures                SLVT 7.79%; utilization 59.85%; 69,377 standard cells and 14 macros
top scan shift             136 of 136 chains
floorplan, xcheck,         pass
integration figures
=========================  ===============================================================================

The release run ended after 16,707 s with 3 of its 14 steps and parts failed: the top's sign-off, flat timing
and the offset report. ``make handoff`` on T20 and L11 then wrote 30 views in 22 minutes, and ``make
handoff-check`` read them back as delivered: PASS, 42 sessions, among them the tracker's hand-off SDC of each
mode and corner, which no earlier routed top of this SDC form had.

The setup miss is the configuration read path that has been the top's worst since T12; the routed ECO's
threshold swaps did not close it, and its own timer read -1.5 ps where sign-off reads -15.4 ps. The hold misses
at FF lie on scan-hop SI pins in func and on PHY inputs into the lanes in shift. None of them was mended by a
second routed ECO round, for want of time before this record was written.

Bonder and routed ECO after T20 (run T21 on L11)
------------------------------------------------

Two more bonder faults came to light after T20. The seven-block SYNC wait counted every pop of the partner, also
of blocks that were already waiting in the partner's FIFO and deskew buffer, so a partner that worked off a
backlog used up the wait before its SYNC of the slot reached its head. At 17 and 18-block SYNC spacing a pair
could then discard every SYNC in turn. And the lone hold started afresh when the partner lost its lock during a
wait with both lanes locked, so a SYNC could stay at the head for about 136 cycles and the lane overflowed.
Commit b69a7dd counts only the partner's blocks written after the waiting SYNC, judged by the heads'
``blk_time``, and counts the lone hold from the cycle in which the SYNC reached the head. Lane B's ``blk_time``
now reaches the bonder, and the top grows by 102 cells to 58,524 synthesized.

=============================  ==========================================================  ===========================
Case (``bond_spacing.svh``)    RTL before b69a7dd (5e81f10)                                b69a7dd
=============================  ==========================================================  ===========================
24 lane settings restarts at   "8 of 24 restarts did not bond at the first SYNC pair,      0 of 24 missed the first
SYNC every 17 (stream 3) and   first: stream 3 carried no packet one SYNC interval after   SYNC pair
18 (stream 2), 0 to 6.4        both lanes locked (round 2, SYNC every 17, lane 7 35
blocks of skew                 cycles behind)"
10 partner clock stops of 300  "9 of 10 partner clock stops failed, first: lane 5 reads    0 of 10 failed
cycles while a SYNC waits,     sts_overflow after a clock stop of lane 4 (stop 0)"
SYNC every 20
=============================  ==========================================================  ===========================

All twelve bench runs pass on 98f4eb8 (Verilator, seeds 1 to 4 for the directed run, which now takes 142,000
cycles). The cases run at full lane rate only, and spacings 19 to 64 are not swept.

The routed ECO of T20 left its setup miss because the flow never timed it. ``constraints/tracker_flow.sdc``
gives the 2,256 registers behind the lane outputs 23 ps of hold uncertainty on their clock pins, and in OpenSTA a
pin's uncertainty replaces its clock's for both checks, so those registers had no setup uncertainty in any flow
timer. On T20 the ECO read ``u_config.response_value[15]`` at +14.6 ps where sign-off reads -15.4 ps, on the same
arrival (1,425.31 ps) and the same common-path credit (46.77 ps). The ECO's hold and setup swaps also looked cells
up by the timer's name, which misses every instance with an escaped bus index, so no register was ever swapped,
and without a reroute the stage repaired no slew. Commit eef18e7 puts the setup uncertainty back in the ECO,
finds the cells from the timer's objects, swaps slew drivers to SLVT, repairs setup and hold to margins of 5 and 3
ps, and gives the ``phy_data`` input buffers RVT. The flow SDC's own ``-setup`` line would change the top's
floorplan stage, so it waits for the next full run; until then the tree and route repairs time those 2,256
registers 30 ps optimistic in setup.

The changed ECO on T20's routed database (``5_route.odb``, memory clock step and routed ECO at 4 threads), judged
by ``signoff run --only slack,electrical``:

==========================================  ===========================  ===========================
Figure                                      T20 as signed off            T20 with eef18e7's ECO
==========================================  ===========================  ===========================
swaps                                       6 memory clock, 15 setup     6 memory clock, 10 slew, 165
                                                                         setup, 65 hold, 528 port
sign-off setup, func at SS                  -15.4 ps (6 endpoints)       +11.9 ps
sign-off hold at FF, func and shift         -6.7 ps (5 endpoints)        +3.0 ps
sign-off slew                               0.3372 ns at                 none over 0.32 ns (worst
                                            ``scan_out_buffer_97/Y``     0.2987 ns)
flat timing, shift hold at FF               -7.7 ps (40 endpoints)       -5.7 ps (21 endpoints,
                                                                         ``phy_data_0[50]`` into lane 0;
                                                                         a trial of the same swaps)
==========================================  ===========================  ===========================

Swapping buffers to the hold buffers of the same width (BUFx2 to HB2xp67) was also tried and dropped: the
router's wire no longer reached the new, shorter output pin of ``hold15655``, and sign-off found 60 nets without
parasitics.

Run T21 went from ``make signoff NUM_CORES=12`` on a clean clone of b69a7dd, started at 16:53 UTC in the build
folder of L11 and T20 with the lock beside the clone. The lane's stages were kept by their hashes (L11) and its
sign-off ran again (SIGNOFF PASS, 27 passed, 3,350 s). Commit 98f4eb8 (bench only) was pulled into the clone
during the top's tree stage, and eef18e7 with 8c6e56b during detailed routing, so the top's routed ECO and every
sign-off part of the top ran on 8c6e56b. The ECO stage's stamp lists the scripts that the Makefile of b69a7dd
named, so a later ``make`` in that folder runs the ECO stage once more.

==================  ==========================================================================================
Stage               Result
==================  ==========================================================================================
synthesis to        58,524 cells synthesized; at placement with ideal clocks setup -100.2 ps at SS (22
placement           endpoints, ``u_config.ctl_gen2x2[3]`` into stream 3's extractor and header queue)
tree stage          setup and hold met at SS and FF after repair; flip-flops 578.9 to 655.6 ps at SS after
                    balancing, mean 613.5 ps (T20: 518.4 to 585.8 ps); 3,140 hold buffers (T20: 1,201);
                    67,140 cells
global route        no overflow, 941.5 mm; 1,123 hold buffers, then setup repair; setup met at SS, hold -4.4
                    ps at FF (3 endpoints); SLVT 8.2%, 59.9%
detailed route      94.2 min (30.5 GB peak, beside a CI run), 0 violations left by the router
final report        setup -1.6 ps at SS (1 endpoint), hold -10.3 ps at FF (8 endpoints) on the flow's
                    extraction, without the setup uncertainty of the lane capture registers
routed ECO          6 memory clock buffers swapped; setup uncertainty put back on 2,265 clock pins, then setup
                    -3.5 ps and hold -10.4 ps; 2 slew, 41 setup, 6 hold and 528 port buffer swaps; after them
                    setup +5.8 ps and hold -2.6 ps on its own timer (4 endpoints no swap could reach); the
                    top's build took 14,637 s
==================  ==========================================================================================

=========================  ===============================================================================
Part                       Result
=========================  ===============================================================================
top sign-off               SIGNOFF PASS, 29 passed, the lock compared (2,600 s at -j 12): setup +6.0 ps at SS,
                           hold +3.1 ps at FF, electrical, drc, lvs, equiv, crossings, bench, coverage, mutants,
                           gatesim, ir, levels and goals among them (figures in ``signoff.csv``, written and not
                           compared)
flat timing                32 of 34 targets pass: func setup +6.0 ps at SS, func hold +3.1 ps at FF, shift
                           hold +12.2 ps at SS. Fail: shift hold -10.8 ps at FF (93 endpoints, ``phy_data``
                           ports into the lanes' PHY registers, the worst ``phy_data_0[50]``), ``core_clk``
                           skew with OCV and common-path pessimism removed 139.4 ps at SS against 100 ps
                           (late-only 88.1 ps, insertion 649.9 ps; 93.3 ps at FF). Every ``lane_rclk`` passes
                           at 51.9 to 52.0 ps; the memory clock pins at -84.3 to -75.3 ps at SS (estimates)
offsets                    38 of 69 pins pass; 31 of the 61 write-data registers at +15.5 to +17.8 ps at SS
                           against 0 ps (all eight memory clock pins pass, estimates)
hold buffers               top 6,439 cells, 3.94% of standard-cell area (2,114 on scan hops, 183 on the lane
                           bus)
top figures                SLVT 8.27%; utilization 59.95%; 70,027 standard cells and 14 macros
top scan shift             136 of 136 chains
floorplan, xcheck,         pass
integration figures
=========================  ===============================================================================

The release run ended after 17,238 s with 2 of its 14 parts failed, flat timing and the offset report. Sign-off's
slack and electrical pass on T21 as on the T20 probe. The late tree repeats T18's: the raw tree from
the clock tree tool reached 479.9 to 660.8 ps before balancing, against T20's 430.7 to 618.7 ps, and the
balancing added 667 buffers against 531. It raised the insertion past its 600 ps target, the hold buffers at the
tree stage and the write-data registers' lag behind the mean. The two netlists differ by the bonder's new logic,
so the placement and the tree differ as a whole, and the cause of the late raw tree is not traced.

CI
--

CI on a clean clone of 8c59480 failed in the four-state reset check (above). On 36c6b6f it passed, 3 parts of 3,
in about 32 minutes beside T19's build: the lane's function checks (coverage 99.1% of lines and branches, mutants
29 of 30 and 19 of 20, the two survivors those the README lists), the top's (coverage 99.8% and 99.6%, mutants 30
of 30 and 20 of 20), and the flow part with every failing-case test. The mutant run on b5b0366 had left three
survivors (``u_lane0.u_ordered_set_detector.control`` stuck at 1, the bonder's ``a_locked`` in the lone hold
stuck at 0, reassembly's ``run_listed`` inverted in ``approach``); commit e858f50 added a bench check for each,
seen to fail with its mutant on and pass without.

Not run
-------

- The new verdicts of flat timing, the offset report and the hold-buffer report on release 1.0's databases (T17
  and L9). Those databases were lost with the machine they were built on.
- A sweep of SYNC spacing 17 to 64 against skew 0 to 7 in the bonder. The cases cover spacing 17 (every run),
  64 with skew 6, and the skew run's 3, -5 and 7 blocks.
- Timing of the new logic before placement: the allocation's search (770 ps in a unit synthesis on an ideal
  clock), the live ``blk_valid`` into ``word_valid``, and the SRAM's read data into three entry registers.
