========================================
Integrating the Hartberg-TRK tracker
========================================

The tracker is one hardened ASAP7 block of 451.980 x 218.970 um. Eight lane partitions stand in a row along its
south edge, each under its own PHY pins. The band above them holds the four reassembly SRAMs, the two state
register files, the top's logic and a keep-out for the chip's process monitor. The chip sees the block through
pins on all four edges, two supply nets on M9 straps under its bumps, and three kinds of clock (``core_clk``,
``scan_clk`` and a recovered clock for each lane).

The layout described here is the one whose views ``make handoff`` last wrote and ``make handoff-check`` read
back: run T23, the top of commit 0454e00 with the routed ECO's setting of commit cd050ce, on the lane of run L11,
both within one ``make signoff`` (``runs/tracker_t23.rst``). T23 is not signed off: both levels give SIGNOFF PASS
and the offset report passes, and the project's flat timing misses one target, ``core_clk``'s skew with OCV
(*Sign-off and what it leaves out*, below). Every figure names the run it comes from, and figures that rest on the
memories' typical-only views are marked as estimates.

Outline and layers
==================

==========================  ========================================================================  =====
Item                        Value                                                                     Run
==========================  ========================================================================  =====
Die                         451.980 x 218.970 um (98,970 um2), origin at the lower left corner        T23
Core                        0.540 um inside the die on every side                                     T23
Lane row                    eight lanes of 45.198 x 113.130 um, all R0, y from 5.400 to 118.530 um,   T23
                            lane 0 at x = 10.032 um and lane 7 at 396.720 um, 10.044 um channels
                            between them and at both ends
Band                        y from 118.530 um to the north edge, SRAMs from y = 126.624 to 210.624    T23
                            um
Process monitor keep-out    x 179.832 to 199.832 um, y 158.750 to 178.750 um                          T23
==========================  ========================================================================  =====

The block uses every metal layer of the kit from M1 to M9. Only the kit's Pad layer above M9 is left to the chip,
which reaches the block's supply through V9 onto the M9 straps. No chip wire may cross the block on M1 to M9.
The lengths below were summed over the routed wires of T23's final database (``scripts/integration_figures.py``,
within ``make signoff``).

=====  ==========  ==================================  ==============================================
Layer  Direction   Signals (T23, mm of wire)           Supply
=====  ==========  ==================================  ==============================================
M1     vertical    cell pins only                      rails
M2     horizontal  147.2                               rails
M3     vertical    244.7                               short pieces only (about 45 um2 a net)
M4     horizontal  207.8, the east and west pins       the memories' own supply pins, met from M5
M5     vertical    87.2, the north and south pins      straps, 5.4 um pitch (1.08 um over the
                                                       register files)
M6     horizontal  118.8                               straps, 5.4 um pitch, the lanes' supply pins
M7     vertical    2.0                                 straps, 10.8 um pitch, meeting the lanes' M6
M8     horizontal  none                                mesh, 1.6 um straps, 5.556 um pitch per net
M9     vertical    none                                mesh as M8, the block's supply pins
=====  ==========  ==================================  ==============================================

Signal routing runs from M2 to M7 (807.7 mm in all on 72,470 nets, T23). Of it, 70.3 mm are clock nets, which the
global router lays from M4 up and which reach the cells' pins on M2 and M3: 15.7 mm on M2, 22.1 on M3, 19.1 on M4,
10.4 on M5, 2.7 on M6 and 0.3 on M7. Inside each lane the
lane's own routing stops at M6 (L11), so the top's wires cross the lanes on M7 only.

Pins
====

Every signal pin is a 0.024 x 0.192 um rectangle on the die edge, on M5 along the north and south edges and on M4
along the east and west edges, centred on a routing track. The block has 1,374 signal pins. Positions are the
pin centres in T23's final database.

=====  =====  ====================  ==============================================================================
Edge   Layer  Stretch (um)          Ports, west to east or south to north
=====  =====  ====================  ==============================================================================
North  M5     x 5.676 to 200.316    ``cap_tdata[127:0]``, ``cap_tkeep[15:0]`` (from x = 177.516), ``cap_tlast``
                                    (198.972), ``cap_tvalid`` (200.316)
