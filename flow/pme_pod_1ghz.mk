# pme_pod at the 1.0 GHz speed grade: the partition's settings, with the sources taken from
# the speed grade's patched copy and the constraints at 1.000 ns
include $(dir $(lastword $(MAKEFILE_LIST)))pme_pod.mk

GRADE_RTL_DIR := $(PME_ROOT)/build/1ghz/src/rtl
export VERILOG_FILES = $(GRADE_RTL_DIR)/pme_pkg.sv \
  $(sort $(wildcard $(GRADE_RTL_DIR)/pme_pod*.sv)) \
  $(GRADE_RTL_DIR)/pme_sram_256x128.sv \
  $(GRADE_RTL_DIR)/pme_clock_gate.sv \
  $(GRADE_RTL_DIR)/pme_sync.sv
export SDC_FILE = $(PME_ROOT)/constraints/pme_pod_1ghz_func.sdc
