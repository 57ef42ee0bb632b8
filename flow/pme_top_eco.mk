# pme_top after the tier request counter ECO: the frozen top's settings, with the sources
# taken from the patched copy that flow/eco.mk writes
include $(dir $(lastword $(MAKEFILE_LIST)))pme_top.mk

ECO_RTL_DIR := $(PME_ROOT)/build/pme_top_eco/src/rtl
export VERILOG_FILES = $(ECO_RTL_DIR)/pme_pkg.sv \
  $(sort $(filter-out $(ECO_RTL_DIR)/pme_pkg.sv,$(wildcard $(ECO_RTL_DIR)/*.sv)))
