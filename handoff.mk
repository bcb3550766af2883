# Hand-off of both routed levels from their 6_final.odb after the routed ECO (make handoff, make handoff-check)

# Another build folder: its checkout, the folder above it, gives the constraints and the commit
HANDOFF_BUILD = build
HANDOFF_CHECKOUT = $(abspath $(HANDOFF_BUILD)/..)
HANDOFF_CONSTRAINTS = $(HANDOFF_CHECKOUT)/constraints
HANDOFF_COMMIT = $(shell git -C $(HANDOFF_CHECKOUT) rev-parse HEAD 2> /dev/null || echo none)
HANDOFF_OUT = build/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF

# Runs named in the manifest
LANE_RUN = unnamed
TRACKER_RUN = unnamed

HANDOFF_DIR = $(abspath $(HANDOFF_OUT))
HANDOFF_WORK = $(HANDOFF_DIR)/work
handoff_results = $(abspath $(HANDOFF_BUILD)/flow/$(1)/results/asap7/$(1)/base)

# A session of flow/scripts/handoff_views.tcl with the settings $(1) and the log $(2). Sessions run from the
# checkout's root, where sign-off reads the SDC, on one thread each.
handoff_session = cd $(HANDOFF_CHECKOUT) && env $(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/$(SCRIPTS)/handoff_views.tcl > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }
handoff_copy = cmp -s $(1) $(2) || cp $(1) $(2)
# A comma inside the manifest's lists
, := ,

.PHONY: handoff handoff-manifest handoff-check
handoff: handoff-lane handoff-tracker
	$(MAKE) --no-print-directory handoff-manifest

# One level: $(1) the level, $(2) 1 when the abstract is written here, $(3) the level whose models its models read
define handoff_level
.PHONY: handoff-$(1) handoff-$(1)-copy handoff-$(1)-netlist $(addprefix handoff-$(1)-model-,$(HANDOFF_CORNERS))
handoff-$(1): handoff-$(1)-copy handoff-$(1)-netlist $(addprefix handoff-$(1)-model-,$(HANDOFF_CORNERS)) \
  $(foreach mode,$(HANDOFF_MODES),$(addprefix handoff-$(1)-sdc-$(mode)-,$(HANDOFF_CORNERS)))

# Copies by content. The kit has one set of extraction rules, so the final report's one SPEF serves SS, TT and FF.
handoff-$(1)-copy:
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/stamps
	$$(call handoff_copy,$(call handoff_results,$(1))/6_final.odb,$(HANDOFF_DIR)/$(1)/$(1).odb)
	$$(call handoff_copy,$(call handoff_results,$(1))/6_final.gds,$(HANDOFF_DIR)/$(1)/$(1).gds)
	$$(call handoff_copy,$(call handoff_results,$(1))/6_final.spef,$(HANDOFF_DIR)/$(1)/$(1).spef)
	$(if $(filter 1,$(2)),,$$(call handoff_copy,$(call handoff_results,$(1))/$(1).lef,$(HANDOFF_DIR)/$(1)/$(1).lef))

handoff-$(1)-netlist:
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/stamps
	test -f $(HANDOFF_DIR)/$(1)/$(1).pg.v || rm -f $(HANDOFF_WORK)/stamps/$(1)_netlist
	$$(STAGE) $(HANDOFF_WORK)/stamps/$(1)_netlist "$$(TOOLS) ABSTRACT=$(2)" \
	  "$(call handoff_results,$(1))/6_final.odb $$(SCRIPTS)/handoff_views.tcl" \
	  $$(MAKE) --no-print-directory handoff-$(1)-netlist-session

.PHONY: handoff-$(1)-netlist-session
handoff-$(1)-netlist-session:
	$$(call handoff_session,VIEW=netlist ABSTRACT=$(2) LEVEL=$(1) ODB=$(call handoff_results,$(1))/6_final.odb \
	  OUT_DIR=$(HANDOFF_DIR)/$(1),$(HANDOFF_WORK)/$(1)_netlist.log)

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(1),$(corner),$(3)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(mode),$(corner),$(3))))
endef

# The SDC of one level, mode and corner: the project's SDC as sign-off reads it on the routed level after the tree,
# with each at_mean_arrival written out as the register it chose, so that a chip flow reads it without the
# sign-off helper. Sign-off chooses that register one corner a session, so each corner has its own file.
# $(1) the level, $(2) the mode, $(3) the corner, $(4) the level whose model it reads
handoff_sdc_inputs = $(abspath $(HANDOFF_CONSTRAINTS))/$(1)_$(2).sdc $(call handoff_results,$(1))/6_final.odb \
  $(call handoff_results,$(1))/6_final.spef $(if $(4),$(HANDOFF_DIR)/$(4)/$(4)_$(3).lib)
