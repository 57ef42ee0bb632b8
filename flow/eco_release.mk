# Release 1.2 on the ECO top: its hand-off views, and the project's checks and placement
# gates on its final layout. The ECO's own stages come from flow/eco.mk.
#   make -f flow/eco_release.mk release-views   partition and ECO top views for the hand-off
#   make -f flow/eco_release.mk eco-checks      every project check on the ECO top
include flow/eco.mk
.DEFAULT_GOAL := eco-checks

ECO_STAGE := 14_counters
# The ECO folder as the recipes name it, relative to the repository, which the reports quote
ECO_PATH := $(patsubst $(PME_ROOT)/%,%,$(ECO_DIR))
ECO_FINAL := $(ECO_DIR)/$(ECO_STAGE)
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_SPEF := $(ECO_VIEW_DIR)/pme_top_all_corners.spef
ECO_VIEWS := $(ECO_VIEW_DIR)/pme_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/pme_top_$(corner).lib)
ECO_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(ECO_VIEW_DIR)/pme_top_$(mode).sdc)
POD_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(POD_VIEW_DIR)/pme_pod_$(mode).sdc)

.PHONY: eco-views eco-spef eco-handoff-sdc release-views eco-checks eco-check-figures \
  eco-check-floorplan eco-check-placed

# Parasitics of the ECO top's final DEF, as for the frozen top
eco-spef: $(ECO_SPEF)
$(ECO_SPEF): $(ECO_DIR)/final/pme_top.gds flow/parasitics.tcl tech/wire_rc.tcl $(POD_VIEW_DIR)/pme_pod.lef
	@mkdir -p $(ECO_VIEW_DIR)
	env TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) WIRE_RC_FILE=tech/wire_rc.tcl DESIGN=pme_top \
	  LEVEL_DIR=$(ECO_PATH) BLOCK_LEFS="$(POD_VIEW_DIR)/pme_pod.lef" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/parasitics.tcl \
	  > $(ECO_VIEW_DIR)/parasitics.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/parasitics.log; exit 1; }

# LEF and Liberty of the ECO top, one corner a session, timed on that extraction
eco-views: $(ECO_VIEWS)
$(ECO_VIEW_DIR)/pme_top_%.lib: $(ECO_FINAL).odb $(ECO_SPEF) flow/views.tcl $(TOP_SDC) $(POD_VIEWS)
	@mkdir -p $(ECO_VIEW_DIR)
	env $(LAYOUT_ENV) $(pme_top_ROUTE_ENV) LEVEL_DIR=$(ECO_PATH) CORNER=$* VIEW_STAGE=$(ECO_STAGE) \
	  SPEF_FILE=$(ECO_PATH)/views/pme_top_all_corners.spef $(PNR) $(PNR_ARGS) flow/views.tcl \
	  > $(ECO_VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/views_$*.log; exit 1; }
$(ECO_VIEW_DIR)/pme_top.lef: $(ECO_VIEW_DIR)/pme_top_SS.lib

# Stand-alone SDC of each mode, from the ECO top's final DEF and its extraction
define eco_handoff_sdc_rule
$(ECO_VIEW_DIR)/pme_top_$(1).sdc: $(ECO_DIR)/final/pme_top.gds $(ECO_SPEF) constraints/pme_top_$(1).sdc \
  flow/handoff_sdc.tcl $(POD_VIEWS)
	env TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=pme_top LEVEL_DIR=$(ECO_PATH) STAGE=$(ECO_STAGE) \
	  MODE=$(1) SDC_FILE=constraints/pme_top_$(1).sdc SPEF_FILE=$(ECO_PATH)/views/pme_top_all_corners.spef \
	  BLOCK_LEFS="$(POD_VIEW_DIR)/pme_pod.lef" BLOCK_VIEWS="$(POD_VIEW_DIR)/pme_pod" OUT_FILE=$(ECO_PATH)/views/pme_top_$(1).sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/handoff_sdc.tcl \
	  > $(ECO_VIEW_DIR)/handoff_sdc_$(1).log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/handoff_sdc_$(1).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call eco_handoff_sdc_rule,$(mode))))
eco-handoff-sdc: $(ECO_HANDOFF_SDC)

# Release 1.2 hands off the partition and the ECO top; the frozen top is not delivered, so
# this stands apart from the routing makefile's handoff-views, which also makes its views
release-views: pod-views pod-spef $(POD_HANDOFF_SDC) eco-views eco-spef eco-handoff-sdc

# Project checks on the ECO top, with the routed partition, in a folder of their own
# Every check runs, and any failure fails the target
ECO_CHECK_DIR ?= build/checks-eco
ECO_SUBMAKE = $(MAKE) --no-print-directory -f flow/eco_release.mk ECO_CHECK_DIR=$(ECO_CHECK_DIR)
eco-checks:
	@status=0; \
	$(ECO_SUBMAKE) eco-check-figures || status=1; \
	$(ECO_SUBMAKE) eco-check-floorplan || status=1; \
	$(ECO_SUBMAKE) eco-check-placed || status=1; \
	echo "eco-checks: $$( [ $$status -eq 0 ] && echo every check passed || echo some check failed ) ($(ECO_CHECK_DIR))"; \
	exit $$status

eco-check-figures:
	$(MAKE) --no-print-directory -k -f scripts/checks.mk checks checks-selftest TOP_FINAL=$(ECO_PATH)/$(ECO_STAGE) \
	  CHECK_DIR=$(ECO_CHECK_DIR) XCHECK_SOURCE=$(ECO_PATH)/src

# Floorplan and scan gate on the ECO top's final DEF
eco-check-floorplan:
	@mkdir -p $(ECO_CHECK_DIR)
	env DESIGN=pme_top DEF_FILE=$(ECO_PATH)/$(ECO_STAGE).def BLOCK_LEFS=$(POD_VIEW_DIR)/pme_pod.lef $(CHECK_FLOORPLAN) \
	  > $(ECO_CHECK_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|NOTE)|misses|Error" $(ECO_CHECK_DIR)/check_floorplan.log; [ $$status -eq 0 ]

# Constraint, endpoint, macro and supply gate on the ECO top's final database. The gate
# reads the stage from its level folder, so it gets a link to the database in a folder of
# its own, where it also writes its reports.
eco-check-placed:
	@mkdir -p $(ECO_CHECK_DIR)/placed_gate
	ln -sf $(ECO_DIR)/$(ECO_STAGE).odb $(ECO_CHECK_DIR)/placed_gate/$(ECO_STAGE).odb
	env $(LAYOUT_ENV) $(pme_top_ROUTE_ENV) LEVEL_DIR=$(ECO_CHECK_DIR)/placed_gate CHECK_STAGE=$(ECO_STAGE) \
	  $(PNR) $(PNR_ARGS) flow/check_placed.tcl > $(ECO_CHECK_DIR)/check_placed.log 2>&1; status=$$?; \
	  grep -E "MISS|CHECK|Error" $(ECO_CHECK_DIR)/check_placed.log | head -30; [ $$status -eq 0 ]
