# Lane partition

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
                       $(PROJECT_ROOT)/rtl/common/sync.sv \
                       $(PROJECT_ROOT)/rtl/common/clock_mux.sv \
                       $(PROJECT_ROOT)/rtl/common/clock_gate.sv
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/lane_func.sdc
export SDC_FILE = $(FLOW_SDC_FILE)

# Corners
# Synthesis maps at SS. Every later stage times and repairs at SS and FF together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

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
export LANE_UTILIZATION = 0.58
export LANE_ASPECT = 2.5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lane_outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
# Scan chains, stitched by placement after global placement: each functional clock domain with its scan port bits
export SCAN_CHAINS = lane_rclk:0-5 core_clk:6-11
export SCAN_MAX_LENGTH = 500
# After the tree, each chain is put in order of falling clock arrival, in bins of this width
export SCAN_ORDER_BIN_PS = 8
export SCAN_PIN_EDGE = south
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 6 ps, which covers the few ps by which flat timing reads hold inside a block worse than the
# block alone. The scan hops sit at 4 to 10 ps after the chain reorder, so a larger margin buys a buffer on most.
export HOLD_SLACK_MARGIN = 6
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 1

# Clock tree
# LVT BUFx12 buffers on M4 and above. The port budgets follow the built tree, so timing repair after the tree runs
# in POST_CTS_TCL, after the constraints are read again.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Routing and final report
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/post_final_report.tcl

# Routed ECO (make lane-eco)
# The routed ECO routes again the nets of the cells within this distance of a new cell in its row (routed_eco.tcl)
export ECO_NEIGHBOUR_UM = 1.0
