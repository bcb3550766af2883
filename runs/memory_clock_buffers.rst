Memory clock buffers at the memories' pin edges
===============================================

The six memories of the top (four ``fakeram_256x128`` reassembly stores, the credit and sequence
``fakeregfile_64x64``) come off the clock net before the tree is built and go back after it, each on one BUFx12 at
a tap chosen by ``macro_clock_attach.tcl``. The plan puts every memory clock pin 80 ps ahead of the mean arrival at
the top's flip-flops at SS, within 15 ps. In the tree stage of ``make signoff`` on commit 01bd869 the register files
came to -39.8 and -46.8 ps (late), and in the tree stage of the release run on commit 8b61ece to -107.5 and -107.4
ps (early). Both times they hung on the tap that came nearest of those tried, none within the tolerance.

All figures below are at the tree stage on placement parasitics with clock wires at M5's resistance. They rest on
the memories' typical-only views and are estimates.

Why the register files miss
---------------------------

The register files stand beside the tree's root. Within 6 um of their pin edge lie the root cell's output (66 ps),
the builder's first delay buffers (105 to 153 ps), the register tree's root (177 and 210 ps) and
``clknet_leaf_12_clk`` (330 ps). The target was 418 ps, and a buffer there takes about 60 ps, so the taps that fit
(357 to 389 ps) lie 44 to 60 um away. The buffer stood beside the tap's driver and drove the wire to the memory,
which ends in the clock pins' load (25 fF a pin, two pins on a register file, against 1.2 fF at a BUFx12's input).
Through the wire's resistance that load cost about 1 ps a micron at SS. The tap choice takes one delay a buffer,
measured at the last tap tried, plus a weight of 0.5 ps a micron on the distance, so after a far tap the near one
looked right and after the near one a far one did. The release's log on commit 8b61ece, credit store::

    Clock taps: u_state_pipeline.u_credit_state.u_macro attempt 1 on clknet_leaf_21_clk, tap 372.4 ps, 1 buffers, pin 472.4 ps, 55.6 ps from the target
    Clock taps: u_state_pipeline.u_credit_state.u_macro attempt 2 on clknet_leaf_12_clk, tap 329.5 ps, 1 buffers, pin 388.3 ps, -28.5 ps from the target
    Clock taps: u_state_pipeline.u_credit_state.u_macro attempt 3 on delaynet_13_core_clk, tap 357.5 ps, 1 buffers, pin 454.6 ps, 37.8 ps from the target

``clknet_leaf_21_clk`` and ``delaynet_13_core_clk`` lie about 45 um from the pin edge and took 100 and 97 ps to
the pin, ``clknet_leaf_12_clk`` 6 um away took 59 ps. The fourth attempt would have repeated a tap, so the search
stopped and kept ``clknet_leaf_12_clk``, 28 ps early. The same wire has further costs. Its delay does not shrink at
FF as the tree's cells do (the SRAM of stream 0, 144 um from its tap, was 68 ps early at SS and 12 ps late at FF),
and its slew at that SRAM's pin was 309 ps at SS.

The change
----------

Each memory's buffer now stands just outside the memory's pin edge, and the tap's own net carries the wire to the
buffer's input. At 45 um that wire adds about 10 ps instead of about 40, and the buffer drives the pins over a few
microns. Since a far tap now costs little delay, the weight on the distance goes from 0.5 to 0.2 ps a micron. The
lanes' chains are as before, with their first buffer beside the tap. The number of buffers is unchanged: one a
memory, six in all. Chains as the lanes have (a buffer every 80 um) would split the loaded wire too, but at one or
two extra buffers a memory.

Trial on the release's tree stage
---------------------------------

