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
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_enable_buffer.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 1
