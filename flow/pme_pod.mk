# pme_pod partition: design, sources, libraries and cell lists for the flow
PME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PME_ROOT)/build/tech/tech.mk

export DESIGN_NAME = pme_pod
export DESIGN_NICKNAME = pme_pod
export PLATFORM = asap7

# sources: package first, then the pod's units and the wrappers it uses
export VERILOG_FILES = $(PME_ROOT)/rtl/pme_pkg.sv \
  $(sort $(wildcard $(PME_ROOT)/rtl/pme_pod*.sv)) \
  $(PME_ROOT)/rtl/pme_sram_256x128.sv \
  $(PME_ROOT)/rtl/pme_clock_gate.sv \
  $(PME_ROOT)/rtl/pme_sync.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PME_ROOT)/constraints/pme_pod_func.sdc

# corners: synthesis and repair at SS, hold also at FF
export CORNER = WC
export CORNERS = slow fast
# every stage reads the set-up's libraries; the platform appends its own, hence override
override export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PME_ROOT)/tech/wire_rc.tcl

# table SRAMs
export ADDITIONAL_LEFS = $(filter %/fakeram_256x128.lef,$(PME_SRAM_LEFS))

# cell lists; the platform sets DONT_USE_CELLS unconditionally, hence override
override export DONT_USE_CELLS = $(PME_DONT_USE_CELLS)
export TIEHI_CELL_AND_PORT = $(PME_TIEHI)
export TIELO_CELL_AND_PORT = $(PME_TIELO)
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y
export CTS_BUF_LIST = $(PME_CLOCK_BUFFERS)
export TAP_CELL_NAME = $(PME_TAP_CELL)
export FILL_CELLS = $(PME_FILL_CELLS)
