Run T12: the top with the capture pins moved, the arbiter change and the fixes from T10's sign-off
===================================================================================================

T12 is the top built from commit d9bc4b3 on run L6's lane views, which were copied in from T10's build folder,
since the lane's inputs had not changed (``make tracker-eco LANE_VIEWS_TARGET= NUM_CORES=12``). It carries every
change since T10 that no routed run had used:

- the capture handshake pins beside the north centre group (d98860c);
- the arbiter's round robin on requests without the state-clear enable (b0fd9dd);
- one setup repair after the hold repair at global route (bd96f87);
- from T10's sign-off misses (d9bc4b3): a 320 ps transition limit for every pin of the design, so that the lanes'
  inputs are repaired; clock wires over 40 um split by buffers ahead of the clock balance; a 40 ps hold
  requirement beyond the ``core_clk`` reference on the lanes' ``lane_rclk`` scan outputs; and a repair of the
  ``scan_mode`` net after global placement.

Stages
------

========================  ==========  ==================================================================
Stage                     Time        Result
========================  ==========  ==================================================================
synthesis                 75 s
floorplan                 45 s
global placement          383 s       the hook's repair: 11 buffers in 18 nets, none on ``scan_mode``
placement (resize, DP)    491 s       setup -69.2 ps (16 endpoints, all from the configuration
                                      request buffer's read pointer ``_88892_``)
clock tree                1,852 s     clock wire split: 153 buffers in 94 nets; setup met; 10,990 hold
                                      buffers; hold -66.5 ps at FF at 77 endpoints (the lanes' scan
                                      outputs, the new 40 ps requirement), -22.3 ps at SS
global route              3,259 s     4,971 hold buffers, then the setup repair: -34.5 ps (49
                                      endpoints) to +1.1 ps; setup and hold met at SS and FF
detailed route            4,418 s     0 violations, 30.6 GB peak
final report, routed ECO  1,500 s     setup met, hold +0.6 ps, no threshold swap needed; GDS written
========================  ==========  ==================================================================

The top took 12,018 s from synthesis to GDS, against T10's 14,517 s. The clock tree stage's repair could not meet
the 40 ps requirement on the lanes' scan outputs (it stopped at -66.5 ps with the paths' setup slack above 2 ns, a
limit we did not find), but the hold repair at global route met it.

Results
-------

==============================  ========================================  =====================================
Figure                          T12                                       T10
==============================  ========================================  =====================================
sign-off slack, func setup      passes at SS, TT and FF                   -27.6 ps at SS (90 endpoints)
sign-off, shift output hold     passes                                    -12.4 ps at FF (48 ``scan_out`` pins)
sign-off, hold                  -0.4 ps at FF in func (1), -5.1 ps in     -3.8 ps at FF (7 in func, 9 in shift)
                                shift (3), ``scan_in[124]`` into an SI
sign-off, cell slew             6 pins at SS, worst 906.2 ps              5 pins at SS, worst 724.1 ps
flat func setup / hold at FF    +2.0 ps / -8.0 ps (9)                     -31.9 ps (135) / -4.2 ps (11)
flat shift hold at SS / FF      -2.1 ps (1) / -6.7 ps (86)                +4.4 ps / -5.6 ps (36)
``core_clk`` flat, SS           insertion 595.8 ps, skew 97.5 ps          528.0 ps, 79.8 ps
memory clock offsets            7 of 8 within 15 ps of -80 ps             4 of 8
flat timing's targets           25 of 26 pass                             22 of 26
hold buffers                    15,961, 9.76% of cell area (under 10%)    15,145, 9.36%
SLVT share                      6.58%                                     7.42%
utilization                     59.97%                                    59.83%
scan shift                      136 of 136 chains                         136 of 136
floorplan, four-state check     pass                                      pass
==============================  ========================================  =====================================

The flat figures come from ``scripts/flat_timing.sh`` on T12's and L6's routed netlists and SPEF; the memory
offsets rest on the memories' typical-only views and are estimates. The one offset that misses is stream 3's SRAM
(-104.4 ps at SS). The sign-off figures come from T12's whole sign-off runs (below).

Sign-off
--------

``signoff run signoff/tracker.toml -j 12 --record`` ran on T12's build with the tree of commit 4f082c8 (the
bench's scan roots case included) and the lock compared, in ``build/signoff/release/tracker`` beside a copy of
L6's lane run, in 31 minutes:

==============  ===========================================================================================
Verdict         SIGNOFF FAIL, 25 passed; failed levels; open slack, clocks, electrical
Levels          ``lane: build/signoff/release/lane/report.json says PASS, but changed since:
                rtl/tracker/path_arbiter.sv``. The lane's run reads the whole RTL and the top bench, both
                changed since L6, so the lane needs a run of its own on this tree
Slack           setup passes everywhere (+2.0 ps at SS in func); hold -0.4 ps at FF in func (1 endpoint)
                and -5.1 ps in shift (3), ``scan_in[124]`` to ``g_stream[2].u_front.u_extractor.current[3]``
Clocks          clock slew passes; port skew 48.0 ps at SS against 47.1 ps on ``core_clk`` (2 of 581 port
                registers, ``u_capture.skid_data[124]`` 48 ps ahead of the mean)
Electrical      slew at 6 pins at SS on the ``scan_mode`` net and the root multiplexer (906.2 ps), 3 at TT and
                3 at FF
Record          16 figures written to ``runs/signoff.csv`` (setup +2.0 ps, hold -5.1 ps, power 105.19 mW with
                the lanes)
==============  ===========================================================================================

drc, lvs, rtl, equiv, gatesim, ir, routing, crossings, mutants and coverage pass.

The lane's sign-off then ran on the same tree and the same lane build (``signoff run signoff/lane.toml -j 8``, 15
minutes): SIGNOFF PASS, 27 passed, with the lock compared and its 18 recorded figures within bounds. The top's
whole run followed, without ``--record``, beside it (24 minutes at 14 jobs, ``build/signoff/release/tracker2``):

==============  ===========================================================================================
Verdict         SIGNOFF OPEN, 27 passed; open slack, clocks, electrical
Levels, record  pass: the lane's run on this tree says PASS, and the 18 figures lie within 2% of the record
Open            the same slack, clocks and electrical items as the first run, each under its row of
                ``signoff/pending``
==============  ===========================================================================================

Setup is met everywhere for the first time at the top. The capture pins took ``cap_tready`` off the critical
list (its worst path now +4.7 ps in the flow's report), and the setup repair at global route took the last 49
endpoints, most of them the configuration request pointer's fan-out, to +1.1 ps. Detailed routing moved no
endpoint below zero.

What did not work
-----------------

The ``scan_mode`` net is still unbuffered: the repair after global placement, which lifted the net's constant in
the session that had just inserted the port buffers, passed the net over, and the slew at the root clock
multiplexer grew from 724 ps to 906 ps at SS. On T12's placed database read afresh, the same steps put 3 buffers
on the net and took the lanes' pins from 1.30 ns to 134 ps, so commit 74aa5d4 lifts the constant in a hook ahead
of placement's own repair. No run has used it yet.

The hold misses at FF sit at the top's scan inputs (``scan_in[124]`` into stream 2's extractor register in
sign-off, ``scan_in[69]`` and ``scan_in[21]`` into the lanes' FIFO registers in flat timing), where the flow's
reference register is not sign-off's. Hold buffers stand at 9.76%, close to their 10% bound, so a larger hold
margin at global route is not free.
