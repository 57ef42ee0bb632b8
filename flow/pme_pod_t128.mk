# pme_pod of the 128-counter derivative: the partition's settings, with the sources taken
# from the derivative's patched copy and its own constraints
include $(dir $(lastword $(MAKEFILE_LIST)))pme_pod.mk

T128_RTL_DIR := $(PME_ROOT)/build/t128/src/rtl
export VERILOG_FILES = $(T128_RTL_DIR)/pme_pkg.sv \
  $(sort $(wildcard $(T128_RTL_DIR)/pme_pod*.sv)) \
  $(T128_RTL_DIR)/pme_sram_256x128.sv \
  $(T128_RTL_DIR)/pme_clock_gate.sv \
  $(T128_RTL_DIR)/pme_sync.sv
export SDC_FILE = $(PME_ROOT)/constraints/pme_pod_t128_func.sdc
