# Tracker top

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
LANE_RESULTS = $(PROJECT_ROOT)/build/flow/lane/results/asap7/lane/base

export PLATFORM = asap7
export DESIGN_NAME = tracker
export DESIGN_NICKNAME = tracker

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/tracker/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/tracker_func.sdc
export SDC_FILE = $(FLOW_SDC_FILE)

# Macros
# The SRAMs have a typical view only, read at both corners. The lane enters as its abstract and its placed views.
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_RESULTS)/lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SYNTH_BLACKBOXES = lane

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_RESULTS)/lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_RESULTS)/lane_fast.lib

# Unmatched names in the SDC stop every stage
override PLATFORM_TCL = $(FLOW_SCRIPTS)/strict_sdc.tcl
export PLATFORM_TCL

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# No FSM recoding, so every register keeps its RTL name
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_sync_list.tcl

# Floorplan
export LANE_CHANNEL = 10
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/tracker_outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/tracker_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
# The lanes tie their scan outputs low until the chains are stitched, so their views have no arc to those pins
# and scan_out[95:0] have nothing to time yet.
export UNTIMED_OUTPUTS = scan_out\[[0-9]\] scan_out\[[1-8][0-9]\] scan_out\[9[0-5]\]
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/tracker_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/tracker_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl

# Placement
# Run T5 at 0.60 packed the standard cells into the middle of the band (about 11,100 um2 of cells in 51,300 um2
# free of macros), and its router left 28,838 violations after its first pass. At 0.45 they spread wider for 6%
# more global-route wire (trial T6), and T7, T10 and T12 routed with no violation left (runs/release.rst).
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/tracker_post_global_place.tcl
# scan_mode's net repaired by placement's repair_design (tracker_pre_resize.tcl)
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/tracker_pre_resize.tcl
# After the chains are stitched, a buffer of this cell between each input port and the logic it meets
# (tracker_post_global_place.tcl, port_buffers.tcl)
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
# Scan chains, stitched by placement after global placement: each functional clock domain with its scan port bits
export SCAN_CHAINS = core_clk:96-135
export SCAN_MAX_LENGTH = 500
# After the tree, each chain is put in order of falling clock arrival, in bins of this width
export SCAN_ORDER_BIN_PS = 8
export SCAN_PIN_EDGE = north
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
export SETUP_SLACK_MARGIN = 0
# Slew repair (placement, and after global routing) aims this many percent under the cells' limits, since routed
# wires came out longer than the estimates (run T7: 14 pins over 320 ps at SS in sign-off)
export SLEW_MARGIN = 20
# As in the lane: with 10 ps, run T4's tree stage put a hold buffer on most scan hops (4 to 10 ps after the chain
# reorder), 11,306 buffers in all
export HOLD_SLACK_MARGIN = 6
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 1

