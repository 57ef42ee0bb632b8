# Wire RC table and setup margins, measured on the routed levels (make -f tech/correlation.mk)

include flow/route.mk

PYTHON ?= python3
RC_DIR ?= build/rc
RC_TABLE ?= tech/wire_rc.tcl
RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
RC_PATHS ?= 200
RC_LEVELS ?= pme_pod pme_top

# Global-route database and routed layout of each level
RC_GLOBAL_DIR_pme_pod ?= $(POD_DIR)
RC_GLOBAL_DIR_pme_top ?= $(TOP_DIR)
RC_GLOBAL_STAGE ?= 11_global_route
RC_ROUTED_DEF_pme_pod ?= $(POD_DIR)/12_route.def
RC_ROUTED_DEF_pme_top ?= $(TOP_DIR)/12_route.def
RC_EXTRACT_ENV_pme_pod := BLOCK_LEFS= BLOCK_LIBS=
RC_EXTRACT_ENV_pme_top := BLOCK_LEFS=$(POD_VIEW_DIR)/pme_pod.lef BLOCK_LIBS=$(POD_VIEW_DIR)/pme_pod_SS.lib

# Stage slack files that the margins are measured on: the flow's own, or with
# RC_RETIME=1 the saved stages timed again under the table (when the table has changed
# since the stages ran)
RC_RETIME ?= 0
RC_STAGE_SLACKS = $(if $(filter 1,$(RC_RETIME)),$(foreach stage,9_detail_place 10_cts, \
  $(RC_DIR)/$(1)/stages/$(stage).slack.tsv) $(RC_DIR)/$(1)/estimate/estimate.slack.tsv, \
  $(foreach stage,9_detail_place 10_cts 11_global_route,$(RC_GLOBAL_DIR_$(1))/$(stage).slack.tsv))

# Clock arrival of each clock gate's clock pin on the routed levels, relative to its
# clock's registers: the latency that the placement stages give the gates. Run by hand
# after a routed build; LATENCY_RUN names that build in the tables' first line.
LATENCY_STAGE_pme_pod ?= 12_route
LATENCY_STAGE_pme_top ?= $(TOP_FINAL_STAGE)
LATENCY_RUN ?= the build in $(LAYOUT_DIR)
define latency_level
clock-gate-latency-$(1):
	env $(LAYOUT_ENV) $($(1)_ROUTE_ENV) LATENCY_STAGE=$(LATENCY_STAGE_$(1)) LATENCY_TABLE=tech/$(1)_clock_gate_latency.tcl \
	  LATENCY_RUN="$(LATENCY_RUN)" $(PNR) $(PNR_ARGS) tech/clock_gate_latency.tcl > $(LAYOUT_DIR)/$(1)/clock_gate_latency.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/clock_gate_latency.log; exit 1; }
	grep "^clock gates:" $(LAYOUT_DIR)/$(1)/clock_gate_latency.log
endef
$(foreach level,$(RC_LEVELS),$(eval $(call latency_level,$(level))))
clock-gate-latency: $(foreach level,$(RC_LEVELS),clock-gate-latency-$(level))

.PHONY: clock-gate-latency rc-data rc-fit rc-check rc-breakdown margins margins-measure margins-check rc-test rc-check-test rc-fit-test margins-check-test

# Estimate and unit probes on the global routes, with the table under test
define rc_level
$(RC_DIR)/$(1)/estimate/estimate.spef: $(RC_GLOBAL_DIR_$(1))/$(RC_GLOBAL_STAGE).odb $(RC_TABLE) tech/rc_estimate.tcl $(ROUTE_INPUTS)
	@mkdir -p $(RC_DIR)/$(1)
	env $(LAYOUT_ENV) $($(1)_ROUTE_ENV) WIRE_RC_FILE=$(RC_TABLE) LEVEL_DIR=$(RC_GLOBAL_DIR_$(1)) \
	  RC_STAGE=$(RC_GLOBAL_STAGE) RC_OUT=$(RC_DIR)/$(1)/estimate \
	  $(PNR) $(PNR_ARGS) tech/rc_estimate.tcl > $(RC_DIR)/$(1)/estimate.log 2>&1 \
	  || { tail -20 $(RC_DIR)/$(1)/estimate.log; exit 1; }

