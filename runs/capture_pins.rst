Capture handshake pins beside the centre group (trial T11)
==========================================================

``cap_tready`` selects the load of all 256 capture data registers at the north edge (the register slice in
``capture_formatter.sv``). The pin order along the north edge had put the capture pins in list order, data bits
from the west end, then ``cap_tkeep``, ``cap_tlast``, ``cap_tvalid`` and ``cap_tready`` at the east end
(x = 446.3 um on the 451 um die). The placer gathered the data registers between x = 143 and 276 um, near the
accumulator that feeds them, so ``cap_tready`` crossed 170 to 300 um of the die before its fan-out tree. It was the
worst setup path of the top's placement.

The interface fixes the capture port to the north edge and its budgets (470 ps input and output delay), not the
order of its pins. ``flow/scripts/tracker_pins.tcl`` now puts ``cap_tlast`` and ``cap_tvalid`` at the west side of
the centre group and ``cap_tready`` at its east side, with the low data and keep bits running west from there and
the high ones east.

Placement, at SS with ideal clocks
----------------------------------

=====================  =====================================  =====================================
                       Release run T10 (pins in list order)    Trial T11 (handshake at the centre)
=====================  =====================================  =====================================
worst setup            -66.1 ps, ``cap_tready`` to             -54.1 ps, configuration response
                       ``cap_tdata[193]``                      register (also -56.2 ps in T10)
endpoints below zero   270                                     13
total negative slack   -10,843.2 ps                            -263.0 ps
worst ``cap_tready``   -66.1 ps                                +6.2 ps
cells                  54,828                                  54,948
utilization            58.0%                                   58.0%
=====================  =====================================  =====================================

T10 is the top's placement of ``make signoff`` on commit 5562556 (``runs/release.rst``) at twelve threads. T11 is
the same tree with the pin change, from the top's synthesis on, with T10's lane views, at four threads beside T10's
tree stage; thread counts change the placer's result a little, so the two differ in more than the pins. Each
report lists the worst endpoints only: in T10 they are ``cap_tready`` paths but one, the configuration response
register at -56.2 ps, so other groups below zero in T10 are not compared here. In T11 the configuration response
register (-54.1 ps, a read-back multiplexer of eight levels behind a request register) is the worst path, then
stream 0's extractor (-3.6 ps); both are left to the tree stage's repair.

Tree stage, at SS and FF on placement parasitics
------------------------------------------------

T11 went on through the tree stage (``make tracker-cts LANE_VIEWS_TARGET= NUM_CORES=4``, 2,870 s beside T10's
global route). T10's column is the tree stage of the release run on commit 5562556, which gave the same figures as
trial T9 (``runs/release.rst``).

=============================  ==============================  ==============================
After the tree stage           T10 (release, 5562556)          T11 (capture pins at centre)
=============================  ==============================  ==============================
setup at SS                    -23.9 ps, 166 endpoints         +0.1 ps, none below zero
hold at FF                     -2.2 ps, 1 endpoint             clean
hold at SS                     clean                           clean
hold buffers                   10,089                          9,489 (7,253 of them ahead of an SI pin)
cells                          68,687                          68,188
utilization                    59.5%                           59.4%
SLVT share                     7.7%                            7.4%
memory offsets at SS           -69.5 to -75.1 ps               -64.7 to -84.1 ps
lanes' core_clk registers      -9.1 to +6.0 ps from the mean   -8.4 to +14.8 ps from the mean
lanes' scan_clk registers      -5.0 to +11.2 ps                -6.9 to +10.6 ps
=============================  ==============================  ==============================

T11's worst setup paths are now spread over ``cap_tready`` (+0.1 ps), stream 0's front-end queue from its
extractor (+0.1 ps), the extractors' start registers from the mode bit (+2.9 ps), a reassembly clock gate's enable
from the capture pick (+5.4 ps) and the configuration response register (+6.3 ps). The credit store's clock pin came
to -64.7 ps, 15.3 ps from the -80 ps intent against a 15 ps tolerance: a miss by 0.3 ps, from the tap search
(``runs/memory_clock_buffers.rst``). The memory offsets rest on the memories' typical-only views and are estimates.