North  M5     x 201.276 to 250.716  ``scan_in[135:96]`` (201.276 to 224.508), ``scan_clk`` (225.084),
                                    ``scan_mode`` (225.708), ``core_clk`` (226.284), ``scan_en`` (226.860),
                                    ``scan_out[135:96]`` (227.484 to 250.716)
North  M5     x 251.676 to 446.316  ``cap_tready`` (251.676), ``cap_tkeep[31:16]`` (253.020 to 273.276),
                                    ``cap_tdata[255:128]`` (274.620 to 446.316)
East   M4     y 123.900 to 213.612  ``trig_data[127:0]`` (to 212.220), ``trig_valid`` (212.940), ``trig_ready``
                                    (213.612)
West   M4     y 123.852 to 213.612  ``core_rst_n`` (123.852), ``cfg_req_data[63:0]`` (124.572 to 167.388),
                                    ``cfg_req_valid`` (168.060), ``cfg_req_ready`` (168.732),
                                    ``cfg_rsp_data[63:0]`` (169.452 to 212.268), ``cfg_rsp_valid`` (212.940),
                                    ``cfg_rsp_ready`` (213.612)
South  M5     x 11.244 to 440.700   each lane's PHY, clock, reset and scan pins, under that lane (below)
=====  =====  ====================  ==============================================================================

Each lane's 92 south pins run, from west to east, ``scan_in[12k]`` to ``scan_in[12k+11]``, ``phy_data_k[0]`` to
``phy_data_k[32]``, ``lane_rclk_k``, ``lane_rst_n_k``, ``phy_data_k[33]`` to ``phy_data_k[65]`` and
``scan_out[12k]`` to ``scan_out[12k+11]``, each straight under the lane pin it feeds.

====  ==================  ==================  =============  ==============  ==================
Lane  ``scan_in`` (um)    ``phy_data`` (um)   ``lane_rclk``  ``lane_rst_n``  ``scan_out`` (um)
====  ==================  ==================  =============  ==============  ==================
0     11.244 to 16.428    16.908 to 48.348    32.412         32.844          48.828 to 54.012
1     66.492 to 71.676    72.156 to 103.596   87.660         88.092          104.076 to 109.260
2     121.740 to 126.924  127.404 to 158.844  142.908        143.340         159.324 to 164.508
3     176.988 to 182.172  182.652 to 214.092  198.156        198.588         214.572 to 219.756
4     232.236 to 237.420  237.900 to 269.340  253.404        253.836         269.820 to 275.004
5     287.484 to 292.668  293.148 to 324.588  308.652        309.084         325.068 to 330.252
6     342.732 to 347.916  348.396 to 379.836  363.900        364.332         380.316 to 385.500
7     397.932 to 403.116  403.596 to 435.036  419.100        419.532         435.516 to 440.700
====  ==================  ==================  =============  ==============  ==================

The lanes do not repeat on an exact pitch, because the floorplan moved each lane by a few nanometres onto the
routing tracks (55.248 um from lane 0 to lane 1 and 55.200 um from lane 5 to lane 6 in T23).

Supply
======

The block has two supply nets, ``VDD`` and ``VSS``, and its supply pins are the M9 straps of the mesh. Each net
has straps of 1.6 um every 5.556 um (50/9 um), the two nets alternating 2.778 um apart, over the core's whole
height (y from 0.531 to 218.439 um). T23 has 80 ``VDD`` straps from x = 8.334 to 447.258 um and 81 ``VSS`` straps
from x = 5.556 to 450.036 um. The M8 straps below run east to west on the same pitch.

The mesh was laid out for the bumps that the specification assumes, 50 um apart on each rail (*Hartberg-TRK
tracker specification*, *Pins and power*). Because 25 um is nine half pitches of the mesh, every bump position
sits on a crossing of its own net's M8 and M9 straps.

====  =====================================================  =====
Net   Bump positions (um)                                    Count
====  =====================================================  =====
VDD   x = 25, 75, ... 425 and y = 25, 75, 125, 175           36
VSS   x = 50, 100, ... 450 and y = 50, 100, 150, 200         36
====  =====================================================  =====

