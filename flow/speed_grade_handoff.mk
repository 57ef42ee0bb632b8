# Hand-off of the 1.0 GHz speed grade, from its layouts in build/1ghz
#   make -f flow/speed_grade_handoff.mk grade-handoff-views grade-handoff grade-handoff-test
# Its views keep the cell names pme_pod and pme_top, so they go to a folder of their own,
# build/handoff-1ghz, and are never loaded with release 1.2's build/handoff.
include flow/speed_grade.mk
.DEFAULT_GOAL := grade-handoff

GRADE_HANDOFF := build/handoff-1ghz
RELEASE_HANDOFF := build/handoff

.PHONY: grade-handoff-views grade-handoff grade-handoff-test

# Views, parasitics and stand-alone SDCs by the routing makefile's rules, with the layout's
# own settings and the shift mode's constraints. The partition's shift mode is release 1.2's.
GRADE_VIEWS = $(GRADE_LAYOUT) POD_SHIFT_SDC=constraints/pme_pod_shift.sdc \
  TOP_SHIFT_SDC=constraints/pme_top_1ghz_shift.sdc
grade-handoff-views:
	$(GRADE_VIEWS) handoff-views

# The top's final stage is named, so that a build without the ECO stage fails the hand-off
# instead of delivering the routed layout before it
grade-handoff: grade-handoff-views
	BUILD_DIR=$(GRADE_PATH) HANDOFF_TOP=pme_top HANDOFF_TOP_STAGE=13_eco scripts/handoff.sh $(GRADE_HANDOFF)
	THREADS=$(THREADS) scripts/handoff_timing.sh $(GRADE_HANDOFF)

# On the delivered sets of both speed grades: the timing must fail on bad SDCs, and the
# top's GDS must hold this set's partition and not release 1.2's
grade-handoff-test:
	tests/cases/handoff_bad_sdc.sh $(GRADE_HANDOFF) build/handoff-1ghz-sdc-test
	tests/cases/handoff_partition_gds.sh $(GRADE_HANDOFF) $(RELEASE_HANDOFF) build/handoff-1ghz-gds-test
