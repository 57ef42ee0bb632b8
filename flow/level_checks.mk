# The project's checks on a top built again under release 1.2's module names (the speed grade,
# the 128-counter derivative) with its own partition, and the wire RC, setup margin and port
# budget checks on both of its levels. The including make file sets:
#   CHECKS_PREFIX           target prefix (CHECKS_PREFIX-checks, -correlation, -budgets, ...)
#   CHECKS_NAME             the pair's name in messages
#   CHECKS_MAKEFILE         the including make file, run again for the gates
#   CHECKS_LAYOUT_SETTINGS  the pair's layout settings (LAYOUT_DIR, netlists, constraints, ...)
#   CHECKS_SOURCE           the pair's patched copy of rtl/ and tb/
#   CHECKS_CHECK_DIR, CHECKS_RC_DIR  output folders
#   CHECKS_PERIOD_PS        the clk period
#   CHECKS_TOP_SDC_PREFIX   the top's constraints, constraints/PREFIX_MODE.sdc
#   CHECKS_TOP_LEVEL, CHECKS_POD_TOML  the top's sign-off level and the partition's configuration
# Nothing here builds a layout: the pair's build comes first.

$(foreach setting,$(CHECKS_LAYOUT_SETTINGS),$(eval $(setting)))
THREADS ?= 4
include flow/route.mk

CHECKS_POD_FINAL := $(POD_DIR)/12_route
CHECKS_TOP_FINAL := $(TOP_DIR)/$(TOP_FINAL_STAGE)
CHECKS_POD_LEF := $(POD_VIEW_DIR)/pme_pod.lef

.PHONY: $(CHECKS_PREFIX)-checks $(CHECKS_PREFIX)-check-floorplan $(CHECKS_PREFIX)-check-placed $(CHECKS_PREFIX)-layouts $(CHECKS_PREFIX)-correlation $(CHECKS_PREFIX)-budgets

# Final and placed views that the checks read
CHECKS_CHECK_INPUTS := $(foreach suffix,v spef def,$(CHECKS_POD_FINAL).$(suffix) $(CHECKS_TOP_FINAL).$(suffix)) \
  $(CHECKS_POD_LEF) $(CHECKS_SOURCE)/applied.txt \
  $(foreach level,$(POD_DIR) $(TOP_DIR),$(level)/9_detail_place.def $(level)/9_detail_place.odb) \
  $(CHECKS_TOP_FINAL).odb

# Global-route databases, stage slacks and routed layouts of the correlation
CHECKS_RC_INPUTS := $(foreach level,$(POD_DIR) $(TOP_DIR),$(level)/11_global_route.odb $(level)/12_route.def \
  $(foreach stage,9_detail_place 10_cts 11_global_route,$(level)/$(stage).slack.tsv)) \
  $(CHECKS_POD_LEF) $(POD_VIEW_DIR)/pme_pod_SS.lib

# Every file present, and each level's stages in order, which a build still running or
# stopped part way breaks
CHECKS_STAGE_ORDER := $(foreach stage,9_detail_place 10_cts 11_global_route 12_route,$(POD_DIR)/$(stage).odb) \
  $(POD_DIR)/final/pme_pod.def - \
  $(foreach stage,9_detail_place 10_cts 11_global_route 12_route $(TOP_FINAL_STAGE),$(TOP_DIR)/$(stage).odb) \
  $(TOP_DIR)/final/pme_top.def
$(CHECKS_PREFIX)-layouts:
	@missing=0; for file in $(sort $(CHECKS_CHECK_INPUTS) $(CHECKS_RC_INPUTS)); do \
	  [ -s $$file ] || { echo "FAIL $(CHECKS_NAME)'s build has no $$file"; missing=1; }; \
	done; \
	previous=-; for file in $(CHECKS_STAGE_ORDER); do \
	  if [ $$previous != - ] && [ $$file != - ] && [ $$previous -nt $$file ]; then \
	    echo "FAIL $$previous is newer than $$file, so $(CHECKS_NAME)'s build stopped or is still running"; missing=1; \
	  fi; previous=$$file; \
	done; exit $$missing