define handoff_sdc
.PHONY: handoff-$(1)-sdc-$(2)-$(3)
handoff-$(1)-sdc-$(2)-$(3): handoff-$(1)-copy $(if $(4),handoff-$(4)-model-$(3))
	test -f $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc || rm -f $(HANDOFF_WORK)/stamps/$(1)_sdc_$(2)_$(3)
	$$(STAGE) $(HANDOFF_WORK)/stamps/$(1)_sdc_$(2)_$(3) \
	  "$$(TOOLS) $$$$(bash scripts/handoff_kit.sh libs $(3) | tr '\n' ' ')" \
	  "$(call handoff_sdc_inputs,$(1),$(2),$(3),$(4)) $$(SIGNOFF_SDC) scripts/handoff_sdc.sh scripts/handoff_sdc.tcl" \
	  env CHECKOUT=$(HANDOFF_CHECKOUT) SIGNOFF_SDC=$$(SIGNOFF_SDC) bash scripts/handoff_sdc.sh $(1) $(2) $(3) \
	    $(abspath $(HANDOFF_CONSTRAINTS))/$(1)_$(2).sdc $(call handoff_results,$(1))/6_final.odb \
	    $(call handoff_results,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	    $(HANDOFF_WORK)/$(1)_sdc_$(2)_$(3).log $(if $(4),$(HANDOFF_DIR)/$(4)/$(4)_$(3).lib)

endef

# The Liberty model of one level and corner: $(1) the level, $(2) the corner, $(3) the level whose model it reads
define handoff_model
handoff-$(1)-model-$(2): handoff-$(1)-sdc-func-$(2) $(if $(3),handoff-$(3)-model-$(2))
	test -f $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib || rm -f $(HANDOFF_WORK)/stamps/$(1)_model_$(2)
	libs="$$$$(bash scripts/handoff_kit.sh libs $(2) | tr '\n' ' ') $(if $(3),$(HANDOFF_DIR)/$(3)/$(3)_$(2).lib)"; \
	$$(STAGE) $(HANDOFF_WORK)/stamps/$(1)_model_$(2) "$$(TOOLS) $$$$libs" \
	  "$(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.spef \
	   $(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc \
	   $$(SCRIPTS)/handoff_views.tcl $$(SCRIPTS)/view_derate.tcl $$(SCRIPTS)/strict_sdc.tcl $(if $(3),$(HANDOFF_DIR)/$(3)/$(3)_$(2).lib)" \
	  env HANDOFF_LIBS="$$$$libs" $$(MAKE) --no-print-directory handoff-$(1)-model-$(2)-session

.PHONY: handoff-$(1)-model-$(2) handoff-$(1)-model-$(2)-session
handoff-$(1)-model-$(2)-session:
	$$(call handoff_session,VIEW=model LEVEL=$(1) CORNER=$(2) LIBS="$$$$HANDOFF_LIBS" \
	  ODB=$(call handoff_results,$(1))/6_final.odb SPEF=$(call handoff_results,$(1))/6_final.spef \
	  SDC=$(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc WORK_DIR=$(HANDOFF_WORK) OUT_DIR=$(HANDOFF_DIR)/$(1), \
	  $(HANDOFF_WORK)/$(1)_model_$(2).log)
	test -s $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib

endef

$(eval $(call handoff_level,lane,0,))
$(eval $(call handoff_level,tracker,1,lane))

# Manifest rows of a level: view, file in the hand-off and its source (the file copied, or a written view's inputs)
handoff_rows = \
  database $(1)/$(1).odb $(call handoff_results,$(1))/6_final.odb \
  gds $(1)/$(1).gds $(call handoff_results,$(1))/6_final.gds \
  lef $(1)/$(1).lef $(call handoff_results,$(1))/$(if $(filter tracker,$(1)),6_final.odb,$(1).lef) \
  netlist $(1)/$(1).v $(call handoff_results,$(1))/6_final.odb \
  netlist_supply $(1)/$(1).pg.v $(call handoff_results,$(1))/6_final.odb \
  spef $(1)/$(1).spef $(call handoff_results,$(1))/6_final.spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc_$(mode)_$(corner) \
    $(1)/$(1)_$(mode)_$(corner).sdc $(call handoff_sdc_sources,$(1),$(mode),$(corner)))) \
  $(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner) $(1)/$(1)_$(corner).lib \
    $(call handoff_model_sources,$(1),$(corner)))

# The inputs of a level's SDC of a mode and corner, the project's SDC first, as one field
handoff_sdc_sources = $(subst $(space),$(,),$(strip $(call handoff_sdc_inputs,$(1),$(2),$(3),$(if $(filter tracker,$(1)),lane))))

# The inputs of a level's model at a corner, as one field
empty :=
space := $(empty) $(empty)
handoff_model_sources = $(subst $(space),$(,),$(strip $(call handoff_results,$(1))/6_final.odb \
  $(call handoff_results,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc \
  $(if $(filter tracker,$(1)),$(HANDOFF_DIR)/lane/lane_$(2).lib)))

handoff-manifest:
	{ \
	  printf 'lane\t%s\t%s\t$(LANE_RUN)\t$(HANDOFF_COMMIT)\t%s\n' $(call handoff_rows,lane); \
	  printf 'tracker\t%s\t%s\t$(TRACKER_RUN)\t$(HANDOFF_COMMIT)\t%s\n' $(call handoff_rows,tracker); \
	} | CHECKOUT=$(HANDOFF_CHECKOUT) bash scripts/handoff_manifest.sh $(HANDOFF_DIR)

handoff-check:
	bash scripts/handoff_check.sh $(HANDOFF_DIR)
