# The release run behind 'make signoff': every level from a clean checkout to GDS, the cases
# that must fail, the sign-off run of each level and the project's checks on every top, as
# steps that run side by side where one does not need another's result.
#   make -f flow/signoff.mk steps -k -j4 THREADS=4     (the Makefile's signoff target)
# Each step runs with THREADS threads, writes its log to build/signoff-steps/STEP.log and its
# result and time to STEP.result, and fails if its commands fail. 'report' lists every step
# and fails if any failed or did not run. Layouts do not depend on the thread count: the
# rebuild comparison checks that the five earlier levels come out equal to their record.

SHELL = /bin/bash
THREADS ?= 4
SIGNOFF_ARGS ?= --record
STEP_DIR := build/signoff-steps
# Each step's make runs its own commands one at a time
STEP_MAKE = $(MAKE) --no-print-directory -j1

# run_step NAME, COMMANDS[, open]: the step's commands in a shell of their own, with their
# output in its log; a start line and the result line go to the run's own output. With 'open',
# exit code 3 of the commands means that what failed is a known miss open on rows of
# signoff/pending (scripts/step_misses.py): the step is OPEN, listed, and does not fail.
define run_step
@mkdir -p $(STEP_DIR)
@rm -f $(STEP_DIR)/$(1).result
@start=$$(date +%s); echo "start $(1) at $$(date -u +%T)"; \
( $(2) ) > $(STEP_DIR)/$(1).log 2>&1; code=$$?; \
if [ $$code -eq 0 ]; then result=PASS; elif [ $$code -eq 3 ] && [ "$(3)" = open ]; then result=OPEN; else result=FAIL; fi; \
echo "$$result $(1), $$(date -u +%T), $$(( $$(date +%s) - start )) s" | tee $(STEP_DIR)/$(1).result; \
if [ $$result = OPEN ]; then grep '^OPEN' $(STEP_DIR)/$(1).log; fi; \
if [ $$result = FAIL ]; then tail -n 20 $(STEP_DIR)/$(1).log; exit 1; fi
endef

# Builds: synthesis of release 1.2's levels, then release 1.2's partition and frozen top, the
# ECO top on the frozen top, the speed grade and the derivative
BUILD_STEPS := build-synth build-release build-eco build-grade build-t128
# Cases that must fail on a bad copy, and the rebuild comparison with release 1.3's record
CASE_STEPS := case-tracker-groups case-apb-scan case-epoch-pulse case-pin-placement rebuild-digest
# Sign-off runs, the derivative's first
LEVELS := pme_pod_t128 pme_top_t128 pme_pod pme_top pme_top_eco pme_pod_1ghz pme_top_1ghz
SIGNOFF_STEPS := $(addprefix signoff-,$(LEVELS))
# The project's checks on each top, and the derivative's wire RC, margin and budget checks
CHECK_STEPS := checks-t128 correlation-t128 budgets-t128 checks-release checks-eco checks-grade
STEPS := $(BUILD_STEPS) $(CASE_STEPS) $(SIGNOFF_STEPS) $(CHECK_STEPS)

.PHONY: steps report $(STEPS)

# The steps run in four lanes, one step at a time in each, so that every partition's run and
# then its top's start as soon as their build is there: left to choose, make ran the checks
# ahead of the tops' runs, which then ended last. A lane's order is given by order-only
# prerequisites, which wait for a step without making its result a condition.
#   the derivative:     build, partition, top, budgets, wire RC and margins, its APB case
#   release 1.2:        build, partition, frozen top, its checks, the ECO top's checks
#   the speed grade:    build, partition, top, its checks, its two cases
#   shared:             ECO build, derivative's checks, tracker groups case, ECO top, rebuild
steps: budgets-t128 correlation-t128 case-apb-scan checks-eco case-pin-placement checks-grade \
  signoff-pme_top_eco rebuild-digest
correlation-t128: | budgets-t128
case-apb-scan: | correlation-t128
checks-release: | signoff-pme_top
checks-eco: | checks-release
checks-grade: | signoff-pme_top_1ghz
case-epoch-pulse: | checks-grade
case-pin-placement: | case-epoch-pulse
checks-t128: | build-eco
case-tracker-groups: | checks-t128
signoff-pme_top_eco: | case-tracker-groups
rebuild-digest: | signoff-pme_top_eco

build-synth:
	$(call run_step,$@,$(STEP_MAKE) synth THREADS=$(THREADS))
build-release: build-synth
	$(call run_step,$@,$(STEP_MAKE) gds THREADS=$(THREADS))
build-eco: build-release
	$(call run_step,$@,$(STEP_MAKE) eco THREADS=$(THREADS))
build-grade: build-synth
	$(call run_step,$@,$(STEP_MAKE) grade THREADS=$(THREADS))
build-t128: build-synth
	$(call run_step,$@,$(STEP_MAKE) t128 THREADS=$(THREADS))

