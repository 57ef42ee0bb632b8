# Tier request counter ECO on the routed top of release 1.1. The frozen RTL and
# testbench are copied, the patch is applied to the copy, and the copy is synthesized by
# the frozen top's synthesis settings.
#   make -f flow/eco.mk eco-source eco-synth
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
PME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PME_THREADS ?= 4
PME_BUILD = $(PME_ROOT)/build

include $(PME_BUILD)/tech/tech.mk
include $(PME_ROOT)/tools/tools.mk

ECO_DIR := $(PME_BUILD)/pme_top_eco
ECO_SOURCE := $(ECO_DIR)/src
# the tier request counter patch alone; the speed grade's bench patch is not part of this top
ECO_PATCHES := $(PME_ROOT)/eco/tier_request_counters.patch
FROZEN_SOURCES := $(wildcard $(PME_ROOT)/rtl/*.sv) $(shell find $(PME_ROOT)/tb -type f)

.PHONY: eco-source eco-synth

# patched copy of rtl/ and tb/
eco-source: $(ECO_SOURCE)/applied.txt
$(ECO_SOURCE)/applied.txt: $(ECO_PATCHES) $(FROZEN_SOURCES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(PME_ROOT)/rtl $(PME_ROOT)/tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	  echo "$$(basename $$patch) $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	mv $@.new $@

# synthesis of the patched top, by the frozen top's script and settings
eco-synth: $(ECO_DIR)/synth/1_synth.v
$(ECO_DIR)/synth/1_synth.v: $(ECO_SOURCE)/applied.txt $(PME_BUILD)/tech/tech.mk $(PME_ROOT)/tech/wire_rc.tcl \
    $(PME_ROOT)/tools/tools.mk $(PME_ROOT)/tools/synth.tcl \
    $(PME_ROOT)/flow/pme_top.mk $(PME_ROOT)/flow/pme_top_eco.mk $(PME_ROOT)/constraints/pme_top_func.sdc
	rm -rf $(ECO_DIR)/synth.run
	mkdir -p $(ECO_DIR)/synth.run
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PME_ROOT)/flow/pme_top_eco.mk \
	  WORK_HOME=$(ECO_DIR)/synth.run \
	  RESULTS_DIR=$(ECO_DIR)/synth.run \
	  REPORTS_DIR=$(ECO_DIR)/synth.run/reports \
	  LOG_DIR=$(ECO_DIR)/synth.run/logs \
	  OBJECTS_DIR=$(ECO_DIR)/synth.run/objects \
	  NUM_CORES=$(PME_THREADS) \
	  $(call PME_SYNTH_VARIABLES,pme_top_eco) \
	  run-yosys 2>&1 | tee $(ECO_DIR)/synth.run/synth.log
	cp $(ECO_DIR)/synth.run/1_2_yosys.v $(ECO_DIR)/synth.run/1_synth.v
	rm -rf $(ECO_DIR)/synth
	mv $(ECO_DIR)/synth.run $(ECO_DIR)/synth

# The netlist change against the frozen synthesis, in terms of the routed start
include $(PME_ROOT)/flow/route.mk
.DEFAULT_GOAL := eco-layout
# a stage that fails after saving its database leaves nothing that looks up to date
.DELETE_ON_ERROR:
ECO_START := $(TOP_DIR)/$(TOP_FINAL_STAGE)
ECO_LIBS = $(wildcard $(TECH_DIR)/lib/SS/*.lib) $(POD_VIEW_DIR)/pme_pod_SS.lib
ECO_EDITS := $(ECO_DIR)/eco_edits.tcl

.PHONY: eco-edits eco-layout eco-gds
eco-edits: $(ECO_EDITS)
$(ECO_EDITS): $(ECO_DIR)/synth/1_synth.v $(TOP_DIR)/synth/1_synth.v $(ECO_START).odb $(PME_ROOT)/flow/eco_derive.py
	python3 $(PME_ROOT)/flow/eco_derive.py --start $(ECO_START).v --start-def $(ECO_START).def \
	  --frozen-synth $(TOP_DIR)/synth/1_synth.v --synth $(ECO_DIR)/synth/1_synth.v \
	  --lib $(ECO_LIBS) --out $@.new > $(ECO_DIR)/eco_derive.log 2>&1 || { cat $(ECO_DIR)/eco_derive.log; exit 1; }
	cat $(ECO_DIR)/eco_derive.log
	mv $@.new $@

# The ECO applied to the routed start, by a stage that reruns when the content of its
# inputs changes
ECO_STAGE_INPUTS := flow/eco_counters.tcl flow/pme_top_settings.tcl $(ROUTE_INPUTS) $(pme_top_ROUTE_INPUTS) \
  $(ECO_EDITS) $(ECO_START).odb $(TOP_DIR)/scan_chains.txt
ECO_ENV = $(LAYOUT_ENV) $(pme_top_ROUTE_ENV) LEVEL_DIR=$(ECO_DIR) START_DB=$(ECO_START).odb \
  ECO_EDITS=$(ECO_EDITS) START_SCAN_CHAINS=$(TOP_DIR)/scan_chains.txt
$(ECO_DIR)/14_counters.hash: FORCE $(ECO_STAGE_INPUTS)
	@sha256sum $(ECO_STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_DIR)/14_counters.odb: $(ECO_DIR)/14_counters.hash
	@echo "eco: pme_top 14_counters"
	@rm -f $(ECO_DIR)/stages.txt
	env $(ECO_ENV) $(PNR) $(PNR_ARGS) flow/eco_counters.tcl > $(ECO_DIR)/14_counters.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/14_counters.log; exit 1; }
	@grep "^counters " $(ECO_DIR)/stages.txt
	@test -s $@
eco-layout: $(ECO_DIR)/14_counters.odb

# GDS of the ECO top, with the partition's GDS, as for the frozen top
eco-gds: $(ECO_DIR)/final/pme_top.gds
$(ECO_DIR)/final/pme_top.gds: $(ECO_DIR)/14_counters.odb flow/gds_merge.py $(POD_DIR)/final/pme_pod.gds
	@mkdir -p $(ECO_DIR)/final
	cp $(ECO_DIR)/14_counters.def $(ECO_DIR)/final/pme_top.def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd design=pme_top -rd def_file=$(ECO_DIR)/final/pme_top.def \
	  -rd lef_files_arg="$(KIT_LEFS) $(abspath $(POD_VIEW_DIR)/pme_pod.lef)" -rd gds_files_arg="$(KIT_GDS)" \
	  -rd block_gds="$(POD_DIR)/final/pme_pod.gds" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=$@ > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
