# Technology set-up and synthesis of both levels
#   make -f flow/synth.mk tech synth-pod synth-top cells early-pod early-top
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
PME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PME_THREADS ?= 4
PME_BUILD = $(PME_ROOT)/build

include $(PME_BUILD)/tech/tech.mk
include $(PME_ROOT)/tools/tools.mk

.PHONY: tech synth-pod synth-top cells early-pod early-top

# technology set-up from the installed kit
tech: $(PME_BUILD)/tech/tech.mk
$(PME_BUILD)/tech/tech.mk: $(PME_ROOT)/tech/setup.py
	python3 $< --out $(PME_BUILD)/tech

# One synthesis run of a level in the stock flow: settings flow/$(1).mk, level folder
# build/$(2). It works in a folder of its own and replaces the level's synth/ only when
# done, as the layout reads from there.
define pme_synthesis
	rm -rf $(PME_BUILD)/$(2)/synth.run
	mkdir -p $(PME_BUILD)/$(2)/synth.run
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PME_ROOT)/flow/$(1).mk \
	  WORK_HOME=$(PME_BUILD)/$(2)/synth.run \
	  RESULTS_DIR=$(PME_BUILD)/$(2)/synth.run \
	  REPORTS_DIR=$(PME_BUILD)/$(2)/synth.run/reports \
	  LOG_DIR=$(PME_BUILD)/$(2)/synth.run/logs \
	  OBJECTS_DIR=$(PME_BUILD)/$(2)/synth.run/objects \
	  NUM_CORES=$(PME_THREADS) \
	  $(call PME_SYNTH_VARIABLES,$(2)) \
	  run-yosys 2>&1 | tee $(PME_BUILD)/$(2)/synth.run/synth.log
	cp $(PME_BUILD)/$(2)/synth.run/1_2_yosys.v $(PME_BUILD)/$(2)/synth.run/1_synth.v
	rm -rf $(PME_BUILD)/$(2)/synth
	mv $(PME_BUILD)/$(2)/synth.run $(PME_BUILD)/$(2)/synth
endef

POD_SOURCES = $(PME_ROOT)/rtl/pme_pkg.sv $(wildcard $(PME_ROOT)/rtl/pme_pod*.sv) \
  $(PME_ROOT)/rtl/pme_sram_256x128.sv $(PME_ROOT)/rtl/pme_clock_gate.sv $(PME_ROOT)/rtl/pme_sync.sv
TOP_SOURCES = $(wildcard $(PME_ROOT)/rtl/*.sv)
SYNTH_INPUTS = $(PME_BUILD)/tech/tech.mk $(PME_ROOT)/tech/wire_rc.tcl \
  $(PME_ROOT)/tools/tools.mk $(PME_ROOT)/tools/synth.tcl

synth-pod: $(PME_BUILD)/pme_pod/synth/1_synth.v
$(PME_BUILD)/pme_pod/synth/1_synth.v: $(POD_SOURCES) $(SYNTH_INPUTS) \
    $(PME_ROOT)/flow/pme_pod.mk $(PME_ROOT)/constraints/pme_pod_func.sdc
	$(call pme_synthesis,pme_pod,pme_pod)

synth-top: $(PME_BUILD)/pme_top/synth/1_synth.v
$(PME_BUILD)/pme_top/synth/1_synth.v: $(TOP_SOURCES) $(SYNTH_INPUTS) \
    $(PME_ROOT)/flow/pme_top.mk $(PME_ROOT)/constraints/pme_top_func.sdc
	$(call pme_synthesis,pme_top,pme_top)

# cell counts by Vt; the SLVT share is held to 25% of cells
cells: $(PME_BUILD)/pme_pod/synth/1_synth.v $(PME_BUILD)/pme_top/synth/1_synth.v
	python3 $(PME_ROOT)/flow/cell_report.py --max-slvt 25 $(PME_BUILD)/pme_pod/synth/1_synth.v
	python3 $(PME_ROOT)/flow/cell_report.py --max-slvt 25 $(PME_BUILD)/pme_top/synth/1_synth.v

# constraints of each level on its synthesized netlist, before any layout
PME_POD_SIGNOFF ?= signoff/pme_pod.toml
PME_TOP_SIGNOFF ?= signoff/pme_top.toml
early-pod: $(PME_BUILD)/pme_pod/synth/1_synth.v
	cd $(PME_ROOT) && signoff run $(PME_POD_SIGNOFF) --early build/pme_pod/synth/1_synth.v \
	  --out build/signoff-early-pod -j $(PME_THREADS)
early-top: $(PME_BUILD)/pme_top/synth/1_synth.v
	cd $(PME_ROOT) && signoff run $(PME_TOP_SIGNOFF) --early build/pme_top/synth/1_synth.v \
	  --out build/signoff-early-top -j $(PME_THREADS)
