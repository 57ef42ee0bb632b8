# Port budgets of a partition against what its top takes at the partition's pins, timed as
# sign-off times the top: its final netlist, its SPEF from sign-off and the partition's views
# of the slow corner. With a partition level set, the partition's own side of every crossing
# is timed the same way and listed beside it. Runs after a whole sign-off run of the top (and
# of the partition), and reads the build without writing into it.
#   make -f scripts/budgets.mk budgets-pme_top_1ghz THREADS=4
#   make -f scripts/budgets.mk budgets BUDGET_TOP=LEVEL BUDGET_NETLIST=... (settings below)

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
THREADS ?= 4
OPENROAD ?= openroad

# The build read, and the folder that each comparison writes below
BUDGET_BUILD ?= build
BUDGET_OUT ?= build/budgets

# One comparison: the top's level, final netlist and sign-off SPEF, the partition's LEF (its
# Liberty views beside it), the partition's sign-off configuration with the budgets, and the
# clk period. The partition's level, routed netlist and sign-off SPEF are optional.
BUDGET_TOP ?=
BUDGET_NETLIST ?=
BUDGET_SPEF ?= $(BUDGET_BUILD)/signoff/$(BUDGET_TOP)/parasitics/SS.spef
BUDGET_POD_LEF ?=
BUDGET_POD_CONFIG ?=
BUDGET_PERIOD_PS ?=
BUDGET_POD ?=
BUDGET_POD_NETLIST ?=
BUDGET_POD_SPEF ?= $(BUDGET_BUILD)/signoff/$(BUDGET_POD)/parasitics/SS.spef
BUDGET_DIR ?= $(BUDGET_OUT)/$(BUDGET_TOP)

# Settings of each top
pme_top_BUDGETS := BUDGET_NETLIST=$(BUDGET_BUILD)/pme_top/13_eco.v \
  BUDGET_POD_LEF=$(BUDGET_BUILD)/pme_pod/views/pme_pod.lef BUDGET_POD_CONFIG=signoff/pme_pod.toml \
  BUDGET_PERIOD_PS=1111 BUDGET_POD=pme_pod BUDGET_POD_NETLIST=$(BUDGET_BUILD)/pme_pod/12_route.v
pme_top_eco_BUDGETS := BUDGET_NETLIST=$(BUDGET_BUILD)/pme_top_eco/14_counters.v \
  BUDGET_POD_LEF=$(BUDGET_BUILD)/pme_pod/views/pme_pod.lef BUDGET_POD_CONFIG=signoff/pme_pod.toml \
  BUDGET_PERIOD_PS=1111 BUDGET_POD=pme_pod BUDGET_POD_NETLIST=$(BUDGET_BUILD)/pme_pod/12_route.v
pme_top_1ghz_BUDGETS := BUDGET_NETLIST=$(BUDGET_BUILD)/1ghz/pme_top/13_eco.v \
  BUDGET_POD_LEF=$(BUDGET_BUILD)/1ghz/pme_pod/views/pme_pod.lef BUDGET_POD_CONFIG=signoff/pme_pod_1ghz.toml \
  BUDGET_PERIOD_PS=1000 BUDGET_POD=pme_pod_1ghz BUDGET_POD_NETLIST=$(BUDGET_BUILD)/1ghz/pme_pod/12_route.v
pme_top_t128_BUDGETS := BUDGET_NETLIST=$(BUDGET_BUILD)/t128/pme_top/13_eco.v \
  BUDGET_POD_LEF=$(BUDGET_BUILD)/t128/pme_pod/views/pme_pod.lef BUDGET_POD_CONFIG=signoff/pme_pod_t128.toml \
  BUDGET_PERIOD_PS=1111 BUDGET_POD=pme_pod_t128 BUDGET_POD_NETLIST=$(BUDGET_BUILD)/t128/pme_pod/12_route.v

.PHONY: budgets

budgets-%:
	@test -n "$($*_BUDGETS)" || { echo "FAIL no budget settings for $*"; exit 1; }
	@$(MAKE) --no-print-directory -f scripts/budgets.mk budgets BUDGET_TOP=$* $($*_BUDGETS)

BUDGET_ENV = env BUILD_DIR=$(BUDGET_BUILD) CORNER=SS PERIOD_PS=$(BUDGET_PERIOD_PS)
BUDGET_TIMER = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/path_groups.tcl
BUDGET_TOP_LOG = $(BUDGET_DIR)/$(BUDGET_TOP)_SS.log
BUDGET_POD_LOG = $(if $(BUDGET_POD),$(BUDGET_DIR)/$(BUDGET_POD)_SS.log)

budgets:
	@for setting in BUDGET_TOP=$(BUDGET_TOP) BUDGET_NETLIST=$(BUDGET_NETLIST) BUDGET_POD_LEF=$(BUDGET_POD_LEF) \
	  BUDGET_POD_CONFIG=$(BUDGET_POD_CONFIG) BUDGET_PERIOD_PS=$(BUDGET_PERIOD_PS) \
	  $(if $(BUDGET_POD),BUDGET_POD_NETLIST=$(BUDGET_POD_NETLIST)); do \
	  [ -n "$${setting#*=}" ] || { echo "FAIL $${setting%%=*} is not set"; exit 1; }; \
	done
	@for file in $(BUDGET_NETLIST) $(BUDGET_SPEF) $(BUDGET_POD_LEF) $(BUDGET_POD_CONFIG) \
	  $(if $(BUDGET_POD),$(BUDGET_POD_NETLIST) $(BUDGET_POD_SPEF)); do \
	  [ -s $$file ] || { echo "FAIL $(BUDGET_TOP) budgets: no $$file (sign-off runs first)"; exit 1; }; \
	done
	@mkdir -p $(BUDGET_DIR)
	$(BUDGET_ENV) LEVEL=$(BUDGET_TOP) NETLIST=$(BUDGET_NETLIST) SPEF=$(BUDGET_SPEF) BLOCK_LEF=$(BUDGET_POD_LEF) \
	  REPORT_FILE=$(BUDGET_DIR)/$(BUDGET_TOP)_SS.rpt $(BUDGET_TIMER) \
	  > $(BUDGET_TOP_LOG) 2>&1 || { tail -5 $(BUDGET_TOP_LOG); exit 1; }
ifneq ($(BUDGET_POD),)
	$(BUDGET_ENV) LEVEL=$(BUDGET_POD) NETLIST=$(BUDGET_POD_NETLIST) SPEF=$(BUDGET_POD_SPEF) \
	  REPORT_FILE=$(BUDGET_DIR)/$(BUDGET_POD)_SS.rpt $(BUDGET_TIMER) \
	  > $(BUDGET_POD_LOG) 2>&1 || { tail -5 $(BUDGET_POD_LOG); exit 1; }
endif
	tests/cases/budget_match_bad_log.sh $(BUDGET_TOP_LOG) $(BUDGET_POD_LEF) $(BUDGET_DIR)/cases
	python3 scripts/budget_match.py $(BUDGET_TOP_LOG) $(BUDGET_POD_CONFIG) $(BUDGET_POD_LEF) $(BUDGET_POD_LOG) \
	  | tee $(BUDGET_DIR)/budget_match.txt
