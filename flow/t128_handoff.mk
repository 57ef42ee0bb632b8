# Hand-off of the 128-counter derivative, from its layouts in build/t128
#   make -f flow/t128_handoff.mk t128-handoff-views t128-handoff t128-handoff-test
# Its views keep the cell names pme_pod and pme_top, so they go to a folder of their own,
# build/handoff-t128, and are never loaded with build/handoff or build/handoff-1ghz.
include flow/t128.mk
.DEFAULT_GOAL := t128-handoff

T128_HANDOFF := build/handoff-t128
RELEASE_HANDOFF := build/handoff
GRADE_HANDOFF := build/handoff-1ghz

.PHONY: t128-handoff-views t128-handoff t128-handoff-test

# Views, parasitics and stand-alone SDCs by the routing makefile's rules, with the layout's
# own settings. The functional modes are the layout's (the partition's own constraints and
# release 1.2's top), and both shift modes are release 1.2's.
T128_VIEWS = $(T128_LAYOUT) POD_SHIFT_SDC=constraints/pme_pod_shift.sdc \
  TOP_SHIFT_SDC=constraints/pme_top_shift.sdc
t128-handoff-views:
	$(T128_VIEWS) handoff-views

# The top's final stage is the routing makefile's ECO stage, from which its GDS and sign-off
# DEF come. It is named, so that a build without that stage fails the hand-off instead of
# delivering the routed layout before it.
t128-handoff: t128-handoff-views
	BUILD_DIR=$(T128_PATH) HANDOFF_TOP=pme_top HANDOFF_TOP_STAGE=13_eco scripts/handoff.sh $(T128_HANDOFF)
	THREADS=$(THREADS) scripts/handoff_timing.sh $(T128_HANDOFF)

# The collection must fail on a missing view or final stage, the timing on bad SDCs, and
# each top's GDS must hold its own set's partition: the derivative's top against release
# 1.2's and the speed grade's partitions, and their tops against the derivative's
t128-handoff-test:
	HANDOFF_TOP=pme_top HANDOFF_TOP_STAGE=13_eco tests/cases/handoff_bad_build.sh $(T128_PATH) build/handoff-t128-test
	tests/cases/handoff_bad_sdc.sh $(T128_HANDOFF) build/handoff-t128-sdc-test
	tests/cases/handoff_partition_gds.sh $(T128_HANDOFF) $(RELEASE_HANDOFF) build/handoff-t128-gds-test
	tests/cases/handoff_partition_gds.sh $(T128_HANDOFF) $(GRADE_HANDOFF) build/handoff-t128-1ghz-gds-test
	tests/cases/handoff_partition_gds.sh $(RELEASE_HANDOFF) $(T128_HANDOFF) build/handoff-gds-t128-test
	tests/cases/handoff_partition_gds.sh $(GRADE_HANDOFF) $(T128_HANDOFF) build/handoff-1ghz-gds-t128-test
