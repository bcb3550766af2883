Top: run T7, the clock tree's root and clusters, hold after global routing, the routed ECO
=============================================================================================

Run T7 took the top from synthesis through detailed routing on the RTL with the capture gate change (eight clock
gates at the capture data register, commit 7f8398c) at a placement density of 0.45, on run L4's lane views, in a
work folder of its own with eight threads. The flow changed under it between stages, each change committed before
the stage that read it, so the stages ran on these trees:

======================  ===========  ===================================================================================
Stages                  Commit       What the stage read that earlier stages had not
======================  ===========  ===================================================================================
synthesis to placement  ac96f2a      placement density 0.45, the capture gate change
clock tree              e790772      the root multiplexer of ``core_clk`` as ``AO21x2_ASAP7_75t_L``
                                     (``tracker_pre_cts.tcl``) and ``-macro_clustering_max_diameter 60``
global route            352755f      hold repair after global routing (``GRT_HOLD_REPAIR``)
detailed route onward   3e8aff9      none for routing; the final report and ECO read the scripts at 8b9361f
======================  ===========  ===================================================================================

The stamp of a stage hashes the part of ``config.mk`` that the stage reads. When that scheme came in (e790772) the
stages up to placement were stamped again without running, since their part of ``config.mk`` was unchanged, and
global routing likewise when the routed ECO's settings moved to a section of their own (3e8aff9); ``runtimes.txt``
shows these as stages of 0 s. The first global route (at e790772, without hold repair) is kept below for
comparison.

Stages
------

==========================  ==========  ==============================================================================
Stage                       Time        Result
==========================  ==========  ==============================================================================
synthesis                   127 s
floorplan                   138 s
global placement            536 s       ``Scan stitch: 15689 flops in 40 chains``
placement                   746 s       54,300 cells; setup WNS -4.4 ps at SS with ideal clocks (2 endpoints), hold
                                        -37.3 ps at FF before repair
clock tree                  1,717 s     root cell ``AO21x1_ASAP7_75t_R`` replaced by ``AO21x2_ASAP7_75t_L``; 10,110
                                        hold buffers; 67,642 cells, 59.3%; setup WNS -75.7 ps (8 endpoints, all
                                        ``cap_tready`` to the capture output gates' enables); hold clean at SS and FF
                                        on placement parasitics; SLVT 9.9%
global route, first         841 s       no overflow, 846 mm; setup WNS -56.8 ps (115 endpoints), hold -36.5 ps at FF
                                        (450) and -56.0 ps at SS (6) on global-route parasitics
global route with hold      1,641 s     ``Found 1444 endpoints with hold violations``, ``Inserted 1413 hold
repair                                  buffers``; hold clean at SS and FF, setup unchanged (-56.8 ps, 115)
==========================  ==========  ==============================================================================

Clock tree
----------

With the stronger root cell and 60 um macro clusters, the mean arrival at the top's flip-flops came to 537.8 ps at SS
against 637.7 ps in run T5, and ``report_clock_latency`` gives 402.4 ps (the first SRAM's clock pin) to 607.6 ps
(T5: 282.7 to 699.2 ps). The tree still holds 81 delay buffers ahead of the register tree, since the builder still
balances the registers against the lanes' pins plus the insertion that the lane's view declares. The memory clock
taps (``macro_clocks.txt``, SS, placement parasitics, intent -80 ps, estimates): -86.3, -74.4, -71.7 and -61.1 ps at
the SRAMs, -67.9 and -63.8 ps at the credit and sequence register files.

The setup misses after the tree are the enables of the eight capture output gates: ``cap_tready`` arrives with the
port's 470 ps budget and reaches each gate through five cells and a 68 ps wire, and the gate's clock pin sits
147 ps ahead of the mean register arrival, with the RVT gate's 76.4 ps enable setup time. As SLVT the gate's setup
time is 43.3 ps (-52.8 ps on that path at the tree stage). The flow's repairs may not touch clock gates (the
platform's don't-use list); the routed ECO now swaps a gate at the end of a missing path to SLVT.

Trial: the lanes hung on taps (tree step only)
----------------------------------------------

A rerun of the clock tree step alone on T7's placed database, in a scratch work folder with four threads, with the
lanes' ``core_clk`` pins taken off the tree before it is built and hung back on chains of ``BUFx12f`` buffers (one
for every 80 um of path) at the taps that put each lane's registers at the top's mean register arrival, that is the
lane pin at the mean less the lane's insertion, read from the ``core_clk`` pin of the lane's slow view (221.8 ps,
``max_clock_tree_path`` rise). Figures at SS on placement parasitics, against T7's own tree step on the same
database:

==============================  ==========================  ==========================
Figure                          T7's tree step              lanes on taps
==============================  ==========================  ==========================
top registers min / mean / max  471.7 / 538.1 / 607.6 ps    395.7 / 453.1 / 518.6 ps
lane pins                       255.5 to 288.7 ps           224.4 to 238.9 ps
lanes' registers (pin + 221.8)  27.5 to 60.7 ps early       6.8 ps early to 7.7 ps late
delay buffers                   81                          50
hold buffers                    10,110                      7,915
setup WNS at SS                 -75.7 ps (8 endpoints)      -55.7 ps (6 endpoints)
memory offsets                  -85.9 to -60.9 ps           -95.7 to -60.3 ps
==============================  ==========================  ==========================

The maximum sits 81 ps under the 600 ps of insertion at the tree stage (T5's routed maximum was 17 ps above its tree
stage). Skew among the top's own registers stays at 122.9 ps against 100 ps; which register groups set that spread is
not examined yet. The lanes' registers are estimates (pin plus the view's figure); the lane view carries no driver
on its clock port, so the 32 to 69 ps slew at the lane pins adds delay inside the lane that the timer does not see,
and the chains' wires are judged on placement estimates only. The attach step took about 23 minutes of the stage.
The flow now builds the tree this way (commit c2fa5b4); no routed run has used it yet.

Detailed routing and the final report
-------------------------------------

The route stage (detailed routing and fill) took 8,770 s on eight threads, against 10,092 s in run T5. The router's
passes left 26,537, 3,583, 2,304, 55, 3, 2, 2 and 0 violations (T5: 28,838, 4,275, 2,994, 92, 20, 9, 9, 0) after 38,
50, 30, 14 and 6 minutes and then seconds; it peaked at 26.5 GB. The first pass's violations lay mostly on M2
(7,767 end-of-line keep-out, 4,346 rechecks, 2,825 shorts, 1,395 end-of-line) and M3, while M7 carried 481 um of
wire; the placement density of 0.45 made little difference to the router. The global route now leaves M2 and M3 a
smaller share (``tracker_pre_grt.tcl``): rerun on T7's tree, it put a third less demand on M2 with no overflow
(``grt`` setup -52.7 ps); the router has not run on it.

The final report on extracted parasitics, one SPEF read for each corner (``final_summary.txt``, 02:20)::

    setup at SS    WNS    -52.4 ps  TNS     -837.1 ps  54 violating endpoints
    hold at FF     WNS    -10.2 ps  TNS      -47.0 ps  20 violating endpoints (propagated clocks)
    hold at SS     WNS     -7.3 ps  TNS       -7.3 ps  1 violating endpoints (propagated clocks)

Against T5 (-54.9 ps over 93 endpoints, hold -29.2 ps at FF over 637 and -38.7 ps at SS) the hold repair after
global routing left 20 endpoints instead of 637. The setup misses are three groups: the arbiter's slot entries to
the tag match's group attributes (-52.4 ps, nine levels), the capture formatter's ``pick`` to the capture words
(-47.9 ps), and ``cap_tready`` to the capture output gates (-48.2 ps).

``scripts/level_figures.tcl`` on the routed ``6_final.odb``::

    PASS hold_buffers: 11523 cells, 840.03 um2, 7.41% of standard-cell area (target under 10%)
    PASS slvt: 6724 of 69041 standard cells, 9.74% (target at most 35%)
    REPORT utilization: 59.37% (11332.6 um2 of standard cells and 46992.1 um2 of macros over 98246.6 um2 of core)

The memories' clock offsets on the extracted wires at SS (``macro_clocks_retap.txt``, mean register arrival
524.3 ps, estimates): -136.1, -76.9, -74.7 and -98.9 ps at the SRAMs, -48.4 and -44.7 ps at the register files,
against -86.3 to -61.1 ps estimated at the tree stage. As in T5 the routed wire from each memory's own buffer to its
pin moved them, by up to 50 ps.

Sign-off checks before the routed ECO
-------------------------------------

A copy of ``signoff/tracker.toml`` with its files pointed at a copy of T7's final report database, GDS and netlist
(kept out of the repository), ``--only slack,clocks,electrical -j 2``, while the routed ECO ran (the clocks check took 2,933 s):

============  =========================================================================================================
Check         T7 as routed (T5 as routed in brackets)
============  =========================================================================================================
slack         func: setup -52.4 ps at SS (54 endpoints; -54.9 ps, 93), hold -0.1 ps at SS (1; -38.7 ps, 43), -6.6 ps
              at FF (14; -29.2 ps, 632). shift: output hold -156.1 ps at SS at the ``scan_out`` pins behind the lanes'
              chains (48; -241.4 ps), hold -10.7 ps at SS (1) and -10.6 ps at FF (21)