# Project checks, each timed. The SDC settings are read by the clock and flat timing
# measurements and by their bad-input runs.
CHECKS_FIGURES := check-xcheck check-clock check-floorplan-figures check-slvt check-flat-timing check-scan \
  checks-selftest
CHECKS_GATES := $(CHECKS_PREFIX)-check-floorplan $(CHECKS_PREFIX)-check-placed
CHECKS_FIGURE_MAKE = env TOP_SDC=$(TOP_SDC) TOP_SDC_PREFIX=$(CHECKS_TOP_SDC_PREFIX) $(MAKE) --no-print-directory \
  -f scripts/checks.mk POD_FINAL=$(CHECKS_POD_FINAL) TOP_FINAL=$(CHECKS_TOP_FINAL) POD_LEF=$(CHECKS_POD_LEF) \
  CHECK_DIR=$(CHECKS_CHECK_DIR) XCHECK_SOURCE=$(CHECKS_SOURCE) \
  CHECK_TIMER_ARGS="-no_init -no_splash -exit -threads $(THREADS)"
CHECKS_GATE_MAKE = $(MAKE) --no-print-directory -k -f $(CHECKS_MAKEFILE) THREADS=$(THREADS) \
  CHECKS_CHECK_DIR=$(CHECKS_CHECK_DIR)

$(CHECKS_PREFIX)-checks:
	@mkdir -p $(CHECKS_CHECK_DIR)
	@rm -f $(CHECKS_CHECK_DIR)/summary.txt
	@status=0; \
	timed() { \
	  check=$$1; shift; start=$$(date +%s); \
	  if "$$@"; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$check, $$(( $$(date +%s) - start )) s" | tee -a $(CHECKS_CHECK_DIR)/summary.txt; \
	}; \
	$(CHECKS_GATE_MAKE) $(CHECKS_PREFIX)-layouts || status=1; \
	for check in $(CHECKS_FIGURES); do timed $$check $(CHECKS_FIGURE_MAKE) $$check; done; \
	for check in $(CHECKS_GATES); do timed $$check $(CHECKS_GATE_MAKE) $$check; done; \
	echo "$(CHECKS_PREFIX)-checks: $$( [ $$status -eq 0 ] && echo every check passed || echo some check failed ) ($(CHECKS_CHECK_DIR))"; \
	exit $$status

# Gate runs are named LEVEL-STAGE
checks_level = $(word 1,$(subst -, ,$(1)))
checks_stage = $(word 2,$(subst -, ,$(1)))

# Floorplan and scan gate: the partition as placed (its routed layout holds filler cells,
# which the gate would count as utilization), the top as placed and as finished
CHECKS_FLOORPLAN_RUNS := pme_pod-9_detail_place pme_top-9_detail_place pme_top-$(TOP_FINAL_STAGE)
$(CHECKS_PREFIX)-check-floorplan: $(addprefix $(CHECKS_PREFIX)-floorplan-,$(CHECKS_FLOORPLAN_RUNS))
$(CHECKS_PREFIX)-floorplan-%:
	@mkdir -p $(CHECKS_CHECK_DIR)
	env DESIGN=$(call checks_level,$*) DEF_FILE=$(LAYOUT_DIR)/$(call checks_level,$*)/$(call checks_stage,$*).def \
	  BLOCK_LEFS=$(if $(filter pme_top,$(call checks_level,$*)),$(CHECKS_POD_LEF)) \
	  LEVEL_SETTINGS=$(if $(filter pme_top,$(call checks_level,$*)),$(TOP_LEVEL_SETTINGS),$(POD_LEVEL_SETTINGS)) $(CHECK_FLOORPLAN) \
	  > $(CHECKS_CHECK_DIR)/check_floorplan_$*.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|NOTE)|misses|Error" $(CHECKS_CHECK_DIR)/check_floorplan_$*.log; [ $$status -eq 0 ]