The static drop is held to 3% of the supply from the bumps to any cell, split as 1% inside a lane (fed over the
lane's M6 pins) and 2% in the top (fed at the 36 points of each net above, ``signoff/tracker_power.toml``, which
``scripts/bump_sources.tcl`` writes). Whatever drop the chip has ahead of the bumps is outside that 3%, so the
chip must place a bump of the right net at each of these points, or the top's drop must be analysed again for its
own bump map.

========================================  ====================================================  ======
Figure                                    Value                                                 Run
========================================  ====================================================  ======
Static drop in a lane                     0.224%, the worse net (3.88 mW a lane)                L11
Static drop in the top                    1.64% of the supply (estimate)                        T23
Power of the block, lanes included        109.6 mW at TT on the workload run (estimate)         T23
========================================  ====================================================  ======

The figures are sign-off's drop and power checks. The top's drop and power count the memories' stated power on
top of their own (5 mW for each SRAM and 2 mW for each register file), so both are estimates.

Process monitor keep-out
========================

The keep-out is a 20 x 20 um square at x 179.832 to 199.832 um and y 158.750 to 178.750 um (centre at 42% of the
die width and half the band's height), above lane 3 and just west of the register files. A 3 um halo around it
(x 176.832 to 202.832 um, y 155.750 to 181.750 um) is a placement blockage, and the rows stop at the halo, so no
cell, tap, end cap or rail stands in it. M1 to M4 are blocked over the keep-out itself, and the chip's monitor
can use them.

In T23 as routed, no cell of the block stands in the keep-out and nothing of the block lies on M1 to M4 inside it.
Above it the block has signal wires on M5 (89 nets, 1.67 mm inside the keep-out) and M6 (64 nets, 1.08 mm), and supply straps of each net on M5 to M9 (three on M5, three on M6, two on M7, four on M8 and four on M9). The
monitor's own supply is for the chip to bring in. The block offers no pin for it.

Note that the flow's final report stage deletes routing obstructions before it writes the DEF. T23's final
database keeps the four M1 to M4 obstructions, but its final DEF has only the placement blockage, so a chip flow
that reads the DEF must put the M1 to M4 blockage back over the keep-out.

Clocks
======

===============  ================  ======================  =====================  ====================  ================
Clock            Port              Frequency               Source                 Root                  Insertion, SS /
                                                                                                        FF (ps)
===============  ================  ======================  =====================  ====================  ================
``core_clk``     north, x 226.284  1.0625 GHz (941.18 ps)  the chip's core clock  the top's clock       546.6 / 331.2
                                                                                  multiplexer
``lane_rclk_k``  south, under      303.03 MHz (151.5 MHz   PHY lane *k*'s         lane *k*'s clock      268.1 to 268.6 /
                 lane *k*          in Gen 2x2 mode)        recovered clock        multiplexer           148.2 to 148.6
``scan_clk``     north, x 225.084  100 MHz, shift only     the tester             the clock             692.9 / 402.1
                                                                                  multiplexers of both
                                                                                  levels
===============  ================  ======================  =====================  ====================  ================

Insertion is the latest arrival at any flip-flop of either level from the clock's edge at the port, with the 5%
late derate, from flat timing of T23 on L11's lane (``scripts/flat_timing.sh`` on both routed netlists and their
SPEF, within ``make signoff``). ``scan_mode`` at 1 switches every root from its functional clock to ``scan_clk``.
Skew is judged as its target is: at SS with OCV (the constraints' 5% derates early and late) and common-path
pessimism removed, over pairs of flip-flops; the late-only spread is given beside it.

===============  ===============================  =====================  ==================  =================
Clock            Sinks                            Skew with OCV, SS /    Late-only spread,   Target at SS (ps)
                                                  FF (ps)                SS / FF (ps)
===============  ===============================  =====================  ==================  =================
``core_clk``     32,184 flip-flops, both levels   102.8 / 72.4           46.5 / 41.6         insertion 600,
                                                                                             skew 100
``lane_rclk_k``  2,014 flip-flops of lane *k*     51.9 / 29.4 to 29.5    25.5 / 16.1         insertion 350,
                                                                                             skew 80
``scan_clk``     48,296 flip-flops, both levels   181.2 / 109.6          106.0 / 68.3        none
===============  ===============================  =====================  ==================  =================

All figures are T23's flat timing on L11's lane. ``core_clk`` meets its insertion target and misses its skew
target at SS: 102.8 ps against 100 ps, between lane 3's latest flip-flop and the earliest of the top's, those of
the tag match's ``g_tag[42]`` (``signoff/pending``).

Skew schedule
-------------

``core_clk`` is not balanced to one arrival. The memory clock pins are scheduled 80 ps ahead of the mean arrival
at the top's flip-flops, each on a buffer of its own. Each lane's ``core_clk`` pin is hung where the clock reaches
it at that mean less the lane's own insertion (221.3 ps at SS in L11's slow view), so that the lane's registers
come at the mean. The state pipeline's write-data registers may be scheduled up to 60 ps late, which T23 does not
use: their intent is 0. The offsets below are from the mean late arrival at the top's own flip-flops (520.2 ps
at SS and 306.1 ps at FF in T23's flat timing). The memory offsets are estimates. ``runs/offsets.rst`` gives
every pin, the 61 write-data registers among them.

