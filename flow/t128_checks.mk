# Release 1.4's 128-counter derivative: the project's checks on pme_top_t128 with its own
# partition, and the wire RC, setup margin and port budget checks on both of its levels
# (flow/level_checks.mk)
#   make -f flow/t128_checks.mk t128-checks THREADS=4
#   make -f flow/t128_checks.mk t128-correlation THREADS=4
#   make -f flow/t128_checks.mk t128-budgets THREADS=4
# Nothing here builds a layout: the derivative's build (flow/t128.mk) comes first.

include flow/t128_settings.mk
CHECKS_PREFIX := t128
CHECKS_NAME := the derivative
CHECKS_MAKEFILE := flow/t128_checks.mk
CHECKS_LAYOUT_SETTINGS := $(T128_LAYOUT_SETTINGS)
CHECKS_SOURCE := $(T128_PATH)/src
CHECKS_CHECK_DIR ?= build/checks-t128
CHECKS_RC_DIR ?= build/rc-t128
CHECKS_PERIOD_PS := 1111
CHECKS_TOP_SDC_PREFIX := pme_top
CHECKS_TOP_LEVEL := pme_top_t128
CHECKS_POD_TOML := signoff/pme_pod_t128.toml
include flow/level_checks.mk
.DEFAULT_GOAL := t128-checks
