# Synthesis program behind flow/synth.mk
PME_SYNTH_EXE ?= /usr/local/bin/gatesyn
PME_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The stock flow's run-yosys target runs the synthesis program with every flow variable
# exported; gatesyn --orfs reads them, and tools/synth.tcl adds the register policy.
# Hold buffers are for hold repair alone, so synthesis bars them. gatesyn's SDC reader
# reads files only below a few folders, DESIGN_HOME among them, and the constraints source
# sign-off's port budget helper from /opt/signoff. PNR_TOOL=laypnr leaves tie cells to be
# shared by place in the layout.
PME_SYNTH_VARIABLES = YOSYS_EXE=$(PME_SYNTH_EXE) \
  DESIGN_HOME=/opt/signoff \
  RUN_YOSYS_ARGS=--orfs \
  SYNTH_GATESYN_TCL=$(PME_ROOT)/tools/synth.tcl \
  HOLD_ONLY_CELLS="$(PME_HOLD_BUFFERS)" \
  PNR_TOOL=laypnr \
  SYNTH_GATESYN_STAGES=$(PME_BUILD)/$(1)/synth.run/stages