===========================================  ======  ==============  ==============  ==============================
Clock pins                                   Intent  SS (ps)         FF (ps)         Run
===========================================  ======  ==============  ==============  ==============================
``clk`` of the SRAMs of streams 0 to 3       -80 ps  -81.4, -81.2,   -47.5, -48.9,   T23, flat timing (estimate)
                                                     -83.3, -79.4    -47.4, -46.6
``rclk`` / ``wclk``, credit register file    -80 ps  -75.6 / -76.5   -47.7 / -48.6   T23, flat timing (estimate)
``rclk`` / ``wclk``, sequence register file  -80 ps  -76.0 / -76.9   -44.2 / -45.0   T23, flat timing (estimate)
state pipeline write-data registers (61)     0       -2.9 to +9.0    -2.0 to +11.3   T23, flat timing
lanes' registers, by lane mean               0       +3.0 to +13.8   -5.7 to +14.3   T23 on L11's lane, flat timing
===========================================  ======  ==============  ==============  ==============================

Each memory pin and each write-data register is to come within 15 ps of its intent at SS, and in T23 all 69 do
(the memory pins as estimates). The routed ECO trims them by threshold swaps on their own clock buffers
(``flow/scripts/macro_clock_vt.tcl`` and ``register_clock_vt.tcl``), and brings the lanes' ``core_clk`` pins
within a few picoseconds of their own mean the same way (``lane_clock_vt.tcl``). The offsets shrink at FF while
the memories' input hold stays 50 ps, so hold at the memory inputs is judged at FF on its own. Flat timing of T23
at FF has no hold miss in ``func`` (worst +4.4 ps), the memory inputs among its endpoints (an estimate, like the
offsets).

The chip's tree at ``core_clk``
-------------------------------

The port budgets of ``cap_``, ``trig_`` and ``cfg_`` count from the mean ``core_clk`` arrival at the tracker's
registers, not from the port (*Port budgets*, below). That reference comes 486.6 ps after the clock edge at the
``core_clk`` port at SS and 287.2 ps after it at FF in T23. So the chip's tree must reach the tracker's
``core_clk`` port that much earlier than the chip's own registers at the other ends of those ports. Any lead or
lag of a chip register's clock against the reference comes out of the chip's share of that port's budget, the
lead out of setup and the lag out of hold. The two corners differ by 199.4 ps, so the chip's branch to those
registers has to follow the block's insertion from SS to FF, which is easiest when the chip times the block flat.