# The derivative bench's tracker groups run must fail on a copy with timer epochs of 16 cycles
case-tracker-groups: build-t128
	$(call run_step,$@,THREADS=$(THREADS) tests/cases/tracker_groups_epoch_16.sh build/t128/src build/tracker-groups-test)
# The derivative bench's reset run must fail on a copy whose APB reset synchroniser takes its
# pin inverted in scan mode, first on the read at the release of both resets in capture
case-apb-scan: build-t128
	$(call run_step,$@,THREADS=$(THREADS) tests/cases/apb_scan_bypass_inverted.sh build/t128/src build/apb-scan-bypass-test)
# The speed grade bench's epoch pulse check must fail on a copy whose stop write comes after
# the second pulse, and its partition's pin stage must stop when a kept pin is missing
case-epoch-pulse: build-grade
	$(call run_step,$@,THREADS=$(THREADS) tests/cases/epoch_pulse_late_stop.sh build/1ghz/src build/epoch-pulse-test)
case-pin-placement: build-grade
	$(call run_step,$@,tests/cases/pin_placement_missing.sh build/1ghz/pme_pod build/pin-placement-test)
# The five earlier levels rebuilt equal to the record of release 1.3's clean build, and the
# comparison seen to fail on changed copies
rebuild-digest: build-eco build-grade
	$(call run_step,$@,scripts/release_digest.py check scripts/release_1_3_digest.txt build && \
	  tests/cases/release_digest_changed.sh build build/digest-test scripts/release_1_3_digest.txt)

# One sign-off run for each level, after the build that makes it, on THREADS cores: by
# default a run takes every core, and four of them side by side ran the machine out of memory.
# A top's run comes after its partition's, whose report its levels check and its power read.
signoff-pme_pod_t128: build-t128
signoff-pme_top_t128: build-t128 signoff-pme_pod_t128
signoff-pme_pod: build-release
signoff-pme_top: build-release signoff-pme_pod
signoff-pme_top_eco: build-eco signoff-pme_pod
signoff-pme_pod_1ghz: build-grade
signoff-pme_top_1ghz: build-grade signoff-pme_pod_1ghz
$(SIGNOFF_STEPS):
	$(call run_step,$@,signoff run signoff/$(@:signoff-%=%).toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(@:signoff-%=%))

# The derivative's project checks and its wire RC and setup margin checks on its build; its
# port budgets on both levels' sign-off parasitics
checks-t128: build-t128
	$(call run_step,$@,$(STEP_MAKE) -k -f flow/t128_checks.mk t128-checks THREADS=$(THREADS))
# The wire RC and margin checks miss their limits on rows of signoff/pending, which the step
# names; any other failure fails it, and the judgment is first seen to fail on bad summaries
CORRELATION_T128_MISSES := rc-check=rc_capacitance_correlation_t128,rc_path_correlation_t128 \
  margins-check=setup_margins_t128
correlation-t128: build-t128
	$(call run_step,$@,tests/cases/step_misses_bad.sh build/step-misses-test && \
	  { $(STEP_MAKE) -f flow/t128_checks.mk t128-correlation THREADS=$(THREADS); \
	    python3 scripts/step_misses.py build/rc-t128/summary.txt signoff/pending $(CORRELATION_T128_MISSES); },open)
budgets-t128: signoff-pme_pod_t128 signoff-pme_top_t128
	$(call run_step,$@,$(STEP_MAKE) -f flow/t128_checks.mk t128-budgets THREADS=$(THREADS))
# The frozen top's checks and their self-test, the ECO top's and the speed grade's
checks-release: build-release
	$(call run_step,$@,$(STEP_MAKE) -k -f scripts/checks.mk checks checks-selftest)
checks-eco: build-eco
	$(call run_step,$@,$(STEP_MAKE) -k -f flow/eco_release.mk eco-checks THREADS=$(THREADS))
checks-grade: build-grade
	$(call run_step,$@,$(STEP_MAKE) -k -f flow/speed_grade_checks.mk grade-checks THREADS=$(THREADS))

# Every step's result; a step without one did not run, since a step it needs failed. OPEN
# steps are listed with their rows and do not fail the run.
report:
	@status=0; open=0; \
	for step in $(STEPS); do \
	  if [ -s $(STEP_DIR)/$$step.result ]; then cat $(STEP_DIR)/$$step.result; else echo "NOT RUN $$step"; status=1; fi; \
	  if grep -q '^OPEN' $(STEP_DIR)/$$step.result 2>/dev/null; then open=$$((open + 1)); grep '^OPEN' $(STEP_DIR)/$$step.log; \
	  elif ! grep -q '^PASS' $(STEP_DIR)/$$step.result 2>/dev/null; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: some step failed or did not run"; \
	elif [ $$open -gt 0 ]; then echo "make signoff: every step passed but $$open, open on rows of signoff/pending"; \
	else echo "make signoff: every step passed"; fi; \
	exit $$status
