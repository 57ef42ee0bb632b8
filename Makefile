# Swallowtail-PME: build, test and sign-off entry points
#   make test       what CI runs
#   make bench      the top-level testbench, every run
#   make model      the Murphi models (outside CI)
#   make synth      technology set-up and synthesis of both levels
#   make layout     floorplan to detailed placement of both levels
#   make route      clock tree, routing and partition views
#   make eco        the tier request counter ECO on the frozen top, to its GDS
#   make grade      the 1.0 GHz speed grade's partition and top, to GDS
#   make t128       the 128-counter derivative's partition and top, to GDS
#   make handoff    hand-off views of release 1.2 (partition and ECO top) and of the speed grade, and their timing
#   make handoff-test  the hand-off seen to fail on a missing view, a pre-ECO layout, bad SDCs and the other grade's partition
#   make signoff    all seven levels from a clean checkout to GDS, the sign-off runs and the project checks

SHELL = /bin/bash
THREADS ?= 8
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: test bench model synth layout route gds eco grade t128 handoff handoff-test signoff clean

test:
	THREADS=$(THREADS) scripts/ci.sh

bench:
	tb/run.sh

model:
	model/check.sh build/model

synth:
	$(SUBMAKE) -f flow/synth.mk tech synth-pod synth-top cells PME_THREADS=$(THREADS)

layout: synth
	$(SUBMAKE) -f flow/layout.mk layout THREADS=$(THREADS)

route: layout
	$(SUBMAKE) -f flow/route.mk route THREADS=$(THREADS)

gds: route
	$(SUBMAKE) -f flow/route.mk gds THREADS=$(THREADS)

# The ECO top on the frozen top's final database, with the frozen top's own build first
eco: gds
	$(SUBMAKE) -f flow/eco.mk eco-gds THREADS=$(THREADS) PME_THREADS=$(THREADS)

# The 1.0 GHz speed grade, from the patched RTL, in build/1ghz
grade: synth
	$(SUBMAKE) -f flow/speed_grade.mk grade-gds THREADS=$(THREADS) PME_THREADS=$(THREADS)

# The 128-counter derivative, from the patched RTL with its own patch, in build/t128
t128: synth
	$(SUBMAKE) -f flow/t128.mk t128-gds THREADS=$(THREADS) PME_THREADS=$(THREADS)

# Release 1.2 hands off the partition and the ECO top; the speed grade's set goes to a
# folder of its own, since its cells have the same names
handoff: eco grade
	$(SUBMAKE) -f flow/eco_release.mk release-views THREADS=$(THREADS)
	scripts/handoff.sh build/handoff
	THREADS=$(THREADS) scripts/handoff_timing.sh build/handoff
	$(SUBMAKE) -f flow/speed_grade_handoff.mk grade-handoff THREADS=$(THREADS)

# The hand-off must fail on a build with a view missing or the ECO top's pre-ECO layout, its
# timing on an SDC that names a missing port or leaves an endpoint unconstrained, and each
# top's GDS must hold its own partition and not the other grade's
handoff-test: handoff
	tests/cases/handoff_bad_build.sh build build/handoff-test
	tests/cases/handoff_bad_sdc.sh build/handoff build/handoff-sdc-test
	tests/cases/handoff_partition_gds.sh build/handoff build/handoff-1ghz build/handoff-gds-test
	$(SUBMAKE) -f flow/speed_grade_handoff.mk grade-handoff-test THREADS=$(THREADS)

# The partition, the frozen top, the ECO top, the speed grade's two levels and the 128-counter
# derivative's two levels to GDS; the rebuilt release 1.2 and 1.3 levels compared with the
# record of release 1.3's own clean build (and the comparison seen to fail on changed copies);
# the speed grade bench's epoch pulse check seen to fail on a copy whose stop write comes
# after the second pulse; the speed grade partition's kept pins seen to stop its pin stage
# when one is missing; the derivative bench's tracker groups run seen to fail on a copy with
# timer epochs of 16 cycles; sign-off of all seven levels in every mode, one run at a time,
# the derivative's first; the project's own checks on every top. The derivative's budget,
# wire RC and margin checks run apart (flow/t128_checks.mk) while its rows stand in
# signoff/pending. Every step runs, and any failure fails the target.
SIGNOFF_ARGS ?= --record
signoff: eco grade t128
	@status=0; \
	scripts/release_digest.py check scripts/release_1_3_digest.txt build || status=1; \
	tests/cases/release_digest_changed.sh build build/digest-test scripts/release_1_3_digest.txt || status=1; \
	THREADS=$(THREADS) tests/cases/epoch_pulse_late_stop.sh build/1ghz/src build/epoch-pulse-test || status=1; \
	tests/cases/pin_placement_missing.sh build/1ghz/pme_pod build/pin-placement-test || status=1; \
	THREADS=$(THREADS) tests/cases/tracker_groups_epoch_16.sh build/t128/src build/tracker-groups-test || status=1; \
	for level in pme_pod_t128 pme_top_t128 pme_pod pme_top pme_top_eco pme_pod_1ghz pme_top_1ghz; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out build/signoff/$$level || status=1; \
	done; \
	$(SUBMAKE) -k -f flow/t128_checks.mk t128-checks THREADS=$(THREADS) || status=1; \
	$(SUBMAKE) -k -f scripts/checks.mk checks checks-selftest || status=1; \
	$(SUBMAKE) -k -f flow/eco_release.mk eco-checks THREADS=$(THREADS) || status=1; \
	$(SUBMAKE) -k -f flow/speed_grade_checks.mk grade-checks THREADS=$(THREADS) || status=1; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo every step passed || echo some step failed )"; \
	exit $$status

clean:
	rm -rf build/*
