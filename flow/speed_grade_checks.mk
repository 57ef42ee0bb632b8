# Release 1.3's speed grade: the project's checks on pme_top_1ghz with its own partition, and
# the wire RC and setup margin checks on both of its levels
#   make -f flow/speed_grade_checks.mk grade-checks THREADS=4
#   make -f flow/speed_grade_checks.mk grade-correlation THREADS=4
# Nothing here builds a layout: the speed grade's build (flow/speed_grade.mk) comes first.

include flow/speed_grade_settings.mk
$(foreach setting,$(GRADE_LAYOUT_SETTINGS),$(eval $(setting)))
GRADE_SOURCE := $(GRADE_PATH)/src
THREADS ?= 4
include flow/route.mk
.DEFAULT_GOAL := grade-checks

GRADE_POD_FINAL := $(POD_DIR)/12_route
GRADE_TOP_FINAL := $(TOP_DIR)/$(TOP_FINAL_STAGE)
GRADE_POD_LEF := $(POD_VIEW_DIR)/pme_pod.lef
GRADE_CHECK_DIR ?= build/checks-1ghz
GRADE_RC_DIR ?= build/rc-1ghz
GRADE_PERIOD_PS := 1000

.PHONY: grade-checks grade-check-floorplan grade-check-placed grade-layouts grade-correlation grade-budgets

# Final and placed views that the checks read
GRADE_CHECK_INPUTS := $(foreach suffix,v spef def,$(GRADE_POD_FINAL).$(suffix) $(GRADE_TOP_FINAL).$(suffix)) \
  $(GRADE_POD_LEF) $(GRADE_SOURCE)/applied.txt \
  $(foreach level,$(POD_DIR) $(TOP_DIR),$(level)/9_detail_place.def $(level)/9_detail_place.odb) \
  $(GRADE_TOP_FINAL).odb

# Global-route databases, stage slacks and routed layouts of the correlation
GRADE_RC_INPUTS := $(foreach level,$(POD_DIR) $(TOP_DIR),$(level)/11_global_route.odb $(level)/12_route.def \
  $(foreach stage,9_detail_place 10_cts 11_global_route,$(level)/$(stage).slack.tsv)) \
  $(GRADE_POD_LEF) $(POD_VIEW_DIR)/pme_pod_SS.lib

# Every file present, and each level's stages in order, which a build still running or
# stopped part way breaks
GRADE_STAGE_ORDER := $(foreach stage,9_detail_place 10_cts 11_global_route 12_route,$(POD_DIR)/$(stage).odb) \
  $(POD_DIR)/final/pme_pod.def - \
  $(foreach stage,9_detail_place 10_cts 11_global_route 12_route $(TOP_FINAL_STAGE),$(TOP_DIR)/$(stage).odb) \
  $(TOP_DIR)/final/pme_top.def
grade-layouts:
	@missing=0; for file in $(sort $(GRADE_CHECK_INPUTS) $(GRADE_RC_INPUTS)); do \
	  [ -s $$file ] || { echo "FAIL the speed grade's build has no $$file"; missing=1; }; \
	done; \
	previous=-; for file in $(GRADE_STAGE_ORDER); do \
	  if [ $$previous != - ] && [ $$file != - ] && [ $$previous -nt $$file ]; then \
	    echo "FAIL $$previous is newer than $$file, so the speed grade's build stopped or is still running"; missing=1; \
	  fi; previous=$$file; \
	done; exit $$missing

# Project checks, each timed. The SDC settings are read by the clock and flat timing
# measurements and by their bad-input runs.
GRADE_FIGURES := check-xcheck check-clock check-floorplan-figures check-slvt check-flat-timing check-scan \
  checks-selftest
GRADE_GATES := grade-check-floorplan grade-check-placed
GRADE_FIGURE_MAKE = env TOP_SDC=$(TOP_SDC) TOP_SDC_PREFIX=pme_top_1ghz $(MAKE) --no-print-directory \
  -f scripts/checks.mk POD_FINAL=$(GRADE_POD_FINAL) TOP_FINAL=$(GRADE_TOP_FINAL) POD_LEF=$(GRADE_POD_LEF) \
  CHECK_DIR=$(GRADE_CHECK_DIR) XCHECK_SOURCE=$(GRADE_SOURCE) \
  CHECK_TIMER_ARGS="-no_init -no_splash -exit -threads $(THREADS)"
GRADE_GATE_MAKE = $(MAKE) --no-print-directory -k -f flow/speed_grade_checks.mk THREADS=$(THREADS) \
  GRADE_CHECK_DIR=$(GRADE_CHECK_DIR)

grade-checks:
	@mkdir -p $(GRADE_CHECK_DIR)
	@rm -f $(GRADE_CHECK_DIR)/summary.txt
	@status=0; \
	timed() { \
	  check=$$1; shift; start=$$(date +%s); \
	  if "$$@"; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$check, $$(( $$(date +%s) - start )) s" | tee -a $(GRADE_CHECK_DIR)/summary.txt; \
	}; \
	$(GRADE_GATE_MAKE) grade-layouts || status=1; \
	for check in $(GRADE_FIGURES); do timed $$check $(GRADE_FIGURE_MAKE) $$check; done; \
	for check in $(GRADE_GATES); do timed $$check $(GRADE_GATE_MAKE) $$check; done; \
	echo "grade-checks: $$( [ $$status -eq 0 ] && echo every check passed || echo some check failed ) ($(GRADE_CHECK_DIR))"; \
	exit $$status

# Gate runs are named LEVEL-STAGE
grade_level = $(word 1,$(subst -, ,$(1)))
grade_stage = $(word 2,$(subst -, ,$(1)))

# Floorplan and scan gate: the partition as placed (its routed layout holds filler cells,
# which the gate would count as utilization), the top as placed and as finished
GRADE_FLOORPLAN_RUNS := pme_pod-9_detail_place pme_top-9_detail_place pme_top-$(TOP_FINAL_STAGE)
grade-check-floorplan: $(addprefix grade-floorplan-,$(GRADE_FLOORPLAN_RUNS))
grade-floorplan-%:
	@mkdir -p $(GRADE_CHECK_DIR)
	env DESIGN=$(call grade_level,$*) DEF_FILE=$(LAYOUT_DIR)/$(call grade_level,$*)/$(call grade_stage,$*).def \
	  BLOCK_LEFS=$(if $(filter pme_top,$(call grade_level,$*)),$(GRADE_POD_LEF)) $(CHECK_FLOORPLAN) \
	  > $(GRADE_CHECK_DIR)/check_floorplan_$*.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|NOTE)|misses|Error" $(GRADE_CHECK_DIR)/check_floorplan_$*.log; [ $$status -eq 0 ]