# Constraint, endpoint, macro and supply gate on the same databases. The gate reads its
# stage from the level folder and writes its reports there, so each database is linked
# into a folder of this run's own.
$(CHECKS_PREFIX)-check-placed: $(addprefix $(CHECKS_PREFIX)-placed-,$(CHECKS_FLOORPLAN_RUNS))
$(CHECKS_PREFIX)-placed-%:
	@mkdir -p $(CHECKS_CHECK_DIR)/placed_gate/$*
	ln -sf $(abspath $(LAYOUT_DIR)/$(call checks_level,$*)/$(call checks_stage,$*).odb) \
	  $(CHECKS_CHECK_DIR)/placed_gate/$*/$(call checks_stage,$*).odb
	env $(LAYOUT_ENV) $($(call checks_level,$*)_ROUTE_ENV) LEVEL_DIR=$(CHECKS_CHECK_DIR)/placed_gate/$* \
	  CHECK_STAGE=$(call checks_stage,$*) $(PNR) $(PNR_ARGS) flow/check_placed.tcl \
	  > $(CHECKS_CHECK_DIR)/placed_gate/$*/check_placed.log 2>&1; status=$$?; \
	  grep -E "MISS|CHECK|Error" $(CHECKS_CHECK_DIR)/placed_gate/$*/check_placed.log | head -30; [ $$status -eq 0 ]

# Wire RC correlation and setup margin check by tech/correlation.mk on the level pair's
# layouts, with the release's margin table. Every stage hash of the build is taken as
# current (-o), so that no layout stage runs again from here, and the databases must exist.
CHECKS_STAGE_HASHES = $(wildcard $(POD_DIR)/*.hash $(TOP_DIR)/*.hash)
CHECKS_CORRELATION_MAKE = $(MAKE) --no-print-directory -f tech/correlation.mk $(addprefix -o ,$(CHECKS_STAGE_HASHES)) \
  LAYOUT_DIR=$(LAYOUT_DIR) POD_NETLIST=$(POD_NETLIST) TOP_NETLIST=$(TOP_NETLIST) POD_SDC=$(POD_SDC) \
  TOP_SDC=$(TOP_SDC) TOP_LEVEL_STEPS=$(TOP_LEVEL_STEPS) POD_LEVEL_SETTINGS=$(POD_LEVEL_SETTINGS) \
  TOP_LEVEL_SETTINGS=$(TOP_LEVEL_SETTINGS) THREADS=$(THREADS) RC_DIR=$(CHECKS_RC_DIR) MARGIN_PERIOD_PS=$(CHECKS_PERIOD_PS)
$(CHECKS_PREFIX)-correlation:
	@mkdir -p $(CHECKS_RC_DIR)
	@rm -f $(CHECKS_RC_DIR)/summary.txt
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(CHECKS_PREFIX)-layouts || exit 1; \
	status=0; \
	for check in rc-check margins-check margins-check-test; do \
	  start=$$(date +%s); \
	  if $(CHECKS_CORRELATION_MAKE) $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$check, $$(( $$(date +%s) - start )) s" | tee -a $(CHECKS_RC_DIR)/summary.txt; \
	done; \
	echo "$(CHECKS_PREFIX)-correlation: $$( [ $$status -eq 0 ] && echo every check passed || echo some check failed ) ($(CHECKS_RC_DIR))"; \
	exit $$status

# The partition's port budgets against what the top takes at the partition's pins, and the
# partition's own side of each crossing, by scripts/budgets.mk after whole sign-off runs of
# both levels; the comparison is first seen to fail on bad copies of the log
CHECKS_BUDGET_DIR = $(CHECKS_CHECK_DIR)/budgets
$(CHECKS_PREFIX)-budgets:
	$(MAKE) --no-print-directory -f scripts/budgets.mk budgets-$(CHECKS_TOP_LEVEL) BUDGET_DIR=$(CHECKS_BUDGET_DIR) THREADS=$(THREADS)
