# Hartberg-TRK: lane partition, then the tracker top on the placed lane's views

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
BUILD = build/flow
STAGE = scripts/flow_stage.sh
SCRIPTS = flow/scripts
SIGNOFF_SDC = /opt/signoff/sdc.tcl

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

# The platform's list plus DFFHQx4, which has no scan twin. It is given on make's command line because the
# platform overwrites the variable.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Stage hashes cover the tools and the settings that are not in a file
TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
SETTINGS = $(TOOLS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

# A stage hashes the part of its level's config.mk that its settings come from: synthesis the part ahead of the
# floorplan section, the floorplan and placement stages the part ahead of the clock tree section, the clock tree
# stage the part ahead of the routing section, the routing, final report and GDS stages the part ahead of the routed
# ECO's section, and the routed ECO the whole file. config_part writes the part ahead of section $(3) as
# stamps/$(2).mk.
config_part = mkdir -p $(BUILD)/$(1)/stamps && sed '/^\# $(3)/,$$d' flow/$(1)/config.mk > $(BUILD)/$(1)/stamps/$(2).mk
synth_settings = $(call config_part,$(1),synth,Floorplan)
place_settings = $(call config_part,$(1),place,Clock tree)
cts_settings = $(call config_part,$(1),cts,Routing)
route_settings = $(call config_part,$(1),route,Routed ECO)

.PHONY: all lane tracker model
all: tracker-place

lane: lane-place lane-views
tracker: tracker-place

model:
	$(MAKE) -C formal

# Lane partition

LANE_RTL = $(sort $(wildcard rtl/lane/*.sv)) rtl/common/sync.sv rtl/common/clock_mux.sv rtl/common/clock_gate.sv
LANE_STAMPS = $(BUILD)/lane/stamps

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-views

lane-synth:
	$(call synth_settings,lane)
	$(STAGE) $(LANE_STAMPS)/synth "$(SETTINGS)" \
	  "$(LANE_RTL) $(LANE_STAMPS)/synth.mk $(SCRIPTS)/synth_sync_list.tcl" \
	  $(call orfs,lane) do-yosys-canonicalize do-yosys

lane-floorplan: lane-synth
	$(call place_settings,lane)
	$(STAGE) $(LANE_STAMPS)/floorplan "$(SETTINGS)" \
	  "$(LANE_STAMPS)/synth $(LANE_STAMPS)/place.mk constraints/lane_func.sdc constraints/flow_scan_enable.sdc $(SIGNOFF_SDC) \
	   $(addprefix $(SCRIPTS)/,strict_sdc.tcl lane_outline.tcl scan_cells.tcl lane_pins.tcl post_floorplan.tcl \
	   scan_swap.tcl constraint_check.tcl lane_pdn.tcl supply_check.tcl supply_nets.tcl pin_rows.tcl)" \
	  $(MAKE) --no-print-directory lane-floorplan-steps

# The SDC enters here, not at synthesis, so a constraint change reruns the flow from the netlist on
.PHONY: lane-floorplan-steps
lane-floorplan-steps:
	cat constraints/lane_func.sdc constraints/flow_scan_enable.sdc > $(BUILD)/lane/results/asap7/lane/base/1_2_yosys.sdc
	$(call orfs,lane) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

lane-gpl: lane-floorplan
	$(call place_settings,lane)
	$(STAGE) $(LANE_STAMPS)/gpl "$(SETTINGS)" \
	  "$(LANE_STAMPS)/floorplan $(LANE_STAMPS)/place.mk \
	   $(addprefix $(SCRIPTS)/,post_global_place.tcl scan_stitch.tcl supply_nets.tcl macro_check.tcl)" \
	  $(call orfs,lane) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lane-place: lane-gpl
	$(call place_settings,lane)
	$(STAGE) $(LANE_STAMPS)/place "$(SETTINGS)" \
	  "$(LANE_STAMPS)/gpl $(LANE_STAMPS)/place.mk \
	   $(addprefix $(SCRIPTS)/,post_detail_place.tcl supply_check.tcl supply_nets.tcl place_report.tcl \
	   place_image.tcl)" \
	  $(MAKE) --no-print-directory lane-place-steps

.PHONY: lane-place-steps
lane-place-steps:
	$(call orfs,lane) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call orfs,lane) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/place_image.tcl RUN_LOG_NAME_STEM=3_6_image

# ECO on the routed lane: slew on extracted parasitics, and hold in shift mode at the scan inputs, which the flow's
# functional constraints leave untimed; then the final report and the GDS again. do-6_1_fill first restores the
# router's database, so the stage gives the same result each time it runs.
.PHONY: lane-eco lane-eco-steps
lane-eco: lane-final
	$(STAGE) $(LANE_STAMPS)/eco "$(SETTINGS)" \
	  "$(LANE_STAMPS)/final flow/lane/config.mk constraints/lane_shift.sdc $(SIGNOFF_SDC) $(BACK_END_SCRIPTS) \
	   $(addprefix $(SCRIPTS)/,routed_eco.tcl post_final_report.tcl review_paths.tcl place_image.tcl)" \
	  $(MAKE) --no-print-directory lane-eco-steps

lane-eco-steps:
	cp constraints/lane_shift.sdc $(BUILD)/lane/results/asap7/lane/base/eco_shift.sdc
	$(call orfs,lane) do-6_1_fill
	ECO_SDC=eco_shift.sdc $(call orfs,lane) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/routed_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_routed_eco
	$(call orfs,lane) do-6_report do-gds
	IMAGE_STAGE=routed $(call orfs,lane) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/place_image.tcl RUN_LOG_NAME_STEM=6_image

# The top reads the routed lane through its abstract LEF and one Liberty view a corner, each corner written in a
# session of its own.
lane-views: lane-eco
	$(STAGE) $(LANE_STAMPS)/views "$(SETTINGS)" \
	  "$(LANE_STAMPS)/eco constraints/lane_func.sdc constraints/lane_shift.sdc $(SCRIPTS)/strict_sdc.tcl \
	   $(SCRIPTS)/lane_views.tcl $(SCRIPTS)/view_derate.tcl" \
	  $(MAKE) --no-print-directory lane-view-sessions

.PHONY: lane-view-sessions
lane-view-sessions:
	for view in lef slow fast; do \
	  VIEW=$$view $(call orfs,lane) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/lane_views.tcl RUN_LOG_NAME_STEM=views_$$view; \
	done
	for view in slow fast; do \
	  VIEW=$$view VIEW_MODE=shift $(call orfs,lane) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/lane_views.tcl \
	    RUN_LOG_NAME_STEM=views_shift_$$view; \
	done

# Tracker top

TRACKER_RTL = $(sort $(wildcard rtl/tracker/*.sv rtl/common/*.sv rtl/lane/*.sv))
# The top follows the content of the lane's views, so a lane rerun that writes the same views leaves it alone
LANE_VIEWS = $(addprefix $(BUILD)/lane/results/asap7/lane/base/,lane.lef lane_slow.lib lane_fast.lib)
TRACKER_STAMPS = $(BUILD)/tracker/stamps

.PHONY: tracker-synth tracker-floorplan tracker-gpl tracker-place

tracker-synth:
	$(call synth_settings,tracker)
	$(STAGE) $(TRACKER_STAMPS)/synth "$(SETTINGS)" \
	  "$(TRACKER_RTL) $(TRACKER_STAMPS)/synth.mk $(SCRIPTS)/synth_sync_list.tcl" \
	  $(call orfs,tracker) do-yosys-canonicalize do-yosys

# LANE_VIEWS_TARGET= on make's command line starts the top on lane views already in place, without the lane's flow
LANE_VIEWS_TARGET = lane-views
tracker-floorplan: tracker-synth $(LANE_VIEWS_TARGET)
	$(call place_settings,tracker)
	$(STAGE) $(TRACKER_STAMPS)/floorplan "$(SETTINGS)" \
	  "$(TRACKER_STAMPS)/synth $(LANE_VIEWS) $(TRACKER_STAMPS)/place.mk constraints/tracker_func.sdc constraints/flow_scan_enable.sdc \
	   constraints/tracker_flow.sdc $(SIGNOFF_SDC) \
	   $(addprefix $(SCRIPTS)/,strict_sdc.tcl tracker_outline.tcl tracker_pins.tcl post_floorplan.tcl scan_cells.tcl \
	   scan_swap.tcl constraint_check.tcl tracker_macros.tcl macro_snap.tcl macro_check.tcl tracker_pdn.tcl supply_check.tcl supply_nets.tcl pin_rows.tcl)" \
	  $(MAKE) --no-print-directory tracker-floorplan-steps

.PHONY: tracker-floorplan-steps
tracker-floorplan-steps:
	cat constraints/tracker_func.sdc constraints/flow_scan_enable.sdc constraints/tracker_flow.sdc \
	  > $(BUILD)/tracker/results/asap7/tracker/base/1_2_yosys.sdc
	$(call orfs,tracker) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

tracker-gpl: tracker-floorplan
	$(call place_settings,tracker)
	$(STAGE) $(TRACKER_STAMPS)/gpl "$(SETTINGS)" \
	  "$(TRACKER_STAMPS)/floorplan $(TRACKER_STAMPS)/place.mk \
	   $(addprefix $(SCRIPTS)/,tracker_post_global_place.tcl post_global_place.tcl scan_stitch.tcl supply_nets.tcl \
	   macro_check.tcl port_buffers.tcl)" \
	  $(call orfs,tracker) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

tracker-place: tracker-gpl
	$(call place_settings,tracker)
	$(STAGE) $(TRACKER_STAMPS)/place "$(SETTINGS)" \
	  "$(TRACKER_STAMPS)/gpl $(TRACKER_STAMPS)/place.mk \
	   $(addprefix $(SCRIPTS)/,tracker_pre_resize.tcl post_detail_place.tcl supply_check.tcl supply_nets.tcl \
	   place_report.tcl place_image.tcl)" \
	  $(MAKE) --no-print-directory tracker-place-steps

.PHONY: tracker-place-steps
tracker-place-steps:
	$(call orfs,tracker) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call orfs,tracker) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/place_image.tcl RUN_LOG_NAME_STEM=3_6_image

# ---------------------------------------------------------------------------------------------------------------
# Back end of a level, from the placed database: clock trees, global routing, detailed routing, the final report
# with extraction, and the GDS. $(1) is the level; $(2), $(3) and $(4) the extra inputs of its clock tree, final
# report and global route stages.

BACK_END_SCRIPTS = $(addprefix $(SCRIPTS)/,supply_nets.tcl clock_report.tcl place_report.tcl)

define back_end
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-cts: $(1)-place
	$$(call cts_settings,$(1))
	$$(STAGE) $$(BUILD)/$(1)/stamps/cts "$$(SETTINGS)" \
	  "$$(BUILD)/$(1)/stamps/place $$(BUILD)/$(1)/stamps/cts.mk $$(BACK_END_SCRIPTS) $$(addprefix $$(SCRIPTS)/,pre_cts.tcl post_cts.tcl scan_reorder.tcl clock_arrival.tcl) $(2)" \
	  $$(call orfs,$(1)) do-4_1_cts do-4_cts

$(1)-grt: $(1)-cts
	$$(call route_settings,$(1))
	$$(STAGE) $$(BUILD)/$(1)/stamps/grt "$$(SETTINGS)" \
	  "$$(BUILD)/$(1)/stamps/cts $$(BUILD)/$(1)/stamps/route.mk $$(BACK_END_SCRIPTS) $$(SCRIPTS)/post_global_route.tcl $(4)" \
	  $$(call orfs,$(1)) do-5_1_grt

$(1)-route: $(1)-grt
	$$(call route_settings,$(1))
	$$(STAGE) $$(BUILD)/$(1)/stamps/route "$$(SETTINGS)" \
	  "$$(BUILD)/$(1)/stamps/grt $$(BUILD)/$(1)/stamps/route.mk" \
	  $$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(1)-final: $(1)-route
	$$(call route_settings,$(1))
	$$(STAGE) $$(BUILD)/$(1)/stamps/final "$$(SETTINGS)" \
	  "$$(BUILD)/$(1)/stamps/route $$(BUILD)/$(1)/stamps/route.mk $$(BACK_END_SCRIPTS) $$(addprefix $$(SCRIPTS)/,post_final_report.tcl review_paths.tcl place_image.tcl) $(3)" \
	  $$(MAKE) --no-print-directory $(1)-final-steps

.PHONY: $(1)-final-steps
$(1)-final-steps:
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	IMAGE_STAGE=routed $$(call orfs,$(1)) run RUN_SCRIPT=$$(CURDIR)/$$(SCRIPTS)/place_image.tcl RUN_LOG_NAME_STEM=6_image
endef

$(eval $(call back_end,lane,,))
# The top's tree stage also reads the lane's shift-mode views, for the lanes' scan_clk pins alone
LANE_SHIFT_VIEWS = $(addprefix $(BUILD)/lane/results/asap7/lane/base/,lane_shift_slow.lib lane_shift_fast.lib)
$(eval $(call back_end,tracker,$(addprefix $(SCRIPTS)/,tracker_pre_cts.tcl macro_clock_detach.tcl macro_clock_attach.tcl clock_balance.tcl clock_sink_split.tcl gate_vt.tcl lane_scan_clock.tcl port_references.tcl) $(LANE_SHIFT_VIEWS) $(SIGNOFF_SDC),$(SCRIPTS)/final_top.tcl,$(addprefix $(SCRIPTS)/,tracker_pre_grt.tcl macro_clock_retap.tcl port_references.tcl clock_arrival.tcl) $(SIGNOFF_SDC)))

# ECO on the routed top, on the final report's extracted parasitics (flow/scripts/routed_eco.tcl with ECO_REROUTE = 0):
# threshold swaps alone, so no wire is routed again. With the flow's constraints of the routed database, the memories'
# clock offsets and the lanes' core_clk pins by swaps on their own clock buffers (flow/scripts/macro_clock_vt.tcl and
# lane_clock_vt.tcl, a session of their own), setup by
# swaps to SLVT and then hold by swaps to slower flavours. There is no round in shift mode: a swap judged there
# would see shift's 10 ns of setup slack and could slow the functional paths, and the flow's constraints carry the
# shift-mode hold of the lanes' scan outputs (constraints/tracker_flow.sdc).
.PHONY: tracker-eco tracker-eco-steps
tracker-eco: tracker-final
	$(STAGE) $(TRACKER_STAMPS)/eco "$(SETTINGS)" \
	  "$(TRACKER_STAMPS)/final flow/tracker/config.mk $(BACK_END_SCRIPTS) \
	   $(addprefix $(SCRIPTS)/,macro_clock_vt.tcl lane_clock_vt.tcl register_clock_vt.tcl clock_arrival.tcl routed_eco.tcl vt_slew.tcl \
	   vt_swap.tcl vt_hold.tcl port_hold.tcl final_top.tcl post_final_report.tcl review_paths.tcl place_image.tcl)" \
	  $(MAKE) --no-print-directory tracker-eco-steps

tracker-eco-steps:
	$(call orfs,tracker) do-6_1_fill do-6_1_fill.sdc
	ECO_SDC=6_1_fill.sdc $(call orfs,tracker) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/macro_clock_vt.tcl \
	  RUN_LOG_NAME_STEM=6_0_memory_clock_eco
	ECO_SDC=6_1_fill.sdc $(call orfs,tracker) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/routed_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_routed_eco
	$(call orfs,tracker) do-6_report do-gds
	IMAGE_STAGE=routed $(call orfs,tracker) run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/place_image.tcl RUN_LOG_NAME_STEM=6_image

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------------------------------------------
# Test, CI and sign-off targets

include test.mk
include handoff.mk