# Constraint, endpoint, macro and supply gate on the same databases. The gate reads its
# stage from the level folder and writes its reports there, so each database is linked
# into a folder of this run's own.
grade-check-placed: $(addprefix grade-placed-,$(GRADE_FLOORPLAN_RUNS))
grade-placed-%:
	@mkdir -p $(GRADE_CHECK_DIR)/placed_gate/$*
	ln -sf $(abspath $(LAYOUT_DIR)/$(call grade_level,$*)/$(call grade_stage,$*).odb) \
	  $(GRADE_CHECK_DIR)/placed_gate/$*/$(call grade_stage,$*).odb
	env $(LAYOUT_ENV) $($(call grade_level,$*)_ROUTE_ENV) LEVEL_DIR=$(GRADE_CHECK_DIR)/placed_gate/$* \
	  CHECK_STAGE=$(call grade_stage,$*) $(PNR) $(PNR_ARGS) flow/check_placed.tcl \
	  > $(GRADE_CHECK_DIR)/placed_gate/$*/check_placed.log 2>&1; status=$$?; \
	  grep -E "MISS|CHECK|Error" $(GRADE_CHECK_DIR)/placed_gate/$*/check_placed.log | head -30; [ $$status -eq 0 ]

# Wire RC correlation and setup margin check by tech/correlation.mk on the speed grade's
# layouts, with the release's margin table. Every stage hash of the build is taken as
# current (-o), so that no layout stage runs again from here, and the databases must exist.
GRADE_STAGE_HASHES = $(wildcard $(POD_DIR)/*.hash $(TOP_DIR)/*.hash)
GRADE_CORRELATION_MAKE = $(MAKE) --no-print-directory -f tech/correlation.mk $(addprefix -o ,$(GRADE_STAGE_HASHES)) \
  LAYOUT_DIR=$(LAYOUT_DIR) POD_NETLIST=$(POD_NETLIST) TOP_NETLIST=$(TOP_NETLIST) POD_SDC=$(POD_SDC) \
  TOP_SDC=$(TOP_SDC) TOP_LEVEL_STEPS=$(TOP_LEVEL_STEPS) THREADS=$(THREADS) RC_DIR=$(GRADE_RC_DIR) \
  MARGIN_PERIOD_PS=$(GRADE_PERIOD_PS)
grade-correlation:
	@mkdir -p $(GRADE_RC_DIR)
	@rm -f $(GRADE_RC_DIR)/summary.txt
	@$(MAKE) --no-print-directory -f flow/speed_grade_checks.mk grade-layouts || exit 1; \
	status=0; \
	for check in rc-check margins-check margins-check-test; do \
	  start=$$(date +%s); \
	  if $(GRADE_CORRELATION_MAKE) $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$check, $$(( $$(date +%s) - start )) s" | tee -a $(GRADE_RC_DIR)/summary.txt; \
	done; \
	echo "grade-correlation: $$( [ $$status -eq 0 ] && echo every check passed || echo some check failed ) ($(GRADE_RC_DIR))"; \
	exit $$status

# The partition's port budgets against what the top takes at the partition's pins, timed as
# sign-off times the top (its netlist, its SPEF from sign-off and the partition's view of the
# slow corner), after a whole sign-off run of pme_top_1ghz. Not part of make signoff while the
# project's row port_budgets_1ghz stands in signoff/pending. The comparison is first seen to
# fail on bad copies of the log.
GRADE_BUDGET_DIR = $(GRADE_CHECK_DIR)/budgets
grade-budgets:
	@mkdir -p $(GRADE_BUDGET_DIR)
	@test -s build/signoff/pme_top_1ghz/parasitics/SS.spef \
	  || { echo "FAIL no sign-off SPEF of pme_top_1ghz: run its sign-off first"; exit 1; }
	env BUILD_DIR=build LEVEL=pme_top_1ghz CORNER=SS PERIOD_PS=$(GRADE_PERIOD_PS) NETLIST=$(GRADE_TOP_FINAL).v \
	  REPORT_FILE=$(GRADE_BUDGET_DIR)/pme_top_1ghz_SS.rpt $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/path_groups.tcl > $(GRADE_BUDGET_DIR)/pme_top_1ghz_SS.log 2>&1 \
	  || { tail -5 $(GRADE_BUDGET_DIR)/pme_top_1ghz_SS.log; exit 1; }
	tests/cases/budget_match_bad_log.sh $(GRADE_BUDGET_DIR)/pme_top_1ghz_SS.log $(GRADE_POD_LEF) $(GRADE_BUDGET_DIR)/cases
	python3 scripts/budget_match.py $(GRADE_BUDGET_DIR)/pme_top_1ghz_SS.log signoff/pme_pod_1ghz.toml $(GRADE_POD_LEF)