Global route, at SS and FF on global-route parasitics
-----------------------------------------------------

T11 went on through global routing (``make tracker-grt``, 4,717 s at four threads beside T10's detailed route).

=============================  ==============================  ==============================
After global routing           T10 (release, 5562556)          T11 (capture pins at centre)
=============================  ==============================  ==============================
setup at SS                    -89.9 ps, 198 endpoints         -83.3 ps, 262 endpoints
total negative slack           -2,959.7 ps                     -3,468.0 ps
hold at SS and FF              clean                           clean
hold buffers                   15,145 (9,434 ahead of SI)      15,076 (9,028 ahead of SI)
cells                          73,763                          73,785
utilization                    59.8%                           59.8%
overflow                       none (16.5% of the tracks)      none (16.7%)
=============================  ==============================  ==============================

The gain of the tree stage does not hold at global routing. T11's worst paths are other groups: the tag match's 48
clock gates' enables from ``_88872_`` (-83.3 ps, 5 levels, the gates' clock pins a subtree ahead of their
registers), a flip-flop whose name synthesis lost; from its next state (an XNOR toggle under reset) and its fan-out
into the request multiplexer we take it to be the configuration request buffer's read pointer, stream 0's fragment
slot gates from stream 3's reassembly decision (-30.2 ps), then ``cap_tready`` (-27.9 ps). In T10 neither the tag
match gates nor ``cap_tready`` is among the 60 worst endpoints, and its worst are the arbiter (-89.9 ps), stream 1's
extractor (-59.6 ps) and stream 0's reassembly entry data (-39.7 ps). The two runs differ in thread count and so
in placement, and each group's slack moves by tens of picoseconds between them: one pair of runs cannot rank the
pin change at this stage. It stays in the flow for what it did at placement and at the tree stage, where the same
path was the worst of both T10 and T9.

The read pointer of the two-entry request buffer in ``config_regs.sv`` selects every field of the request being
served, about 60 bits, and the tag match's gate enables, the response register and the state slot all decode those
fields in the execute cycle. It was -54 to -56 ps at placement in both runs. A register of the request loaded in
the decode cycle, as the decode flags already are, would take the pointer and its multiplexer off the execute
cycle's paths, but not off the tag read: the tag match registers its read data from the index in the decode cycle,
so the gate enables would need a write index of their own. Neither is made yet.

Setup repair after global routing (experiment on T11)
-----------------------------------------------------

The top's global-route stage repairs slew and hold only, since in run T4 the flow's repairs after global routing
did not converge. One session on a copy of T11's global-route database, in the flow's environment at two threads,
ran what the stage would run with a setup step added and wrote nothing back: the stage's layer adjustments, pin
access and ``global_route`` again (58 s), global-route parasitics, then ``global_route -start_incremental``,
``repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp``, ``detailed_placement`` and ``global_route
-end_incremental``.

==================================  ==============  ==============
On global-route parasitics          before          after
==================================  ==============  ==============
setup at SS                         -89.6 ps        +0.4 ps
total negative slack                -4,006.0 ps     0.0 ps
worst hold (``report_worst_slack``)  -10.7 ps        -10.7 ps
design area                         59,188 um2      59,190 um2
==================================  ==============  ==============

The repair took 69 s and the incremental route 10 s more: 285 endpoints below zero, 91 cells resized (16 up in
drive, 75 threshold swaps), 23 buffers inserted, 2 removed, 3 pin swaps. The stage's own report had read -83.3 ps
and hold clean per corner; the -89.6 ps and -10.7 ps here come from the new global route and from
``report_worst_slack -min`` over both corners with the flow's constraints, and the two readings were not
reconciled. The step now follows the hold repair in ``post_global_route.tcl`` when ``GRT_SETUP_REPAIR`` is 1 (the
top's configuration). No stage run has used it yet, and its effect after detailed routing is not known.
