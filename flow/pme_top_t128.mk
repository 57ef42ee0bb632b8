# pme_top of the 128-counter derivative: the top's settings, with the sources taken from the
# derivative's patched copy; its constraints are release 1.2's top's
include $(dir $(lastword $(MAKEFILE_LIST)))pme_top.mk

T128_RTL_DIR := $(PME_ROOT)/build/t128/src/rtl
export VERILOG_FILES = $(T128_RTL_DIR)/pme_pkg.sv \
  $(sort $(filter-out $(T128_RTL_DIR)/pme_pkg.sv,$(wildcard $(T128_RTL_DIR)/*.sv)))