# Extraction as sign-off has it, and the worst paths on both sets of parasitics
$(RC_DIR)/$(1)/extract/paths.tsv: $(RC_DIR)/$(1)/estimate/estimate.spef $(RC_ROUTED_DEF_$(1)) tech/rc_extract.tcl
	@mkdir -p $(RC_DIR)/$(1)/extract
	env TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) WIRE_RC_FILE=$(RC_TABLE) DESIGN=$(1) \
	  ROUTED_DEF=$(RC_ROUTED_DEF_$(1)) SDC_FILE=$($(1)_SDC_FILE) $(RC_EXTRACT_ENV_$(1)) \
	  RC_OUT=$(RC_DIR)/$(1)/extract RC_RULES=$(RC_RULES) RC_PATHS=$(RC_PATHS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) tech/rc_extract.tcl \
	  > $(RC_DIR)/$(1)/extract.log 2>&1 || { tail -20 $(RC_DIR)/$(1)/extract.log; exit 1; }

# Global-route guides, for the congestion figure of the capacitance breakdown
$(RC_DIR)/$(1)/estimate/guides.txt: $(RC_GLOBAL_DIR_$(1))/$(RC_GLOBAL_STAGE).odb tech/rc_guides.tcl
	@mkdir -p $(RC_DIR)/$(1)/estimate
	env LEVEL_DIR=$(RC_GLOBAL_DIR_$(1)) RC_STAGE=$(RC_GLOBAL_STAGE) RC_GUIDES=$$@ \
	  $(PNR) $(PNR_ARGS) tech/rc_guides.tcl > $(RC_DIR)/$(1)/guides.log 2>&1 \
	  || { tail -20 $(RC_DIR)/$(1)/guides.log; exit 1; }

$(RC_DIR)/$(1)/stages/%.slack.tsv: $(RC_GLOBAL_DIR_$(1))/%.odb $(RC_TABLE) tech/stage_slack.tcl
	@mkdir -p $(RC_DIR)/$(1)/stages
	env $(LAYOUT_ENV) $($(1)_ROUTE_ENV) WIRE_RC_FILE=$(RC_TABLE) LEVEL_DIR=$(RC_GLOBAL_DIR_$(1)) \
	  RC_STAGE=$$* RC_STAGE_KIND=$$(if $$(filter 9_detail_place,$$*),placement,clock_tree) RC_SLACK_FILE=$$@ \
	  $(PNR) $(PNR_ARGS) tech/stage_slack.tcl > $(RC_DIR)/$(1)/stages/$$*.log 2>&1 \
	  || { tail -20 $(RC_DIR)/$(1)/stages/$$*.log; exit 1; }
endef
pme_pod_SDC_FILE := $(POD_SDC)
pme_top_SDC_FILE := $(TOP_SDC)
$(foreach level,$(RC_LEVELS),$(eval $(call rc_level,$(level))))

RC_FOLDERS := $(foreach level,$(RC_LEVELS),$(RC_DIR)/$(level))
rc-data: $(foreach level,$(RC_LEVELS),$(RC_DIR)/$(level)/extract/paths.tsv)

rc-fit: rc-data
	cd tech && $(PYTHON) fit_wire_rc.py $(abspath $(RC_FOLDERS)) --table $(abspath $(RC_TABLE)) --report $(abspath $(RC_DIR))/fit.txt

rc-check: rc-data
	cd tech && $(PYTHON) check_correlation.py $(abspath $(RC_FOLDERS)) --table $(abspath $(RC_TABLE)) \
	  --report $(abspath $(RC_DIR))/correlation.txt

# Capacitance error by layer, length, coupling, neighbour occupancy and vias, with the
# fits that show what an estimate of each form can follow
rc-breakdown: rc-data $(foreach level,$(RC_LEVELS),$(RC_DIR)/$(level)/estimate/guides.txt)
	cd tech && $(PYTHON) rc_breakdown.py $(foreach level,$(RC_LEVELS),--level $(level) $(abspath $(RC_DIR)/$(level)) \
	  $(abspath $(RC_ROUTED_DEF_$(level))) $(abspath $(RC_DIR)/$(level)/estimate/guides.txt)) \
	  --report $(abspath $(RC_DIR))/breakdown.txt

# Margins against the sign-off slack of the extraction session
MARGIN_LEVELS = $(foreach level,$(RC_LEVELS),--level $(level) $(abspath $(call RC_STAGE_SLACKS,$(level))) \
  $(abspath $(RC_DIR)/$(level)/extract/signoff.slack.tsv))
MARGIN_INPUTS = rc-data $(foreach level,$(RC_LEVELS),$(call RC_STAGE_SLACKS,$(level)))
MARGIN_TABLE ?= tech/margins.tcl

