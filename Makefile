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
#   make handoff    hand-off views of release 1.2 (partition and ECO top), of the speed grade and of the
#                   128-counter derivative, and their timing
#   make handoff-test  the hand-off seen to fail on a missing view or final stage, a pre-ECO layout, bad SDCs
#                   and another set's partition
#   make signoff    all seven levels from a clean checkout to GDS, the sign-off runs and the project checks,
#                   side by side (make signoff THREADS=4 SIGNOFF_JOBS=4)

SHELL = /bin/bash
THREADS ?= 8
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: test bench model synth layout route gds eco grade t128 handoff handoff-release handoff-grade handoff-t128 \
  handoff-test signoff clean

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

# Release 1.2 hands off the partition and the ECO top; the speed grade's and the derivative's
# sets go to folders of their own, since their cells have the same names. The three sets are
# independent: make -j3 handoff makes them side by side, each set's own steps one at a time.
handoff: handoff-release handoff-grade handoff-t128
handoff-release: eco
	$(SUBMAKE) -j1 -f flow/eco_release.mk release-views THREADS=$(THREADS)
	scripts/handoff.sh build/handoff
	THREADS=$(THREADS) scripts/handoff_timing.sh build/handoff
handoff-grade: grade
	$(SUBMAKE) -j1 -f flow/speed_grade_handoff.mk grade-handoff THREADS=$(THREADS)
handoff-t128: t128
	$(SUBMAKE) -j1 -f flow/t128_handoff.mk t128-handoff THREADS=$(THREADS)

# The hand-off must fail on a build with a view missing or the ECO top's pre-ECO layout, its
# timing on an SDC that names a missing port or leaves an endpoint unconstrained, and each
# top's GDS must hold its own partition and not the other grade's
handoff-test: handoff
	tests/cases/handoff_bad_build.sh build build/handoff-test
	tests/cases/handoff_bad_sdc.sh build/handoff build/handoff-sdc-test
	tests/cases/handoff_partition_gds.sh build/handoff build/handoff-1ghz build/handoff-gds-test
	$(SUBMAKE) -f flow/speed_grade_handoff.mk grade-handoff-test THREADS=$(THREADS)
	$(SUBMAKE) -f flow/t128_handoff.mk t128-handoff-test THREADS=$(THREADS)

# The partition, the frozen top, the ECO top, the speed grade's two levels and the 128-counter
# derivative's two levels to GDS; the rebuilt release 1.2 and 1.3 levels compared with the
# record of release 1.3's own clean build (and the comparison seen to fail on changed copies);
# the cases that must fail (the speed grade bench's late stop write, its partition's missing
# kept pin, the derivative bench's 16-cycle timer epochs and its APB reset synchroniser
# inverted in scan mode); sign-off of all seven levels in
# every mode; the project's own checks on every top, with the derivative's port budget, wire
# RC and setup margin checks. The steps run side by side where one does not need another's
# result (flow/signoff.mk), SIGNOFF_JOBS at a time with THREADS threads each; every step runs
# that can, its log and result are kept in build/signoff-steps, and any failure, or a step
# that could not run, fails the target. The derivative's wire RC and margin checks miss their
# limits on rows of signoff/pending: that step is listed as OPEN with its rows, and fails the
# target on any other failure.
SIGNOFF_ARGS ?= --record
SIGNOFF_JOBS ?= 4
signoff:
	@rm -rf build/signoff-steps
	@$(SUBMAKE) -k -j$(SIGNOFF_JOBS) -f flow/signoff.mk steps THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; \
	$(SUBMAKE) -f flow/signoff.mk report

clean:
	rm -rf build/*