Sessions of their own (``make -C $FLOW_HOME ... run`` with the tracker's ``config.mk``, two threads) loaded a copy
of the release's ``4_cts.odb`` and ``4_cts.sdc`` (commit 8b61ece) with both corners, measured it as built, took the
six memory buffers off, hung the memories again and measured once more. The first session hung them with the
release's own script, which gave the release's taps with pin arrivals within 1.3 ps of its log, so the sessions
match the stage. It then hung them again with the buffer at the pin edge and the weight still at 0.5. The second
session hung them with the change as committed. The new buffers were then legalized with ``detailed_placement``. No
timing repair ran after either hang.

Offsets from the mean flip-flop arrival (498.0 ps at SS and 292.2 ps at FF as built, 498.6 and 292.6 ps with the
change), second session:

============  =====================================  =====================================
Memory        As built (tap; SS, FF; slew at SS)     Changed, legalized (tap; SS, FF)
============  =====================================  =====================================
SRAM 0        leaf_11; -68.4, +12.1 ps; 309 ps       leaf_5; -70.0, -25.3 ps
SRAM 1        3_2_0_clk_regs; -87.6, -46.6; 56       delaynet_16; -72.9, -43.0
SRAM 2        leaf_27; -69.5, -38.3; 37              leaf_27; -71.8, -41.0
SRAM 3        leaf_29; -91.1, -33.6; 117             delaynet_5; -73.7, -34.8
credit        leaf_12; -108.1, -63.1; 54             3_6_0_clk_regs; -67.0, -38.5
sequence      leaf_12; -108.0, -63.0; 55             delaynet_30; -74.0, -46.3
============  =====================================  =====================================

Every memory is within 15 ps of the intent at SS, the credit store farthest (13.0 ps). The SRAMs' clock pins now
have 28 to 30 ps of slew at SS, the register files' 50 to 51 ps (two pins on one buffer).

========================  =========  ===================  ===================
Worst slack               As built   Changed, weight 0.2  Weight 0.5
========================  =========  ===================  ===================
setup at SS               -37.8 ps   -37.8 ps             -51.5 ps
hold at SS                +7.1 ps    +7.1 ps              +3.2 ps
setup at FF               +118.3 ps  +126.9 ps            +118.3 ps
hold at FF                +1.2 ps    -3.9 ps              -8.8 ps
========================  =========  ===================  ===================

The last two columns are after legalizing. With the change the worst setup path is the one as built
(``g_stream[0].u_front.u_extractor.cursor[4]`` to ``g_stream[0].u_front.u_queue.g_slot[2].value[1]``). Before
legalizing, its hold misses at FF were SRAM 1's write data (``wd_in[118]``, -3.7 ps), whose clock now comes 15 ps
later, and scan hops (-3.4 ps). We take the scan hops to be the wires added to the taps' nets moving their clocks by
a few ps, which was not checked path by path. In the flow the attach step runs ahead of the tree stage's repair,
which works to a 6 ps hold margin. A third session ran the committed script itself on the same copy, with the same
taps and offsets as the second, then ``repair_timing -hold -hold_margin 0`` and ``detailed_placement``: ``Found 48
endpoints with hold violations``, ``Inserted 48 hold buffers``, hold at FF 0.0 ps and setup at SS still -37.8 ps.
The repair to the flow's 6 ps margin was not run. With the weight at 0.5 the offsets were -66.8, -94.8, -71.9,
-66.3, -72.1 and -71.4 ps, SRAM 1 at the edge of the tolerance on a tap 25 um away.

The search still takes one delay a buffer for every tap, and a far tap's wire adds up to 30 ps (the SRAM of stream 0
took 92 ps from a tap 130 um away, against 45 to 60 ps from near taps). So the attempts still swing between near and
far taps, and which tap is kept depends on the order tried.

Not checked: the tree stage's whole repair on the changed hang, the routed offsets (T5 and T7 moved by up to 50 ps from
the tree stage's estimate, mostly in the loaded wire that the change shortens), and the routed ECO's retap
(``macro_clock_retap.tcl``, used only with ``ECO_REROUTE = 1``), whose search radius now counts from the buffer at
the memory.