These are the mean arrivals that the clocks check of T23's sign-off reads at the top's own flip-flops, with its
own extraction and ``constraints/tracker_func.sdc`` (359.3 ps at TT). Flat timing (``scripts/flat_timing.sh``, with
the 5% late derate and the flow's extraction) reads the mean late arrival at the same flip-flops at 520.2 ps at SS,
and the offsets above count from that figure.

The constraints also bound the clock itself. The port is taken as driven by ``BUFx8_ASAP7_75t_R``, and the chip's
clock must reach the pin with a slew no worse than that. Jitter and any other clock error must fit within the
uncertainty held back on ``core_clk``, 30 ps for setup and 8 ps for hold. The same driver is assumed on
``lane_rclk_k`` and ``scan_clk``, with 100 ps and 8 ps of uncertainty.

``lane_rclk_k`` and ``phy_data_k`` are timed against each other at the pins, so the lane clock has no budget
against ``core_clk``. The PHY's word must change 150 to 1,500 ps after ``lane_rclk_k`` rises at the tracker's pin,
and the chip must route each lane's clock and data so that this holds at the pins, whatever their delay from the
PHY.

Port budgets
============

A budget of *N* ps on an input means that the chip's launching register and wire bring the signal to the pin no
later than *N* ps after the reference edge. On an output it means that the tracker leaves *N* ps of the period to
the chip. The minimum of 0 holds each input steady until the reference edge and lets no output change before it.
Every input is taken as driven by ``BUFx4_ASAP7_75t_R``, every output as loaded with 4 fF.

=====================================  ====  =====  ===============  ========  ========  ============================
Ports                                  Dir   Mode   Clock            Max (ps)  Min (ps)  Counted from
=====================================  ====  =====  ===============  ========  ========  ============================
``cap_tready``                         in    func   ``core_clk``     470       0         mean ``core_clk`` arrival
``cap_tdata``, ``cap_tkeep``           out   func   ``core_clk``     470       0         mean ``core_clk`` arrival
``cap_tlast``, ``cap_tvalid``          out   func   ``core_clk``     470       0         mean ``core_clk`` arrival
``trig_ready``                         in    func   ``core_clk``     330       0         mean ``core_clk`` arrival
``trig_data``, ``trig_valid``          out   func   ``core_clk``     330       0         mean ``core_clk`` arrival
``cfg_req_data``, ``cfg_req_valid``    in    func   ``core_clk``     420       0         mean ``core_clk`` arrival
``cfg_rsp_ready``                      in    func   ``core_clk``     420       0         mean ``core_clk`` arrival
``cfg_req_ready``                      out   func   ``core_clk``     420       0         mean ``core_clk`` arrival
``cfg_rsp_data``, ``cfg_rsp_valid``    out   func   ``core_clk``     420       0         mean ``core_clk`` arrival
``phy_data_k``                         in    func   ``lane_rclk_k``  1,500     150       ``lane_rclk_k`` at the pin
``scan_in``, ``scan_out`` [12k+5:12k]  both  func   ``lane_rclk_k``  470       0         mean ``lane_rclk_k`` arrival
other ``scan_in``, ``scan_out`` bits   both  func   ``core_clk``     470       0         mean ``core_clk`` arrival
``core_rst_n``                         in    both   asynchronous     940       no hold   bound to its synchronizer
``lane_rst_n_k``                       in    both   asynchronous     940       no hold   bound to lane *k*'s pin
``scan_mode``                          in    both   static                               0 in func, 1 in shift
``scan_en``                            in    func   static                               0
every other port                       both  shift  ``scan_clk``     3,000     0         mean ``scan_clk`` arrival
=====================================  ====  =====  ===============  ========  ========  ============================

In ``shift`` the mean ``scan_clk`` arrival comes 567.9 ps after the edge at the port at SS and 328.5 ps at FF (T23's
sign-off, with ``constraints/tracker_shift.sdc``).

For example, at SS ``cap_tdata`` reaches its pins no later than 441.2 ps after the reference edge (941.18 ps less
30 ps of uncertainty and the 470 ps left to the chip), and changes no earlier than 8 ps after it. A chip register
clocked 20 ps ahead of the reference then has 450 ps for its wire and setup, and one clocked 20 ps behind it needs
at least 12 ps of delay on its own side beyond its hold time.

The tracker's port registers are held within 5% of the period (47.1 ps) of the mean arrival. In T23's sign-off
the farthest lies 17.4 ps from it at SS and 22.3 ps at FF.

Flat timing of T23, which reads the flip-flops of both levels, counts the same budgets from the register nearest
the mean over both levels' flip-flops, not over the top's own as sign-off does. Against that reference no port
path misses hold in ``func`` (the worst hold at FF in ``func`` is +4.4 ps). A chip that
drives the configuration ports should keep a few picoseconds of hold margin beyond the minimum of 0.

Resets
======

Both resets are asynchronous at the pins and act inside through synchronizers while ``core_clk`` runs, because
the kit's scan flops have no asynchronous clear. Each must stay low for at least 1 ns, so that a ``core_clk``
edge samples it. The details of what the ports show are in the interface document (*Hartberg-TRK tracker
interface*, *Resets seen at the ports*).

=======================  ==========================================================  =================================
Reset                    What the chip sees                                          First access allowed
=======================  ==========================================================  =================================
``core_rst_n``           About five cycles after it falls, every core register of    The first request that
                         both levels is reset. ``cap_tvalid``, ``trig_valid``,       ``cfg_req_ready`` accepts, about
                         ``cfg_req_ready`` and ``cfg_rsp_valid`` stay low until the  70 cycles after the rise. The
                         units leave reset, and both register files are then         host must wait for the ready and
                         cleared in 64 cycles. Every lane restarts, and its          not count cycles. A request
                         ``blk_locked`` stays low until it has relocked and seen a   accepted in the cycles after the
                         SYNC block (about 178 cycles in the lane's own              fall, and any request not yet
                         simulation).                                                answered, is lost.
``lane_rst_n_k``         Lane *k* restarts, and its stream, if bonded, loses its     Any cycle. ``cfg_req_ready``
                         bond (counted) and aborts its open packet. No other lane,   stays high, and a status read of
                         stream or port is touched. A reset held over 32 cycles      lane *k* shows ``blk_locked`` low
                         also reads as a lost clock. A reset given while             until it has relocked.
                         ``lane_rclk_k`` is stopped is kept, and the lane restarts
                         when the clock returns.
``lane_rclk_k`` stopped  After 32 core cycles without a toggle, lane *k* drops       Any cycle, as for a lane reset.
                         ``sts_clock_present`` and ``blk_locked`` and restarts once
                         the clock returns.
=======================  ==========================================================  =================================

At power-up, and after any scan test, the chip must run ``core_clk``, hold ``scan_mode`` at 0 and assert
``core_rst_n``. The testbench's bring-up holds ``core_rst_n`` and every ``lane_rst_n_k`` low together for 20 core
cycles and releases them in one cycle. The gate-level runs of sign-off start the final netlist from random states
with that sequence and pass, in T23's sign-off among others. A lane whose clock never starts keeps every output
known and low. In functional operation ``scan_mode`` and ``scan_en`` must both stay at 0, as the functional
constraints hold them.

A core reset asserted while requests are in flight loses those requests, so the host should stop sending, wait
for ``cfg_req_ready`` to fall after asserting ``core_rst_n``, and send nothing until it rises again.

Scan
====

``scan_mode`` and ``scan_en`` are the only test controls. ``scan_mode`` is held at 1 for the whole test and
selects ``scan_clk`` at every clock root of both levels. ``scan_en`` at 1 shifts every chain on ``scan_clk``.
The functional clocks are not used while ``scan_mode`` is 1, and the scan shift simulation holds them low.

===================  ============================  ============  =================================  =======
Chains               Ports                         Count         Flip-flops a chain                 Run
===================  ============================  ============  =================================  =======
Lane, ``lane_rclk``  ``scan_in[12k+5:12k]``,       6 a lane, 48  333 or 334 (16 of 333, 32 of 334)  L11
                     ``scan_out[12k+5:12k]``
Lane, ``core_clk``   ``scan_in[12k+11:12k+6]``,    6 a lane, 48  327 or 328 (40 of 327, 8 of 328)   L11
                     ``scan_out[12k+11:12k+6]``
Top, ``core_clk``    ``scan_in[135:96]``,          40            408 or 409 (26 of 408, 14 of 409)  T23
                     ``scan_out[135:96]``
===================  ============================  ============  =================================  =======

All 136 chains shift at once. The longest holds 409 flip-flops, so a load takes 409 ``scan_clk`` cycles, 4.09 us at
100 MHz. The scan flops have only an inverted output, so every hop inverts, and a chain of odd length delivers its
input inverted at ``scan_out``. The chains are stitched in layout and ordered by clock arrival after the tree, so
their order and length come from the routed build of each level, not from the RTL, which ties ``scan_out`` low.
The tester must take the chain order from the build it tests. T23's final netlist with L11's lanes passed the scan
shift simulation on all 136 chains (``runs/scan_shift.rst`` describes the check). That simulation is zero-delay,
so it checks connection, order and polarity, and leaves shift timing to static timing.

Only shift is constrained. A capture cycle (``scan_en`` at 0 under ``scan_clk``) is not among the specified modes,
and no constraint of the project times it. The synchronizer flops (30 in each lane and 2 in the top) are plain
flops on no chain.

Memory views
============

The four ``fakeram_256x128`` SRAMs and the two ``fakeregfile_64x64`` register files come with typical Liberty
views only. The constraints read them at SS and FF alike with a 10% derate, and every figure that rests on them is
an estimate, in particular the memory clock offsets, the paths into and out of the memories and the drop and power
figures. The kit's GDS of these cells are empty, and its Verilog for them does not match their LEF, so the
project simulates them with its own models (``rtl/macros``). A chip must put real memories of the same footprint
and pins in their place and time them again with their own views.

Sign-off and what it leaves out
===============================

``make signoff`` on commit 0454e00, with the routed ECO's setting of commit cd050ce, gave SIGNOFF PASS for the
lane (L11, 27 checks passed) and SIGNOFF FAIL for the top (T23, 28 checks passed), the lock compared at both
(``runs/tracker_t23.rst``). The top's ``clocks`` check fails on the clock slew at TT: 62.8 ps against 60 ps at 2
of the top's 16,336 flip-flop clock pins, on one leaf of the tag match. The project's flat timing misses one
target, ``core_clk``'s skew with OCV (102.8 ps against 100 ps at SS). Both stand in ``signoff/pending``, and T23
is not signed off. What the checks leave out or hold with little margin:

======================================  ========================================================  ================
Item                                    Figure                                                    Run
======================================  ========================================================  ================
Setup margin                            +9.1 ps worst at SS in ``func``                           T23, sign-off
Hold margin                             +4.4 ps worst at FF                                       T23, sign-off
Capture cycle under ``scan_clk``        not timed: not among the specified modes                  none
LVS                                     metal and vias traced to the cells' pins, since the kit   T23, sign-off
                                        has no device deck; the memories taken as their LEF
                                        pins
DRC                                     the deck ran on 203 of the die's 1,012 windows, as        T23, sign-off
                                        sign-off draws them; markers in rules that stock
                                        blocks break too are not judged
Memory views                            typical only, read with a 10% derate: every figure on     all
                                        a memory path is an estimate
======================================  ========================================================  ================

``make handoff`` writes the views that a chip flow reads: for each level the routed database and GDS, the LEF
abstract, Liberty at SS, TT and FF (each corner in a session of its own), the netlists with and without supply
pins, the SPEF and the SDC of each mode at each corner, with a manifest of sizes, checksums, run and commit. The
top's Liberty counts from its pins, so a chip flow that wants the skew schedule and the lanes' insertion inside the
block times it flat, as ``scripts/flat_timing.sh`` does.

The delivered SDC holds what sign-off timed on the routed level, and a plain OpenSTA or OpenROAD session reads it
from the hand-off folder alone. Every clock is propagated, and the memory clock pins carry no latency, because the
built tree holds their offsets. Each port delay counts from the register nearest the mean arrival of its clock,
named in the file's ``mean_arrival`` lines. Sign-off chooses that register one corner at a time, and the choice
differs between corners (in the routed lane, ``core_clk`` takes one register at SS and another at FF), so a chip
flow reads the file of the corner it times. ``make handoff-check`` reads each file as delivered and fails unless
``write_sdc`` gives the same constraints as for the project's SDC read as sign-off reads it after the tree.

The function has limits of its own that the chip should know. Capture runs below line rate for single-fragment
packets under 20 bytes and for the sizes that the specification's table lists as not met (84 to 88 bytes and from
100 bytes up), a tunneled packet of more than eight fragments is never captured, and a long run of
packets under 8 bytes overflows the lane FIFOs (*Hartberg-TRK tracker specification*, *Capture and trigger
formatters* and *Header queue depth*).
