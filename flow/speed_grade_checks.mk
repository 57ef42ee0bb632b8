# Release 1.3's speed grade: the project's checks on pme_top_1ghz with its own partition, and
# the wire RC, setup margin and port budget checks on both of its levels (flow/level_checks.mk)
#   make -f flow/speed_grade_checks.mk grade-checks THREADS=4
#   make -f flow/speed_grade_checks.mk grade-correlation THREADS=4
#   make -f flow/speed_grade_checks.mk grade-budgets THREADS=4
# Nothing here builds a layout: the speed grade's build (flow/speed_grade.mk) comes first.
# grade-budgets is not part of make signoff while the project's row port_budgets_1ghz stands
# in signoff/pending.

include flow/speed_grade_settings.mk
CHECKS_PREFIX := grade
CHECKS_NAME := the speed grade
CHECKS_MAKEFILE := flow/speed_grade_checks.mk
CHECKS_LAYOUT_SETTINGS := $(GRADE_LAYOUT_SETTINGS)
CHECKS_SOURCE := $(GRADE_PATH)/src
CHECKS_CHECK_DIR ?= build/checks-1ghz
CHECKS_RC_DIR ?= build/rc-1ghz
CHECKS_PERIOD_PS := 1000
CHECKS_TOP_SDC_PREFIX := pme_top_1ghz
CHECKS_TOP_LEVEL := pme_top_1ghz
CHECKS_POD_TOML := signoff/pme_pod_1ghz.toml
include flow/level_checks.mk
.DEFAULT_GOAL := grade-checks
