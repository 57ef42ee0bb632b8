# Swallowtail-PME: build, test and sign-off entry points
#   make test       what CI runs
#   make bench      the top-level testbench, every run
#   make model      the Murphi models (outside CI)
#   make synth      technology set-up and synthesis of both levels
#   make layout     floorplan to detailed placement of both levels
#   make route      clock tree, routing and partition views
#   make eco        the tier request counter ECO on the frozen top, to its GDS
#   make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of the partition and the ECO top, and their timing
#   make handoff-test  the hand-off seen to fail on a missing view, a pre-ECO layout and bad SDCs
#   make signoff    every level from a clean checkout to GDS, the sign-off runs and the project checks

SHELL = /bin/bash
THREADS ?= 8
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: test bench model synth layout route gds eco handoff handoff-test signoff clean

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

# Release 1.2 hands off the partition and the ECO top
handoff: eco
	$(SUBMAKE) -f flow/eco_release.mk release-views THREADS=$(THREADS)
	scripts/handoff.sh build/handoff
	THREADS=$(THREADS) scripts/handoff_timing.sh build/handoff

# The hand-off must fail on a build with a view missing or the ECO top's pre-ECO layout, and
# its timing on an SDC that names a missing port or leaves an endpoint unconstrained
handoff-test: handoff
	tests/cases/handoff_bad_build.sh build build/handoff-test
	tests/cases/handoff_bad_sdc.sh build/handoff build/handoff-sdc-test

# The partition, the frozen top and the ECO top to GDS, then sign-off of all three in every
# mode, one run at a time, and the project's own checks on the frozen top and on the ECO
# top; every step runs, and any failure fails the target
SIGNOFF_ARGS ?= --record
signoff: eco
	@status=0; \
	signoff run signoff/pme_pod.toml $(SIGNOFF_ARGS) --out build/signoff/pme_pod || status=1; \
	signoff run signoff/pme_top.toml $(SIGNOFF_ARGS) --out build/signoff/pme_top || status=1; \
	signoff run signoff/pme_top_eco.toml $(SIGNOFF_ARGS) --out build/signoff/pme_top_eco || status=1; \
	$(SUBMAKE) -k -f scripts/checks.mk checks checks-selftest || status=1; \
	$(SUBMAKE) -k -f flow/eco_release.mk eco-checks THREADS=$(THREADS) || status=1; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo every step passed || echo some step failed )"; \
	exit $$status

clean:
	rm -rf build/*
