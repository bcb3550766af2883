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
