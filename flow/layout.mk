# Layout from floorplan to detailed placement, for the partition and then the top.
# A stage runs again only when the content of its inputs changes: each stage keeps a
# hash of its scripts, settings, netlist, constraints and previous database.

include tools/layout.mk

THREADS ?= 8
TECH_DIR ?= build/tech
# the installed flow, as in flow/synth.mk, when the environment does not name it
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR ?= build
POD_NETLIST ?= build/pme_pod/synth/1_synth.v
TOP_NETLIST ?= build/pme_top/synth/1_synth.v
POD_SDC ?= constraints/pme_pod_func.sdc
TOP_SDC ?= constraints/pme_top_func.sdc
OPENROAD ?= openroad

POD_DIR := $(LAYOUT_DIR)/pme_pod
TOP_DIR := $(LAYOUT_DIR)/pme_top
POD_ABSTRACT := $(POD_DIR)/pme_pod.lef $(POD_DIR)/pme_pod_slow.lib

# The top is placed against the routed partition's views: always under the routing
# makefile, which builds them, and here whenever they exist. Without them it takes the
# early abstract of the partition's placement.
POD_VIEW_DIR := $(POD_DIR)/views
ifeq ($(TOP_ON_ROUTED_POD),)
TOP_ON_ROUTED_POD := $(if $(wildcard $(POD_VIEW_DIR)/pme_pod_SS.lib),1,0)
endif
ifeq ($(TOP_ON_ROUTED_POD),1)
POD_TOP_LEF := $(POD_VIEW_DIR)/pme_pod.lef
POD_TOP_LIB := $(POD_VIEW_DIR)/pme_pod_SS.lib
else
POD_TOP_LEF := $(POD_DIR)/pme_pod.lef
POD_TOP_LIB := $(POD_DIR)/pme_pod_slow.lib
endif

# Pin positions that the partition keeps from an earlier layout; empty for the pin placer
POD_PIN_PLACEMENT ?=
# Settings of a level built again under the same module, read after the module's own
# (flow/common.tcl); empty for release 1.2's levels and the speed grade
POD_LEVEL_SETTINGS ?=
TOP_LEVEL_SETTINGS ?=
pme_pod_ENV := DESIGN=pme_pod NETLIST=$(POD_NETLIST) SDC_FILE=$(POD_SDC) LEVEL_DIR=$(POD_DIR) \
  BLOCK_LEFS= BLOCK_LIBS= BLOCK_BUDGETS= ASYNC_INPUTS= POD_PIN_PLACEMENT=$(POD_PIN_PLACEMENT) \
  LEVEL_SETTINGS=$(POD_LEVEL_SETTINGS)
pme_pod_INPUTS := $(POD_NETLIST) $(POD_SDC) tech/pme_pod_clock_gate_latency.tcl $(POD_PIN_PLACEMENT) $(POD_LEVEL_SETTINGS)
# The top's own extra steps (see flow/common.tcl); release 1.2's top has none
TOP_LEVEL_STEPS ?=
# The partition's output budgets as the top's layout stages take them (flow/common.tcl,
# apply_block_budgets); only the 128-counter derivative's top names them
TOP_BLOCK_BUDGETS ?=
pme_top_ENV := DESIGN=pme_top NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) LEVEL_DIR=$(TOP_DIR) \
  BLOCK_LEFS="$(POD_TOP_LEF)" BLOCK_LIBS="$(POD_TOP_LIB)" BLOCK_BUDGETS=$(TOP_BLOCK_BUDGETS) \
  ASYNC_INPUTS="rst_n presetn" LEVEL_STEPS=$(TOP_LEVEL_STEPS) LEVEL_SETTINGS=$(TOP_LEVEL_SETTINGS)
pme_top_INPUTS := $(TOP_NETLIST) $(TOP_SDC) tech/pme_top_clock_gate_latency.tcl $(POD_TOP_LEF) $(POD_TOP_LIB) \
  $(TOP_LEVEL_STEPS) $(TOP_LEVEL_SETTINGS) $(TOP_BLOCK_BUDGETS)

MARGIN_FILE ?= tech/margins.tcl
LAYOUT_ENV = FLOW_DIR=flow WIRE_RC_FILE=tech/wire_rc.tcl MARGIN_FILE=$(MARGIN_FILE) TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
COMMON_INPUTS := flow/common.tcl flow/plan_settings.tcl tech/wire_rc.tcl $(MARGIN_FILE) $(TECH_DIR)/tech.tcl

.PHONY: layout pod-layout top-layout layout-report pictures check-floorplan check-floorplan-test layout-clean FORCE
FORCE:

# Stage rule: level, stage, script, previous stage (empty for the first)
define layout_stage
$(LAYOUT_DIR)/$(1)/$(2).hash: FORCE $(if $(4),$(LAYOUT_DIR)/$(1)/$(4).odb) $($(1)_INPUTS)
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@sha256sum flow/$(3).tcl flow/$(1)_settings.tcl $(COMMON_INPUTS) $($(1)_INPUTS) \
	  $(if $(4),$(LAYOUT_DIR)/$(1)/$(4).odb) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1)/$(2).odb: $(LAYOUT_DIR)/$(1)/$(2).hash
	@echo "layout: $(1) $(2)"
	@start=$$$$(date +%s); \
	env $(LAYOUT_ENV) $($(1)_ENV) $(PNR) $(PNR_ARGS) flow/$(3).tcl > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/$(1)/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(LAYOUT_DIR)/$(1)/runtimes.txt
	@test -s $$@
endef

POD_STAGES := 1_floorplan:pod_floorplan: 2_macros:pod_macros:1_floorplan 3_pins:pod_pins:2_macros \
  4_taps:taps:3_pins 5_pdn:pod_pdn:4_taps 6_scan_swap:scan_swap:5_pdn \
  7_global_place:global_place:6_scan_swap 8_scan_stitch:scan_stitch:7_global_place \
  9_detail_place:detail_place:8_scan_stitch 10_abstract:pod_abstract:9_detail_place
TOP_STAGES := 1_floorplan:top_floorplan: 2_macros:top_macros:1_floorplan 3_pins:top_pins:2_macros \
  4_taps:taps:3_pins 5_pdn:top_pdn:4_taps 6_scan_swap:scan_swap:5_pdn \
  7_global_place:global_place:6_scan_swap 8_scan_stitch:scan_stitch:7_global_place \
  9_detail_place:detail_place:8_scan_stitch