electrical    slew over 320 ps at 14 pins at SS (worst 378.1 ps, at the clock root's neighbours ``_87879_`` and
              ``_87878_``; 36 pins, 462.3 ps), 8 at TT, 17 at FF; ``scan_in[132]`` and ``scan_in[133]`` meet a flop
              with no buffer
clocks        port skew 58.3 ps at SS against 47.1 ps (59 of 583 port registers; 86.9 ps, 315), 52.9 ps at TT, 51.9 ps
              at FF; clock slew 61.9 ps at one flip-flop at TT against 60 ps
============  =========================================================================================================

The shift-mode output hold at the lanes' ``scan_out`` pins is the one large miss left; the flow's functional
constraints leave those outputs untimed, and the routed ECO's second round in shift mode (commit ea6f2f4, after
this run's ECO had started from commit 8b9361f) is what repairs them.

Routed ECO
----------

The routed ECO (``make tracker-eco``, one round with the flow's functional constraints, scripts at commit 8b9361f)
ran on the final report's SPEF at both corners:

- memory clock taps (``macro_clocks_retap.txt``): four of six buffers moved, the SRAMs from -136.1 and -98.9 ps to
  a predicted -78.2 and -72.9 ps, the register files from -48.4 and -44.7 ps to -79.8 and -77.6 ps (predicted with
  the routed delay from the old tap to the pin; estimates on the memories' typical-only views);
- ``Port buffers: 3 inserted`` (``scan_in[132]``, ``scan_in[133]`` and ``scan_mode``);
- threshold swaps: 330 cells to SLVT in the first round for 53 endpoints missing setup at SS (worst -52.4 ps); the
  second round found 6 endpoints at worst -47.9 ps with no cell left to swap on their worst paths (the capture
  formatter's word selection), which need sizing or buffering;
- slew: 2 buffers on 4 nets; hold: ``Found 436 endpoints with hold violations``, ``Inserted 435 hold buffers``;
- ``ECO: 1379 cells beside new cells``, ``ECO: 440 cells added, 3185 nets routed again``.

Its detailed routing of the changed nets took 38 min 44 s to the end of the first pass and left 12,458 violations
(mostly M2 and M3 shorts, spacing and end-of-line), at a peak of 29.0 GB; the second pass was running when this
record was written and stops with it, so T7 has no ECO'd database or GDS. Routing again the nets of every
cell beside a new cell avoids DRT-1231 but makes the router's first pass nearly as long as a full route; with hold
repaired before detailed routing, a routed ECO of a few hundred cells still costs more than an hour at the top.

The detailed router takes up the whole die again for any such ECO: its first pass took 38 min 44 s against 37 min
56 s for the first pass of T7's full route, at the same memory. The ECO then ran again on T7's routed database in
its new form (commit 051482b, ``ECO_REROUTE = 0``): threshold swaps alone, which keep every footprint and wire.

Threshold-swap ECO
------------------

``routed_eco.tcl`` with ``ECO_REROUTE = 0`` on a copy of T7's ``6_1_fill.odb`` and ``6_final.spef`` (both corners),
flow's functional constraints, two threads, about 5 minutes:

============================  ===========================================================================
Step                          Result (the flow's own timing, before and after)
============================  ===========================================================================
setup swaps (``vt_swap.tcl``)  round 1: 54 endpoints miss setup at SS, worst -52.4 ps, 334 cells to SLVT;
                              round 2: 6 endpoints, worst -48.2 ps, no cell left to swap
hold swaps (``vt_hold.tcl``)   round 1: 23 endpoints miss hold, worst -10.2 ps, 23 cells to a slower
                              flavour; round 2: 10 endpoints, worst -7.3 ps, no cell left to swap
worst slack                   setup -52.4 to -48.2 ps; hold -10.2 to -7.3 ps
============================  ===========================================================================

The first version of ``vt_hold.tcl`` read setup slack between swaps, which updated the timer under the hold paths
still being read, and OpenROAD stopped on an assertion in its vertex table; the script now gathers the cells first
and swaps them after. The ASAP7 LEF views of each cell's three flavours differ only in their implant layer names,
so a swap leaves the routed wires and pin shapes as they are; this database was not streamed or checked by
sign-off. The six setup endpoints left are the capture formatter's word selection: ``pick[2]``, a scan flop with a
weak output, drives three levels of placement buffers (fan-outs 26, 20 and 24) ahead of the word multiplexers, and
its capture registers sit behind the dword clock gates, whose clock arrives 93 ps before the launch flop's.
