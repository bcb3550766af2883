Clock balance at the top's tree (trials on run T7's placement)
==============================================================

Two reruns of the top's tree stage on run T7's placed database (``3_place.odb``, with T7's lane views), in a work
folder of their own, each at two threads: the committed flow's tree step of commit c2fa5b4 (the lanes on their own
taps, as ``tracker_t7.rst`` records), and the same step with ``clock_balance.tcl`` of commit 13218d0. Neither was
routed. Arrivals are the latest rising ``core_clk`` arrivals at the flip-flops' clock pins at SS on placement
parasitics with clock wires at M5's resistance, read by a session of their own after the stage.

Why the registers spread
------------------------

The committed tree step left the 15,691 flip-flops between 395.7 and 518.6 ps (mean 453.1 ps), 122.9 ps apart
against the specification's 100 ps, and the port registers up to 65 ps from the mean against sign-off's 47.1 ps.
Grouped by the clock gate each flip-flop sits behind, or by its leaf buffer where there is no gate:

====================================  ==================================================================
Group                                 Arrivals at SS
====================================  ==================================================================
12,343 flip-flops behind 203 gates    within one gate's flip-flops 5.2 ps apart on average (37.1 ps at most);
                                      the gates' outputs at 271.9 to 436.8 ps, their subtrees adding 57.2 to
                                      137.1 ps (about 61 ps with 19 flip-flops, 85 ps with 110)
3,348 free flip-flops, 291 leaves     448.8 to 518.6 ps, mean 470.8 ps
====================================  ==================================================================

The tree builder takes the gates as sinks of the root tree and balances them at their clock pins, without their
subtrees; each gate's subtree and the free flip-flops' tree are balanced on their own. The group means ran from
401.6 ps (the tag match's gates, 19 flip-flops each) to 509.9 ps (the record slots of stream 3). A rerun with
``-balance_levels`` added gave the same mean arrival at the first lane pass (446.8 ps) and was not taken further.

The balance step
----------------

``clock_balance.tcl`` runs in the tree stage's hook ahead of the lanes and memories: each group whose mean lies more
than half a buffer's delay before the target gets BUFx12 buffers ahead of its driver's clock input, the target
being the 90th percentile of the arrivals; the delay a buffer gives is measured after each round. On the same
placement:

::

    Clock balance: 494 groups, 15691 flip-flops, arrivals 391.1 to 508.5 ps at SS, mean 446.8 ps, target 486.8 ps
    Clock balance: round 1, 704 buffers on 423 groups, 23.2 ps a buffer, arrivals 473.9 to 522.4 ps, mean 490.3 ps
    Clock balance: round 2, 2 buffers on 2 groups, 23.3 ps a buffer, arrivals 473.9 to 522.4 ps, mean 490.3 ps

================================  ===============================  ===============================
After the tree stage              Committed step (c2fa5b4)         With the balance (13218d0)
================================  ===============================  ===============================
flip-flop arrivals at SS          395.7 to 518.6 ps, mean 453.1    475.5 to 526.4 ps, mean 497.5
spread                            122.9 ps                         50.9 ps (1st to 99th percentile
                                                                   480.8 to 518.6 ps)
lanes' registers from the mean    -6.7 to +8.0 ps                  -8.2 to +7.1 ps
memory offsets (intent -80 ps,    -59.8, -60.1, -73.4, -72.5,      -71.1, -78.4, -76.4, -92.3,
within 15 ps)                     -95.5, -91.1 ps (three miss)     -77.9, -70.9 ps (none misses)
hold repair                       6,597 endpoints, 7,915 buffers   7,881 endpoints, 9,560 buffers
setup at SS                       -55.7 ps (6 endpoints)           -55.7 ps (7 endpoints)
cells, utilization                65,355, 59.1%                    67,698, 59.4%
================================  ===============================  ===============================

The setup misses at this stage are ``cap_tready`` to the capture output gates' enables, whose clock pins lie a
subtree ahead of their registers, and in the committed step also one tag gate's enable (-1.3 ps). The pick-to-word and slot-entry-to-tag-match paths, which
failed after routing in T7, had 9.1 ps and more of slack with the balance. The memory offsets are estimates on the
memories' typical-only views.

The balance adds 1,645 hold buffers. The scan chains are put in order of falling clock arrival in 8 ps bins after
the tree, so that most hops run from a later to an earlier clock; with the arrivals within 51 ps that order gives
the hops little skew to spare, which is the likely cause. This was not checked hop by hop.

Clock gates to SLVT
-------------------

``gate_vt.tcl`` (commit 13218d0) swaps each clock gate whose enable misses setup at SS to its SLVT flavour ahead of
the tree stage's repair, which may not touch clock gates. Run alone on the balanced database (one session, before
the repair): ``Clock gates: 7 to SLVT for their enables' setup``, worst setup -51.5 ps before and +1.6 ps after.

Global routing of the balanced tree
-----------------------------------

The global-route stage of commit 13218d0 ran on the balanced tree above (without the clock gates' swap, which came
after that tree step), four threads:

- ``repair_design -verbose -slew_margin 20``: ``Found 35 slew violations``, ``Inserted 40 buffers in 30 nets``;
- hold to the 12 ps margin: ``Found 5283 endpoints with hold violations``, ``Inserted 5354 hold buffers`` (worst
  hold -26.2 ps before, +10.5 ps after); the stage's hook took 3,766 s, nearly all of it this repair, against about
  13 minutes for T7's 1,413 buffers at 6 ps;
- setup at SS on global-route parasitics: -43.0 ps (69 endpoints); 73,092 cells, 59.8%.

A session of its own read that database, routed it globally again and took the flip-flops' arrivals on global-route
parasitics: 488.3 to 542.8 ps (mean 512.6 ps), each flip-flop 6.4 to 25.2 ps later than at the tree stage, 2.6 ps
standard deviation, so the balance holds there.

The worst setup path, ``pick[2]`` to ``g_dword[7].value[13]`` (-43.0 ps), is not a skew of the late arrivals: its
launch clock arrives at 515.6 ps and the capture flip-flop's latest arrival is 507.1 ps, but setup takes the
capture clock's early arrival, 441.3 ps with the 5% early derate on cells and wires. The two clock paths part at
the root cell, the free flip-flops' tree on one side and the clock gates' tree on the other, so the common-path
credit is 7.6 ps and the derates cost about 50 ps on every path between the two trees. Less insertion on the parted
branches, or a longer common trunk, is what would shorten that; neither has been tried.

Detailed routing and sign-off have not run on this flow; ``make signoff`` on commit 13218d0 is the first run that
routes it.