$(foreach stage,$(POD_STAGES),$(eval $(call layout_stage,pme_pod,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))
$(foreach stage,$(TOP_STAGES),$(eval $(call layout_stage,pme_top,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(POD_ABSTRACT): $(POD_DIR)/10_abstract.odb

pod-layout: $(POD_DIR)/10_abstract.odb
top-layout: $(TOP_DIR)/9_detail_place.odb
layout: pod-layout top-layout

# Slack in the flow's and in sign-off's functional view, utilization and Vt mix
$(LAYOUT_DIR)/%/9_detail_place.report: $(LAYOUT_DIR)/%/9_detail_place.odb flow/report_placement.tcl
	env $(LAYOUT_ENV) $($*_ENV) $(PNR) $(PNR_ARGS) flow/report_placement.tcl > $@ 2>&1

layout-report: $(POD_DIR)/9_detail_place.report $(TOP_DIR)/9_detail_place.report

# Pictures of the placed levels
$(LAYOUT_DIR)/%_placed.png: $(LAYOUT_DIR)/%/9_detail_place.odb flow/picture.tcl
	env $(LAYOUT_ENV) DESIGN=$* LEVEL_DIR=$(LAYOUT_DIR)/$* BLOCK_LEFS="$(if $(filter pme_top,$*),$(POD_TOP_LEF))" \
	  IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/$*/picture.log 2>&1

pictures: $(LAYOUT_DIR)/pme_pod_placed.png $(LAYOUT_DIR)/pme_top_placed.png

# Floorplan and scan targets on the placed levels
CHECK_FLOORPLAN = env $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/check_floorplan.tcl
check-floorplan: $(POD_DIR)/9_detail_place.odb $(TOP_DIR)/9_detail_place.odb
	env DESIGN=pme_pod DEF_FILE=$(POD_DIR)/9_detail_place.def BLOCK_LEFS= $(CHECK_FLOORPLAN)
	env DESIGN=pme_top DEF_FILE=$(TOP_DIR)/9_detail_place.def BLOCK_LEFS=$(POD_TOP_LEF) $(CHECK_FLOORPLAN)

# The check must fail on a partition whose clock pin is moved to the north edge
check-floorplan-test: $(POD_DIR)/9_detail_place.odb
	env $(LAYOUT_ENV) DEF_FILE=$(POD_DIR)/9_detail_place.def BAD_DEF_FILE=$(POD_DIR)/clock_pin_north.def \
	  $(OPENROAD) -no_init -exit tests/cases/pod_clock_pin_north.tcl > $(POD_DIR)/clock_pin_north.log 2>&1
	! env DESIGN=pme_pod DEF_FILE=$(POD_DIR)/clock_pin_north.def BLOCK_LEFS= $(CHECK_FLOORPLAN) \
	  > $(POD_DIR)/check_floorplan_bad.log 2>&1
	grep -E "^FAIL|misses" $(POD_DIR)/check_floorplan_bad.log
	grep -q "^FAIL pin_sides" $(POD_DIR)/check_floorplan_bad.log

layout-clean:
	rm -rf $(foreach stage,$(POD_STAGES),$(POD_DIR)/$(word 1,$(subst :, ,$(stage))).*) \
	  $(foreach stage,$(TOP_STAGES),$(TOP_DIR)/$(word 1,$(subst :, ,$(stage))).*)

# Gate on the placed levels: constraints, endpoints, macros and supplies
check-placed-%: $(LAYOUT_DIR)/%/9_detail_place.odb flow/check_placed.tcl
	env $(LAYOUT_ENV) $($*_ENV) CHECK_STAGE=9_detail_place $(PNR) $(PNR_ARGS) flow/check_placed.tcl \
	  > $(LAYOUT_DIR)/$*/check_placed.log 2>&1 || { grep -E "MISS|CHECK|Error" $(LAYOUT_DIR)/$*/check_placed.log | head -30; exit 1; }
	@grep "CHECK PASS" $(LAYOUT_DIR)/$*/check_placed.log

check-placed: check-placed-pme_pod check-placed-pme_top

# The gate must fail on a constraint that matches nothing
check-placed-test: $(POD_DIR)/9_detail_place.odb flow/check_placed.tcl
	! env $(LAYOUT_ENV) $(pme_pod_ENV) SDC_FILE=tests/cases/pod_unmatched_constraint.sdc CHECK_STAGE=9_detail_place \
	  $(PNR) $(PNR_ARGS) flow/check_placed.tcl > $(POD_DIR)/check_placed_bad.log 2>&1
	grep -q "MISS sdc: .*no_such_port" $(POD_DIR)/check_placed_bad.log
	@echo "check-placed-test: the gate failed on the bad constraint, as it should"

# Views of the placed partition in every corner, for the top's early sign-off in CI
POD_PLACED_VIEWS := $(POD_DIR)/placed_views/pme_pod.lef $(foreach corner,SS TT FF,$(POD_DIR)/placed_views/pme_pod_$(corner).lib)
$(POD_DIR)/placed_views/pme_pod_%.lib: $(POD_DIR)/9_detail_place.odb flow/views.tcl $(POD_SDC)
	@mkdir -p $(POD_DIR)/placed_views
	env $(LAYOUT_ENV) $(pme_pod_ENV) CORNER=$* VIEW_STAGE=9_detail_place VIEW_FOLDER=placed_views \
	  $(PNR) $(PNR_ARGS) flow/views.tcl > $(POD_DIR)/placed_views/views_$*.log 2>&1 \
	  || { tail -20 $(POD_DIR)/placed_views/views_$*.log; exit 1; }
$(POD_DIR)/placed_views/pme_pod.lef: $(POD_DIR)/placed_views/pme_pod_SS.lib

pod-placed-views: $(POD_PLACED_VIEWS)

# Pictures of the routed levels
define routed_picture
$(LAYOUT_DIR)/$(1)_routed.png: $(LAYOUT_DIR)/$(1)/final/$(1).def flow/picture.tcl
	env $(LAYOUT_ENV) DESIGN=$(1) LEVEL_DIR=$(LAYOUT_DIR)/$(1) DEF_FILE=$$< BLOCK_LEFS="$(2)" \
	  IMAGE=$$@ RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/$(1)/picture_routed.log 2>&1
endef
# About 1,000 and 1,200 pixels wide
$(eval $(call routed_picture,pme_pod,,0.2))
$(eval $(call routed_picture,pme_top,$(POD_VIEW_DIR)/pme_pod.lef,0.34))

# The README's small picture of the routed top, about 420 pixels wide
$(LAYOUT_DIR)/pme_top_small.png: $(LAYOUT_DIR)/pme_top/final/pme_top.def flow/picture.tcl
	env $(LAYOUT_ENV) DESIGN=pme_top LEVEL_DIR=$(LAYOUT_DIR)/pme_top DEF_FILE=$< BLOCK_LEFS="$(POD_VIEW_DIR)/pme_pod.lef" \
	  IMAGE=$@ RESOLUTION=0.98 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/pme_top/picture_small.log 2>&1

routed-pictures: $(LAYOUT_DIR)/pme_pod_routed.png $(LAYOUT_DIR)/pme_top_routed.png $(LAYOUT_DIR)/pme_top_small.png
