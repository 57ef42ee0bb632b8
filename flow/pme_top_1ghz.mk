# pme_top at the 1.0 GHz speed grade: the top's settings, with the sources taken from the
# speed grade's patched copy and the constraints at 1.000 ns
include $(dir $(lastword $(MAKEFILE_LIST)))pme_top.mk

GRADE_RTL_DIR := $(PME_ROOT)/build/1ghz/src/rtl
export VERILOG_FILES = $(GRADE_RTL_DIR)/pme_pkg.sv \
  $(sort $(filter-out $(GRADE_RTL_DIR)/pme_pkg.sv,$(wildcard $(GRADE_RTL_DIR)/*.sv)))
export SDC_FILE = $(PME_ROOT)/constraints/pme_top_1ghz_func.sdc