# Clock tree
# LVT BUFx12 buffers on M4 and above. The builder balances the top's own registers and clock gates only: the
# memories' clock pins and the lanes' core_clk pins leave the tree before it is built and go back on buffers of
# their own at the taps that give their scheduled offsets (macro_clock_detach.tcl, macro_clock_attach.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tracker_pre_cts.tcl
# The root multiplexer of core_clk as a stronger cell (tracker_pre_cts.tcl)
export CLOCK_ROOT_CELL = AO21x2_ASAP7_75t_L
# The stock arguments, and macro-tree clusters of at most 20 um. The lanes and memories leave the tree before it is
# built, so the macro tree holds the clock gates alone, and its clusters set the wires to the gates. On run T21's
# placement, the raw tree (before the balance, without the split of every clock wire over 40 um that the flow made
# until then) reached the flip-flops at 441.0 to 564.1 ps at SS with clusters of 60 um and at 401.0 to 504.4 ps with
# 20 um (10 um: 441.9 to 533.8 ps).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -macro_clustering_max_diameter 20
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# After the tree, each chain walks the clock tree depth first (scan_reorder.tcl); in run T12's arrival order 13,290
# of the 15,692 scan hops took a hold buffer
export SCAN_ORDER = tree
# and each chain starts and ends at a flip-flop within this much of the mean arrival at SS, since its ends are port
# registers (scan_reorder.tcl); the port balance holds the other port registers to CLOCK_PORT_TOLERANCE_PS
export SCAN_END_TOLERANCE_PS = 20
# Port registers: leaves whose port registers lie more than this ahead of the mean arrival get buffers, and late
# ones move to an earlier leaf of their own clock gate within CLOCK_PORT_MOVE_UM (clock_balance.tcl); sign-off
# allows 47.1 ps.
export CLOCK_PORT_TOLERANCE_PS = 20
export CLOCK_PORT_MOVE_UM = 30
# The state pipeline's write-data registers, scheduled at 0 ps (constraints/tracker_func.sdc), are held the same way
# to this much on either side; on T12 as routed 12 of their 61 flip-flops lay 15 to 18 ps from the mean at SS
export CLOCK_SCHEDULED_REGISTERS = u_state_pipeline.write_credit* u_state_pipeline.write_sequence*
export CLOCK_SCHEDULED_TOLERANCE_PS = 8
# Any flip-flop later than this after the mean moves the same way to an earlier leaf, and any flip-flop more than
# this before the mean is delayed the same way (clock_balance.tcl). Flat timing judges core_clk's skew at SS with
# the 5% derates early and late on the paths below the root multiplexer, about 0.1 x 400 ps = 40 ps on a tree that
# reaches its flip-flops at about 500 ps, so of the 100 ps target about 50 ps are left for the spread of late
# arrivals: 25 ps either side of the mean. Run T21, with 35 ps either side, read 88.1 ps of spread and 139.4 ps of
# skew.
export CLOCK_LATE_LIMIT_PS = 25
export CLOCK_EARLY_LIMIT_PS = 25
# The port rounds and late passes again at the end of the tree stage, before its repair, on the chains' final ends
# (post_cts.tcl)
export CLOCK_PORT_FINAL = 1
# Port hold again against sign-off's reference register at each corner, and with the shift clock's extra spread
# at the root multiplexer (port_references.tcl)
export PORT_REFERENCE_CLOCK = core_clk
export SHIFT_CLOCK_PORT = scan_clk
# After the tree, each clock gate's flip-flops and each leaf buffer's free flip-flops are delayed by buffers ahead of
# their driver to the arrival that this percentile of the flip-flops reach (clock_balance.tcl). Groups later than
# that stay as they are, and a gate's late group has no earlier leaf to move to, so the late end of the raw tree sets
# the spread. On T21's placement with the clusters and the split of this file, the raw tree reached the flip-flops
# at 401.0 to 550.3 ps at SS, 90% of them by 472.2 ps, and about 1.3% (clock gates of the tag match and the
# extractors' beat registers) at 520 to 550 ps. On T22's placement, balanced to the 98th percentile (506.9 ps),
# the flip-flops ended at 486.3 to 547.1 ps, a spread of 60.8 ps that leaves too little of the skew target for the
# derates. The target is therefore the latest group, which costs about 40 ps of mean arrival and stays inside the
# 600 ps insertion target.
export CLOCK_BALANCE_PERCENTILE = 100
export CLOCK_BALANCE_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_BALANCE_ROUNDS = 2
# Before the balance, each clock net with a flip-flop or clock-gate pin over this slew at SS (the flow's estimate)
# takes a buffer of CLOCK_BALANCE_BUFFER beside each group of its sinks farther than CLOCK_SINK_REACH_UM from its
# driver (clock_sink_split.tcl). Sign-off allows 60 ps at TT on the routed wires; run T21's tree stage had its pins
# within 48.2 ps at SS on this estimate and passed. The top no longer sets CLOCK_NET_MAX_WIRE_UM, whose split of
# every clock wire over 40 um (post_cts.tcl) made T21's raw tree late.
export CLOCK_SINK_SLEW_PS = 42
export CLOCK_SINK_REACH_UM = 20
# Clock gates whose enable misses setup at SS take their SLVT flavour ahead of the tree stage's repair (gate_vt.tcl)
export CLOCK_GATE_SLVT = 1
export MACRO_CLOCK_MASTERS = fakeram_256x128 fakeregfile_64x64
export MACRO_CLOCK_NAME = core_clk
export MACRO_CLOCK_OFFSET_PS = -80
export MACRO_CLOCK_TOLERANCE_PS = 5
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_TAPS = memories
# A memory more than this far from its tap hangs on a buffer beside the tap and one at its pins, so that the wire
# between them does not load the tap's subtree; and the lanes and memories hang only on taps driven by the tree's
# strong buffers, where a chain's first buffer moves the registers below least (macro_clock_attach.tcl)
export MACRO_CLOCK_ISOLATE_UM = 10
export MACRO_CLOCK_TAP_DRIVERS = BUFx12* BUFx16* BUFx24*
# The lanes' core_clk pins go back at the taps that put each lane's registers at the mean arrival of the top's
# registers: the lane pin at that mean less the lane's insertion delay, the max_clock_tree_path figure of the
# core_clk pin in the lane's slow view. On the builder's net, the lane pins made the builder delay the whole
# register tree to the latest of them plus that figure; taken off, a rerun of run T5's tree step gave the top's
# registers 83 ps less mean and 72 ps less maximum arrival.
export LANE_CLOCK_MASTER = lane
export LANE_CLOCK_PIN = core_clk
export LANE_CLOCK_VIEW = $(LANE_RESULTS)/lane_slow.lib
# The lanes' pins lie up to 260 um from the taps early enough for them, so each lane hangs on a chain with a
# buffer for every LANE_CLOCK_STAGE_UM of that path, of the faster BUFx12 (BUFx12f)
export LANE_CLOCK_STAGE_UM = 80
export LANE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# In shift mode the lanes' root multiplexers pass their scan_clk pins, so each pin hangs on a chain of its own from the
# scan_clk port that puts the lane's registers at the mean scan_clk arrival of the top's registers at SS
# (lane_scan_clock.tcl). The insertion comes from the lane's shift-mode views, which only this step reads. The
# tolerance is about half the delay of one more buffer in a chain.
export LANE_SCAN_CLOCK_PORT = scan_clk
export LANE_SCAN_CLOCK_PIN = scan_clk
export SCAN_MODE_PORT = scan_mode
export LANE_SCAN_CLOCK_VIEW = $(LANE_RESULTS)/lane_shift_slow.lib
export LANE_SCAN_CLOCK_FAST_VIEW = $(LANE_RESULTS)/lane_shift_fast.lib
export LANE_SCAN_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export LANE_SCAN_CLOCK_STAGE_UM = 80
export LANE_SCAN_CLOCK_TOLERANCE_PS = 8

