# Release 1.3: the 1.0 GHz speed grade of release 1.2, built again from the patched RTL
# with clk at 1.000 ns into build/1ghz (partition pme_pod_1ghz, top pme_top_1ghz)
#   make -f flow/speed_grade.mk grade-synth grade-route grade-gds
include flow/synth.mk
include flow/speed_grade_settings.mk
.DEFAULT_GOAL := grade-gds

GRADE_DIR := $(PME_BUILD)/1ghz
GRADE_SOURCE := $(GRADE_DIR)/src
# the tier request counter patch, then the speed grade's epoch pulse sequence in the bench
GRADE_PATCHES := $(PME_ROOT)/eco/tier_request_counters.patch $(PME_ROOT)/eco/speed_grade_epoch_pulse.patch
FROZEN_SOURCES := $(wildcard $(PME_ROOT)/rtl/*.sv) $(shell find $(PME_ROOT)/tb -type f)
THREADS ?= 8

.PHONY: grade-source grade-synth grade-cells grade-pod grade-route grade-gds grade-pod-placed grade-pictures

# Release 1.2's RTL and bench: rtl/ and tb/ with the tier request counter patch, and the
# bench's epoch pulse sequence timed for a core clock from 900 MHz to 1.0 GHz
grade-source: $(GRADE_SOURCE)/applied.txt
$(GRADE_SOURCE)/applied.txt: $(GRADE_PATCHES) $(FROZEN_SOURCES)
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(PME_ROOT)/rtl $(PME_ROOT)/tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$patch || exit 1; \
	  echo "$$(basename $$patch) $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	mv $@.new $@

# Synthesis at 1.000 ns by the release 1.2 levels' scripts
GRADE_POD_NETLIST := $(GRADE_DIR)/pme_pod/synth/1_synth.v
GRADE_TOP_NETLIST := $(GRADE_DIR)/pme_top/synth/1_synth.v
grade-synth: $(GRADE_POD_NETLIST) $(GRADE_TOP_NETLIST)
$(GRADE_POD_NETLIST): $(GRADE_SOURCE)/applied.txt $(SYNTH_INPUTS) $(PME_ROOT)/flow/pme_pod.mk \
    $(PME_ROOT)/flow/pme_pod_1ghz.mk $(PME_ROOT)/constraints/pme_pod_1ghz_func.sdc
	$(call pme_synthesis,pme_pod_1ghz,1ghz/pme_pod)
$(GRADE_TOP_NETLIST): $(GRADE_SOURCE)/applied.txt $(SYNTH_INPUTS) $(PME_ROOT)/flow/pme_top.mk \
    $(PME_ROOT)/flow/pme_top_1ghz.mk $(PME_ROOT)/constraints/pme_top_1ghz_func.sdc
	$(call pme_synthesis,pme_top_1ghz,1ghz/pme_top)

grade-cells: $(GRADE_POD_NETLIST) $(GRADE_TOP_NETLIST)
	python3 $(PME_ROOT)/flow/cell_report.py --max-slvt 25 $(GRADE_POD_NETLIST)
	python3 $(PME_ROOT)/flow/cell_report.py --max-slvt 25 $(GRADE_TOP_NETLIST)

# Layout and routing by the release 1.2 levels' stages, in the speed grade's folder, with
# the top's own extra steps. The top reads only this folder's partition.
GRADE_LAYOUT = $(MAKE) --no-print-directory -f flow/route.mk $(GRADE_LAYOUT_SETTINGS) THREADS=$(THREADS)
grade-pod: grade-synth
	$(GRADE_LAYOUT) pod-route pod-views pod-gds
grade-route: grade-pod
	$(GRADE_LAYOUT) top-route
grade-gds: grade-route
	$(GRADE_LAYOUT) top-gds

# The partition through detailed placement with the placed-design gate
grade-pod-placed: $(GRADE_POD_NETLIST)
	$(GRADE_LAYOUT) $(GRADE_PATH)/pme_pod/9_detail_place.odb check-placed-pme_pod

# Pictures of the routed levels, as for release 1.2's
grade-pictures:
	$(GRADE_LAYOUT) $(GRADE_PATH)/pme_pod_routed.png $(GRADE_PATH)/pme_top_routed.png
