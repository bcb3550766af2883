# Test targets: the README's `make test`, run by CI on every landing

SIGNOFF_CI = build/signoff/ci
CI_LOGS = build/ci
LANE_BASE = build/flow/lane/results/asap7/lane/base
TRACKER_BASE = build/flow/tracker/results/asap7/tracker/base
TEST_PARTS = test-lane-function test-tracker-function test-flow

.PHONY: test test-lane-function test-tracker-function test-flow test-floorplan test-xcheck lane-typical-view

# Function checks and the flow run side by side, each with its own log; a failing part fails the target
test:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.status
	@for part in $(TEST_PARTS); do \
	  ( $(MAKE) --no-print-directory $$part > $(CI_LOGS)/$$part.log 2>&1; echo $$? > $(CI_LOGS)/$$part.status ) & \
	done; wait
	@failed=0; passed=0; \
	for part in $(TEST_PARTS); do \
	  echo "== $$part"; tail -n 30 $(CI_LOGS)/$$part.log; \
	  if [ "$$(cat $(CI_LOGS)/$$part.status)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# Lock, design, bench, coverage and mutants at both levels; the lane is tested where it stands in the top's bench and by its own
test-lane-function:
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j 3 --out $(SIGNOFF_CI)/lane_function

test-tracker-function:
	signoff run signoff/tracker.toml --only lock,design,bench,coverage,mutants -j 3 --out $(SIGNOFF_CI)/tracker_function

# The lane through global placement with its early check and the floorplan and scan check, the four-state reset
# check, the failing cases of the figure and flat timing scripts, then the top's early check on its synthesized netlist (the lane's views come from the routed lane, which
# CI does not build, so paths through the lanes are left to the whole sign-off run)
test-flow:
	$(MAKE) --no-print-directory lane-gpl
	signoff run signoff/lane.toml --early $(LANE_BASE)/3_3_place_gp.odb --out $(SIGNOFF_CI)/lane_early
	$(MAKE) --no-print-directory test-floorplan
	$(MAKE) --no-print-directory test-xcheck
	sh tests/level_figures_fails.sh
	sh tests/flat_timing_fails.sh
	sh tests/offset_report_fails.sh
	sh tests/hold_buffers_fails.sh
	bash tests/handoff_fails.sh
	sh tests/integration_figures_fails.sh
	$(MAKE) --no-print-directory tracker-synth
	signoff run signoff/tracker.toml --early $(TRACKER_BASE)/1_2_yosys.v --out $(SIGNOFF_CI)/tracker_early

test-floorplan:
	LEVEL=lane ODB=$(LANE_BASE)/3_3_place_gp.odb CONFIG=flow/lane/config.mk \
	  SYNC_LIST=build/flow/lane/reports/asap7/lane/base/scan_excluded.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	sh tests/check_floorplan_fails.sh

test-xcheck:
	sh scripts/xcheck.sh
	sh tests/xcheck_fails.sh

# A typical-corner view of the routed lane, for sign-off's typical corner only; the top's flow reads the slow and fast views
lane-typical-view: lane-views
	$(STAGE) $(LANE_STAMPS)/typical_view "$(SETTINGS)" \
	  "$(LANE_STAMPS)/eco constraints/lane_func.sdc $(SCRIPTS)/lane_views.tcl $(SCRIPTS)/view_derate.tcl" \
	  env VIEW=typical $(call orfs,lane) run 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
	  RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/lane_views.tcl RUN_LOG_NAME_STEM=views_typical

# ---------------------------------------------------------------------------------------------------------------
# Release: `make signoff` builds both levels to GDS from this checkout, then runs the sign-off command on the lane
# and on the top (each in its own folder, with --record, so that their figures go to runs/signoff.csv in this
# checkout) and the project's own scripts. The lane's parts run beside the top's build
# once the lane's views are written; the top's parts run side by side once the top's routed ECO has written its GDS.
# The top's sign-off waits for the lane's to end, since its levels check reads the lane run's report: in the run on
# commit 3e8fa39, resumed at the routed ECO, the top's sign-off began while the lane's was still running, and levels
# failed with 'no run of its own has judged this GDS'.
# Each part has its log and status under build/signoff/release, and the build's two steps theirs; the target fails
# when a step or a part fails or cannot run. A sign-off verdict of SIGNOFF OPEN (every failure listed in
# signoff/pending) counts as run; SIGNOFF FAIL does not. NUM_CORES on make's command line sets the threads of each
# flow stage for the whole run.

RELEASE = build/signoff/release
LANE_RELEASE_PARTS = release-lane-signoff release-lane-figures release-lane-scan
TRACKER_RELEASE_PARTS = release-tracker-signoff release-tracker-figures release-tracker-scan release-flat-timing \
  release-floorplan release-xcheck release-offsets release-hold-buffers release-integration-figures
RELEASE_STEPS = release-lane-build release-tracker-build
RELEASE_PARTS = $(LANE_RELEASE_PARTS) $(TRACKER_RELEASE_PARTS)

# One part or step: its log and exit status in $(RELEASE), with its time in seconds
# The recipe shell stops at the first failing command, so a part's status is caught before it is written: without
# that, a failing part left no status and was listed as not run, and a failing lane part ended the lane's loop.
release_part = part_start=$$(date +%s); part_status=0; \
  $(MAKE) --no-print-directory $(1) > $(RELEASE)/$(1).log 2>&1 || part_status=$$?; \
  echo $$part_status > $(RELEASE)/$(1).status; echo "$(1) $$(( $$(date +%s) - part_start )) s" >> $(RELEASE)/times.txt

.PHONY: signoff release-lane-build release-tracker-build $(RELEASE_PARTS)
signoff:
	@mkdir -p $(RELEASE)
	@rm -f $(RELEASE)/*.status $(RELEASE)/times.txt
	@start=$$(date +%s); \
	$(call release_part,release-lane-build); \
	if [ "$$(cat $(RELEASE)/release-lane-build.status)" = 0 ]; then \
	  ( for part in $(LANE_RELEASE_PARTS); do $(call release_part,$$part); done ) & \
	  $(call release_part,release-tracker-build); \
	  if [ "$$(cat $(RELEASE)/release-tracker-build.status)" = 0 ]; then \
	    for part in $(TRACKER_RELEASE_PARTS); do ( \
	      if [ $$part = release-tracker-signoff ]; then \
	        while [ ! -f $(RELEASE)/release-lane-signoff.status ]; do sleep 30; done; \
	      fi; \
	      $(call release_part,$$part) ) & done; \
	  fi; \
	  wait; \
	fi; \
	failed=0; \
	for part in $(RELEASE_STEPS) $(RELEASE_PARTS); do \
	  if [ ! -f $(RELEASE)/$$part.status ]; then echo "== $$part: not run"; failed=$$((failed + 1)); continue; fi; \
	  status=$$(cat $(RELEASE)/$$part.status); \
	  echo "== $$part: exit $$status"; tail -n 12 $(RELEASE)/$$part.log; \
	  if [ "$$status" != 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	cat $(RELEASE)/times.txt; \
	echo "release: $$failed of $(words $(RELEASE_STEPS) $(RELEASE_PARTS)) steps and parts failed or not run, $$(( $$(date +%s) - start )) s, NUM_CORES=$(NUM_CORES)"; \
	test $$failed = 0

release-lane-build:
	$(MAKE) --no-print-directory lane-views lane-typical-view

# The lane's views are in place by now, so the top's stages do not revisit the lane's
release-tracker-build:
	$(MAKE) --no-print-directory tracker-eco LANE_VIEWS_TARGET=

release-lane-signoff:
	signoff run signoff/lane.toml -j 4 --record --out $(RELEASE)/lane

release-tracker-signoff:
	signoff run signoff/tracker.toml -j 12 --record --out $(RELEASE)/tracker

release-lane-figures:
	LEVEL=lane ODB=$(LANE_BASE)/6_final.odb openroad -exit -no_init scripts/level_figures.tcl

release-tracker-figures:
	LEVEL=tracker ODB=$(TRACKER_BASE)/6_final.odb openroad -exit -no_init scripts/level_figures.tcl

release-lane-scan:
	sh scripts/scan_shift.sh lane
	sh tests/scan_shift_fails.sh

release-tracker-scan:
	sh scripts/scan_shift.sh tracker

release-flat-timing:
	bash scripts/flat_timing.sh

# The routed top's figures for doc/integration.rst: outline, wire by layer, pins, supply straps and the keep-out
release-integration-figures:
	ODB=$(TRACKER_BASE)/6_final.odb KEEPOUT=obstructions OUT=$(RELEASE)/integration_figures.txt \
	  openroad -python -exit scripts/integration_figures.py > /dev/null

# The parts run side by side, so the offset report has functional flat timing sessions of its own. Their missed
# targets (status 1) are release-flat-timing's to judge; a run that cannot judge (status 2) fails this part.
release-offsets:
	status=0; FLAT_OUT=$(RELEASE)/offsets/flat MODES=func JOBS=2 bash scripts/flat_timing.sh || status=$$?; test $$status -le 1
	FLAT_OUT=$(RELEASE)/offsets/flat OFFSET_OUT=$(RELEASE)/offsets tclsh scripts/offset_report.tcl

release-hold-buffers:
	HOLD_OUT=$(RELEASE)/hold_buffers openroad -exit -no_init scripts/hold_buffers.tcl

# The floorplan targets are those of the placed design; the final netlist's chains are shifted by release-*-scan
release-floorplan:
	LEVEL=lane ODB=$(LANE_BASE)/3_place.odb CONFIG=flow/lane/config.mk \
	  SYNC_LIST=build/flow/lane/reports/asap7/lane/base/scan_excluded.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	LEVEL=tracker ODB=$(TRACKER_BASE)/3_place.odb CONFIG=flow/tracker/config.mk \
	  SYNC_LIST=build/flow/tracker/reports/asap7/tracker/base/scan_excluded.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl

release-xcheck:
	sh scripts/xcheck.sh