# Routing, final report and GDS
# In run T4 the repairs after global routing did not converge and were stopped; the tree stage's repairs stand,
# and the routed result is judged by sign-off
export SKIP_INCREMENTAL_REPAIR = 1
# Hold is repaired after global routing (post_global_route.tcl), to this margin in ps, and then setup, by one
# repair_timing on the same parasitics (GRT_SETUP_REPAIR). On trial T11's global-route database that repair took
# setup at SS from -89.6 ps (TNS -4,006 ps) to +0.4 ps in 69 s (91 cells resized, 75 of them threshold swaps, 23
# buffers), and the worst hold slack read the same before and after (runs/capture_pins.rst); the ECO after routing
# swaps thresholds only
export GRT_HOLD_REPAIR = 1
export GRT_HOLD_MARGIN = 12
# The memories' clock taps can be chosen again at global route (macro_clock_retap.tcl, with
# MACRO_CLOCK_RETAP_PS_UM and MACRO_CLOCK_RETAP_UM set). It is off: in both tries on T13's tree, the repair that
# follows stopped on EST-0104 (inconsistent parasitics state) after the retap's incremental routes, and the first
# try's predictions missed the measured offsets by up to 69 ps.
export GRT_SETUP_REPAIR = 1
# Global-route layer adjustments for M2, M3 and M4 to M7 in place of the platform's flat 0.25 (tracker_pre_grt.tcl).
# On run T7's tree, these took M2's global-route demand from 320,597 to 212,665 and M3's from 362,140 to 309,462,
# with no overflow and the same wire length (845 against 846 mm).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/tracker_pre_grt.tcl
# Run T22's global route had no overflow at 0.55 and 0.45 (18.75% of the resources used), and then ended congested
# after the repairs put in 1,598 buffers, most of them hold buffers on the PHY inputs and the lanes' scan outputs in
# the strip under the lane row; 0.45 and 0.40 leave the incremental routing of those buffers more room.
export GRT_ADJUST_M2 = 0.45
export GRT_ADJUST_M3 = 0.40
export GRT_ADJUST_UPPER = 0.15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_top.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/post_final_report.tcl
export ADDITIONAL_GDS = $(LANE_RESULTS)/6_final.gds
# The memories' GDS are empty stubs in the platform
export GDS_ALLOW_EMPTY = fake.*

