# pme_top: design, sources, libraries and cell lists for the flow
PME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PME_ROOT)/build/tech/tech.mk

export DESIGN_NAME = pme_top
export DESIGN_NICKNAME = pme_top
export PLATFORM = asap7

# sources: package first; the pod stands as a black box of its ports
export VERILOG_FILES = $(PME_ROOT)/rtl/pme_pkg.sv \
  $(sort $(filter-out $(PME_ROOT)/rtl/pme_pkg.sv,$(wildcard $(PME_ROOT)/rtl/*.sv)))
export SYNTH_BLACKBOXES = pme_pod
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PME_ROOT)/constraints/pme_top_func.sdc

# corners: synthesis and repair at SS, hold also at FF
export CORNER = WC
export CORNERS = slow fast
# every stage reads the set-up's libraries; the platform appends its own, hence override
override export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PME_ROOT)/tech/wire_rc.tcl

# staging SRAMs
export ADDITIONAL_LEFS = $(filter %/fakeram7_64x256.lef,$(PME_SRAM_LEFS))

# cell lists; the platform sets DONT_USE_CELLS unconditionally, hence override
override export DONT_USE_CELLS = $(PME_DONT_USE_CELLS)
export TIEHI_CELL_AND_PORT = $(PME_TIEHI)
export TIELO_CELL_AND_PORT = $(PME_TIELO)
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y
export CTS_BUF_LIST = $(PME_CLOCK_BUFFERS)
export TAP_CELL_NAME = $(PME_TAP_CELL)
export FILL_CELLS = $(PME_FILL_CELLS)