# Each pass's shifts are kept in a measurement file of their own, named by MARGIN_PASS and
# described by MARGIN_RUN in its first line; the table is derived from all of them
MARGIN_PASSES := $(sort $(wildcard tech/margin_passes/*.tsv))
MARGIN_CLOCK_GATE_LATENCY ?= yes
margins-measure: $(MARGIN_INPUTS)
	@test -n "$(MARGIN_PASS)" -a -n "$(MARGIN_RUN)" || { echo "margins-measure: set MARGIN_PASS and MARGIN_RUN"; exit 1; }
	cd tech && $(PYTHON) margins.py measure $(MARGIN_LEVELS) --pass-name "$(MARGIN_PASS)" --run "$(MARGIN_RUN)" \
	  --clock-gate-latency $(MARGIN_CLOCK_GATE_LATENCY) --out margin_passes/$(MARGIN_PASS).tsv

margins:
	cd tech && $(PYTHON) margins.py derive $(abspath $(MARGIN_PASSES)) --table $(abspath $(MARGIN_TABLE)) \
	  --report $(abspath $(RC_DIR))/margins.txt

# Levels at another clock period give it in ps, which sets the near-critical bound
MARGIN_PERIOD_PS ?=
margins-check: $(MARGIN_INPUTS)
	cd tech && $(PYTHON) check_margins.py $(MARGIN_LEVELS) --table $(abspath $(MARGIN_TABLE)) \
	  $(if $(MARGIN_PERIOD_PS),--period-ps $(MARGIN_PERIOD_PS)) > $(abspath $(RC_DIR))/margins_check.txt; \
	  status=$$?; cat $(abspath $(RC_DIR))/margins_check.txt; exit $$status

# Bad inputs: a table with doubled capacitance, an extraction of another layout, margins of 0
RC_TEST_DIR := $(RC_DIR)/test
rc-check-test: $(RC_DIR)/pme_pod/extract/paths.tsv
	@mkdir -p $(RC_TEST_DIR)/doubled/pme_pod/extract
	cp -p $(RC_DIR)/pme_pod/extract/extract.spef $(RC_DIR)/pme_pod/extract/routed_length.csv \
	  $(RC_TEST_DIR)/doubled/pme_pod/extract/
	$(MAKE) -f tech/correlation.mk RC_DIR=$(RC_TEST_DIR)/doubled RC_TABLE=tests/cases/wire_rc_doubled.tcl \
	  RC_LEVELS=pme_pod $(RC_TEST_DIR)/doubled/pme_pod/extract/paths.tsv
	cd tech && ! $(PYTHON) check_correlation.py $(abspath $(RC_TEST_DIR))/doubled/pme_pod \
	  --table ../tests/cases/wire_rc_doubled.tcl --report $(abspath $(RC_TEST_DIR))/doubled/correlation.txt
	grep -q "^FAIL pme_pod: .* of long nets within" $(RC_TEST_DIR)/doubled/correlation.txt

rc-fit-test: $(RC_DIR)/pme_pod/extract/paths.tsv
	rm -rf $(RC_TEST_DIR)/foreign && mkdir -p $(RC_TEST_DIR)/foreign/pme_pod/extract
	ln -s $(abspath $(RC_DIR)/pme_pod/estimate) $(RC_TEST_DIR)/foreign/pme_pod/estimate
	cp tests/cases/rc_fit_foreign.spef $(RC_TEST_DIR)/foreign/pme_pod/extract/extract.spef
	cp tests/cases/rc_fit_foreign_length.csv $(RC_TEST_DIR)/foreign/pme_pod/extract/routed_length.csv
	cp $(RC_TABLE) $(RC_TEST_DIR)/foreign/wire_rc.tcl
	cd tech && ! $(PYTHON) fit_wire_rc.py $(abspath $(RC_TEST_DIR))/foreign/pme_pod --table $(abspath $(RC_TEST_DIR))/foreign/wire_rc.tcl \
	  --report $(abspath $(RC_TEST_DIR))/foreign/fit.txt 2> $(abspath $(RC_TEST_DIR))/foreign/fit.log
	grep -q "not of one layout" $(RC_TEST_DIR)/foreign/fit.log
	cmp $(RC_TABLE) $(RC_TEST_DIR)/foreign/wire_rc.tcl

margins-check-test: $(MARGIN_INPUTS)
	@mkdir -p $(RC_TEST_DIR)
	cd tech && ! $(PYTHON) check_margins.py $(MARGIN_LEVELS) --table ../tests/cases/margins_zero.tcl \
	  $(if $(MARGIN_PERIOD_PS),--period-ps $(MARGIN_PERIOD_PS)) > $(abspath $(RC_TEST_DIR))/margins_zero.txt
	for level in $(RC_LEVELS); do \
	  grep -q "^FAIL $$level .* beyond the margin" $(RC_TEST_DIR)/margins_zero.txt || exit 1; \
	done

rc-test: rc-check-test rc-fit-test margins-check-test