# Routed ECO (make tracker-eco)
# Threshold swaps alone, so that no wire is routed again (routed_eco.tcl with ECO_REROUTE = 0): at the top the
# detailed router takes up the whole die again for any new cell, and run T7's routed ECO spent 38 minutes on its
# first pass, as long as the full route's.
export ECO_REROUTE = 0
# Each memory more than MACRO_CLOCK_TOLERANCE_PS from its clock offset intent at SS on the extracted wires takes
# another flavour on its own clock buffers (macro_clock_vt.tcl). Run T16 as routed had streams 2 and 3 at -100.6 and
# -95.2 ps in flat timing against the intent of -80 ps.
export ECO_MACRO_VT = 1
# Rounds of setup repair at SS by swaps to SLVT (vt_swap.tcl). On run T5's routed top, three rounds took setup from
# -54.9 ps (93 endpoints) to -29.7 ps (9), with 595 cells to SLVT.
export ECO_VT_ROUNDS = 5
# Rounds of hold repair by swaps to slower flavours (vt_hold.tcl), each cell keeping this much setup slack in ps
export ECO_HOLD_VT_ROUNDS = 5
export ECO_HOLD_VT_SETUP_PS = 30
# Endpoints within these margins (ps) of missing setup at SS or hold are repaired too. With the lane capture
# registers' setup uncertainty in the constraints, the ECO's timer and sign-off read run T20's worst setup and hold
# paths alike to 0.01 ps, so the margins cover what the ECO does not time: the TT corner, where
# sign-off's worst hold on T20 lay 2.3 ps under its SS figure, and the shift-mode clocks.
export ECO_VT_SETUP_MARGIN_PS = 5
export ECO_HOLD_VT_MARGIN_PS = 3
# Each lane whose core_clk pin lies more than this from the lanes' mean pin arrival at SS on the extracted wires
# takes other flavours on its chain's buffers (lane_clock_vt.tcl, ahead of the memories). In run T22's flat timing
# the lanes' mean flip-flop arrivals spread over 26.6 ps, and core_clk's skew with OCV was 113.3 ps against 100 ps,
# where about 13 ps of spread keeps it under. On T23's tree-stage database a swap moved a lane's pin by 4.4 to 5.5 ps
# (LVT to SLVT) or 7.4 to 8.4 ps (LVT to RVT), so with 2 ps a lane takes each swap that brings it nearer the mean.
export ECO_LANE_CLOCK_TOLERANCE_PS = 2
# Each leaf of a scheduled register (CLOCK_SCHEDULED_REGISTERS) more than this from its intent at SS takes other
# flavours on its buffers (register_clock_vt.tcl). Run T21 as routed had 31 of the 61 at +15.5 to +17.8 ps against the
# 15 ps tolerance of the offset report, where its tree stage had them within +7.5 ps. The 5 ps left cover the offset
# report's own extraction of both levels.
export ECO_SCHEDULED_TOLERANCE_PS = 10
export ECO_SCHEDULED_DEPTH = 3
# and then each other leaf whose flip-flops reach more than this past the mean at SS, late or early, the same way
# (register_clock_vt.tcl). Flat timing's core_clk skew with OCV counts the late arrivals' whole spread besides the
# derates, and on T22's tree stage that spread came from 8 flip-flops 35 to 37 ps late and 29 flip-flops 20 to 23 ps
# early; every other lay within 20 ps of the mean.
export ECO_CLOCK_TRIM_PS = 15
# Input buffers of these ports take hold delay for shift mode, which the flow does not time (port_hold.tcl)
export ECO_PORT_HOLD_PORTS = phy_data_*
