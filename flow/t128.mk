# Release 1.4: the 128-counter derivative of release 1.2 at 900 MHz, built from the patched
# RTL with the derivative's own patch into build/t128 (partition pme_pod_t128, top
# pme_top_t128)
#   make -f flow/t128.mk t128-source t128-synth t128-route t128-gds
include flow/synth.mk
include flow/t128_settings.mk
.DEFAULT_GOAL := t128-gds

T128_DIR := $(PME_BUILD)/t128
T128_SOURCE := $(T128_DIR)/src
# the tier request counter patch, then the derivative's 128 tracker counters and its bench
T128_PATCHES := $(PME_ROOT)/eco/tier_request_counters.patch $(PME_ROOT)/eco/tracker_counters_128.patch
FROZEN_SOURCES := $(wildcard $(PME_ROOT)/rtl/*.sv) $(shell find $(PME_ROOT)/tb -type f)
THREADS ?= 8

.PHONY: t128-source t128-synth t128-cells t128-pod t128-pod-placed t128-route t128-gds t128-pictures

# Release 1.2's RTL and bench with the derivative's patch on top
t128-source: $(T128_SOURCE)/applied.txt
$(T128_SOURCE)/applied.txt: $(T128_PATCHES) $(FROZEN_SOURCES)
	rm -rf $(T128_SOURCE)
	mkdir -p $(T128_SOURCE)
	cp -r $(PME_ROOT)/rtl $(PME_ROOT)/tb $(T128_SOURCE)/
	for patch in $(T128_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(T128_SOURCE) < $$patch || exit 1; \
	  echo "$$(basename $$patch) $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	mv $@.new $@

# The patched RTL's content: synthesis runs again when the RTL changes, not when only the
# bench's part of a patch does
T128_RTL_HASH := $(T128_DIR)/rtl.sha256
$(T128_RTL_HASH): $(T128_SOURCE)/applied.txt
	cd $(T128_SOURCE) && sha256sum rtl/*.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis at 1.111 ns by the release 1.2 levels' scripts
T128_POD_NETLIST := $(T128_DIR)/pme_pod/synth/1_synth.v
T128_TOP_NETLIST := $(T128_DIR)/pme_top/synth/1_synth.v
t128-synth: $(T128_POD_NETLIST) $(T128_TOP_NETLIST)
$(T128_POD_NETLIST): $(T128_RTL_HASH) $(SYNTH_INPUTS) $(PME_ROOT)/flow/pme_pod.mk \
    $(PME_ROOT)/flow/pme_pod_t128.mk $(PME_ROOT)/constraints/pme_pod_t128_func.sdc
	$(call pme_synthesis,pme_pod_t128,t128/pme_pod)
$(T128_TOP_NETLIST): $(T128_RTL_HASH) $(SYNTH_INPUTS) $(PME_ROOT)/flow/pme_top.mk \
    $(PME_ROOT)/flow/pme_top_t128.mk $(PME_ROOT)/constraints/pme_top_func.sdc
	$(call pme_synthesis,pme_top_t128,t128/pme_top)

t128-cells: $(T128_POD_NETLIST) $(T128_TOP_NETLIST)
	python3 $(PME_ROOT)/flow/cell_report.py --max-slvt 25 $(T128_POD_NETLIST)
	python3 $(PME_ROOT)/flow/cell_report.py --max-slvt 25 $(T128_TOP_NETLIST)

# Layout and routing by the release 1.2 levels' stages, in the derivative's folder. The top
# reads only this folder's partition.
T128_LAYOUT = $(MAKE) --no-print-directory -f flow/route.mk $(T128_LAYOUT_SETTINGS) THREADS=$(THREADS)
t128-pod: t128-synth
	$(T128_LAYOUT) pod-route pod-views pod-gds
t128-route: t128-pod
	$(T128_LAYOUT) top-route
t128-gds: t128-route
	$(T128_LAYOUT) top-gds

# The partition through detailed placement with the placed-design gate
t128-pod-placed: $(T128_POD_NETLIST)
	$(T128_LAYOUT) $(T128_PATH)/pme_pod/9_detail_place.odb check-placed-pme_pod

# Pictures of the routed levels, as for release 1.2's
t128-pictures:
	$(T128_LAYOUT) $(T128_PATH)/pme_pod_routed.png $(T128_PATH)/pme_top_routed.png
