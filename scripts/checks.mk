# The project's own checks of the targets that sign-off does not measure.
# From the repository's root: make -f scripts/checks.mk checks (or one check-* target).
# The ECO top's run (make -f flow/eco_release.mk eco-checks) sets TOP_FINAL, CHECK_DIR and
# XCHECK_SOURCE.

include tools/layout.mk

CHECK_DIR ?= build/checks
CHECK_TIMER_ARGS ?= -no_init -no_splash -exit -threads 2
CHECK_OPENROAD ?= openroad
CHECK_TOOL_ENV ?= TECH_DIR=build/tech

# Final views of each level; the placed-views target can stand in before routing
POD_FINAL ?= build/pme_pod/12_route
TOP_FINAL ?= build/pme_top/13_eco
POD_LEF ?= build/pme_pod/views/pme_pod.lef
CLOCK_TREE_BUILT ?= 1
VIEWS = POD_NETLIST=$(POD_FINAL).v TOP_NETLIST=$(TOP_FINAL).v POD_SPEF=$(POD_FINAL).spef \
  TOP_SPEF=$(TOP_FINAL).spef CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT)

# Folder holding the rtl/ and tb/ of the four-state check; empty for the repository's own
XCHECK_SOURCE ?=

FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

.PHONY: checks check-xcheck check-clock check-floorplan-figures check-slvt check-flat-timing \
  check-scan checks-selftest placed-views

checks: check-xcheck check-clock check-floorplan-figures check-slvt check-flat-timing check-scan

# No control output unknown after reset, on the RTL
check-xcheck:
	env XCHECK_SOURCE=$(XCHECK_SOURCE) XCHECK_OUT=$(CHECK_DIR)/xcheck tools/xcheck.sh

# Clock insertion and skew, flat over both levels
check-clock:
	@mkdir -p $(CHECK_DIR)
	env $(CHECK_TOOL_ENV) $(VIEWS) $(PNR) $(CHECK_TIMER_ARGS) scripts/measure_clock.tcl \
	  > $(CHECK_DIR)/measure_clock.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|PASS|FAIL|Error)" $(CHECK_DIR)/measure_clock.log; [ $$status -eq 0 ]

# Partition utilization, channels between the partitions, outline
check-floorplan-figures:
	@mkdir -p $(CHECK_DIR)
	env $(CHECK_TOOL_ENV) LEVEL=pme_pod POD_DEF=$(POD_FINAL).def $(CHECK_OPENROAD) $(CHECK_TIMER_ARGS) \
	  scripts/measure_floorplan.tcl > $(CHECK_DIR)/measure_floorplan_pod.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|PASS|FAIL|Error)" $(CHECK_DIR)/measure_floorplan_pod.log; [ $$status -eq 0 ]
	env $(CHECK_TOOL_ENV) LEVEL=pme_top TOP_DEF=$(TOP_FINAL).def POD_LEF=$(POD_LEF) $(CHECK_OPENROAD) \
	  $(CHECK_TIMER_ARGS) scripts/measure_floorplan.tcl > $(CHECK_DIR)/measure_floorplan_top.log 2>&1; status=$$?; \
	  grep -E "^(FIGURE|PASS|FAIL|Error)" $(CHECK_DIR)/measure_floorplan_top.log; [ $$status -eq 0 ]

# SLVT share of cells over the whole design
check-slvt:
	python3 scripts/slvt_share.py $(POD_FINAL).v $(TOP_FINAL).v

# Paths across a partition boundary, in every mode and corner
check-flat-timing:
	@mkdir -p $(CHECK_DIR)/flat_timing
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(CHECK_DIR)/flat_timing/$${mode}_$${corner}.log; \
	  env $(CHECK_TOOL_ENV) $(VIEWS) MODE=$$mode CORNER=$$corner $(PNR) $(CHECK_TIMER_ARGS) \
	    scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(FIGURE|PASS|FAIL|Error)" $$log || { echo "FAIL flat timing $$mode $$corner did not run ($$log)"; failed=1; }; \
	done; done; exit $$failed

# Shift through every chain of the stitched netlists
check-scan:
	env SCAN_OUT_DIR=$(CHECK_DIR)/scan scripts/scan_shift.sh top $(POD_FINAL).v $(TOP_FINAL).v

# Every check on its bad input
checks-selftest:
	env $(VIEWS) POD_DEF=$(POD_FINAL).def TOP_DEF=$(TOP_FINAL).def POD_LEF=$(POD_LEF) PNR=$(PNR) \
	  SELFTEST_OUT=$(CHECK_DIR)/selftest XCHECK_SOURCE=$(XCHECK_SOURCE) scripts/selftest.sh

# Netlists and estimated parasitics of the placed levels, for runs before routing:
# make -f scripts/checks.mk placed-views, then POD_FINAL=build/checks/placed/pod
# TOP_FINAL=build/checks/placed/top CLOCK_TREE_BUILT=0 with any target above
PLACED_POD_DEF ?= build/pme_pod/9_detail_place.def
PLACED_TOP_DEF ?= build/pme_top/9_detail_place.def
placed-views:
	@mkdir -p $(CHECK_DIR)/placed
	cp $(PLACED_POD_DEF) $(CHECK_DIR)/placed/pod.def
	cp $(PLACED_TOP_DEF) $(CHECK_DIR)/placed/top.def
	env $(CHECK_TOOL_ENV) LEVEL_DEF=$(CHECK_DIR)/placed/pod.def LEVEL_SDC=constraints/pme_pod_func.sdc \
	  OUT_PREFIX=$(CHECK_DIR)/placed/pod $(CHECK_OPENROAD) $(CHECK_TIMER_ARGS) scripts/placed_views.tcl \
	  > $(CHECK_DIR)/placed/pod.log 2>&1
	env $(CHECK_TOOL_ENV) LEVEL_DEF=$(CHECK_DIR)/placed/top.def LEVEL_SDC=constraints/pme_top_func.sdc \
	  BLOCK_LEFS=$(POD_LEF) BLOCK_LIBS=build/pme_pod/pme_pod_slow.lib OUT_PREFIX=$(CHECK_DIR)/placed/top $(CHECK_OPENROAD) $(CHECK_TIMER_ARGS) \
	  scripts/placed_views.tcl > $(CHECK_DIR)/placed/top.log 2>&1
