# Clock tree, routing, GDS and partition views, after detailed placement; the partition
# first, then the top. As in the placement stages, a stage runs again only when the
# content of its inputs changes: each keeps a hash of its scripts, settings, constraints,
# views and previous database.

TOP_ON_ROUTED_POD := 1
ifeq ($(POD_STAGES),)
include $(dir $(lastword $(MAKEFILE_LIST)))layout.mk
endif

KLAYOUT ?= klayout
VIEW_CORNERS := SS TT FF
POD_VIEWS := $(POD_VIEW_DIR)/pme_pod.lef $(foreach corner,$(VIEW_CORNERS),$(POD_VIEW_DIR)/pme_pod_$(corner).lib)
ROUTE_INPUTS := flow/common.tcl flow/route_common.tcl flow/route_settings.tcl flow/plan_settings.tcl \
  tech/wire_rc.tcl $(MARGIN_FILE) $(TECH_DIR)/tech.tcl

# The top reads the routed partition's views, not the early abstract of its placement,
# from placement on (see the layout makefile)
pme_pod_ROUTE_ENV := $(pme_pod_ENV) BLOCK_VIEWS=
pme_pod_ROUTE_INPUTS := $(POD_SDC) $(POD_LEVEL_SETTINGS)
pme_top_ROUTE_ENV := $(pme_top_ENV) BLOCK_LEFS=$(POD_VIEW_DIR)/pme_pod.lef BLOCK_VIEWS=$(POD_VIEW_DIR)/pme_pod
pme_top_ROUTE_INPUTS := $(TOP_SDC) $(POD_VIEWS) $(TOP_LEVEL_STEPS) $(TOP_LEVEL_SETTINGS) $(TOP_BLOCK_BUDGETS)

.PHONY: pod-route top-route top-eco route pod-gds top-gds gds pod-views top-views

# Stage rule: level, stage, script, previous stage
define route_stage
$(LAYOUT_DIR)/$(1)/$(2).hash: FORCE $(LAYOUT_DIR)/$(1)/$(4).odb $($(1)_ROUTE_INPUTS)
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@sha256sum flow/$(3).tcl flow/$(1)_settings.tcl $(ROUTE_INPUTS) $($(1)_ROUTE_INPUTS) \
	  $(LAYOUT_DIR)/$(1)/$(4).odb > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1)/$(2).odb: $(LAYOUT_DIR)/$(1)/$(2).hash
	@echo "route: $(1) $(2)"
	@start=$$$$(date +%s); \
	env $(LAYOUT_ENV) $($(1)_ROUTE_ENV) $(PNR) $(PNR_ARGS) flow/$(3).tcl > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/$(1)/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(LAYOUT_DIR)/$(1)/runtimes.txt
	@test -s $$@
endef

ROUTE_STAGES := 10_cts:cts:9_detail_place 11_global_route:global_route:10_cts 12_route:route:11_global_route
$(foreach level,pme_pod pme_top,$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage)))))))

# Electrical repair of the routed top by an ECO stage, which every build runs: it finds
# its offenders in reports on the routed layout and changes nothing where none is found
$(eval $(call route_stage,pme_top,13_eco,eco,12_route))
TOP_FINAL_STAGE := 13_eco

# Views of the routed partition, one corner a session, timed on the SPEF that is handed
# off, so that the top is laid out against the partition's final GDS and its extraction
POD_SPEF := $(POD_VIEW_DIR)/pme_pod_all_corners.spef
$(POD_VIEW_DIR)/pme_pod_%.lib: $(POD_DIR)/12_route.odb $(POD_SPEF) flow/views.tcl $(POD_SDC)
	@mkdir -p $(POD_VIEW_DIR)
	env $(LAYOUT_ENV) $(pme_pod_ROUTE_ENV) CORNER=$* SPEF_FILE=$(POD_SPEF) $(PNR) $(PNR_ARGS) flow/views.tcl \
	  > $(POD_VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(POD_VIEW_DIR)/views_$*.log; exit 1; }
$(POD_VIEW_DIR)/pme_pod.lef: $(POD_VIEW_DIR)/pme_pod_SS.lib
$(POD_VIEW_DIR)/pme_pod_budgets.txt: $(POD_VIEW_DIR)/pme_pod_SS.lib

# Views of the routed top, for the chip, one corner a session as for the partition
TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEWS := $(TOP_VIEW_DIR)/pme_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/pme_top_$(corner).lib)
TOP_SPEF := $(TOP_VIEW_DIR)/pme_top_all_corners.spef
$(TOP_VIEW_DIR)/pme_top_%.lib: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb $(TOP_SPEF) flow/views.tcl $(TOP_SDC) $(POD_VIEWS)
	@mkdir -p $(TOP_VIEW_DIR)
	env $(LAYOUT_ENV) $(pme_top_ROUTE_ENV) CORNER=$* VIEW_STAGE=$(TOP_FINAL_STAGE) SPEF_FILE=$(TOP_SPEF) \
	  $(PNR) $(PNR_ARGS) flow/views.tcl \
	  > $(TOP_VIEW_DIR)/views_$*.log 2>&1 || { tail -20 $(TOP_VIEW_DIR)/views_$*.log; exit 1; }
$(TOP_VIEW_DIR)/pme_top.lef: $(TOP_VIEW_DIR)/pme_top_SS.lib

# GDS: the kit's cell layouts, and the partition's own at the top. The SRAMs ship a LEF
# only, so they stand as black boxes of their pins.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# At the top the partition's SRAMs carry the partition's name as a prefix
GDS_ALLOW_EMPTY := (pme_pod_)?fakeram.*

# GDS rule: level, extra LEFs, partition GDS files, stage. The stage's DEF and the GDS
# streamed from it go to final/, which sign-off reads.
define gds_rule
$(LAYOUT_DIR)/$(1)/final/$(1).gds: $(LAYOUT_DIR)/$(1)/$(4).odb flow/gds_merge.py $(3)
	@mkdir -p $(LAYOUT_DIR)/$(1)/final
	cp $(LAYOUT_DIR)/$(1)/$(4).def $(LAYOUT_DIR)/$(1)/final/$(1).def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd design=$(1) -rd def_file=$(LAYOUT_DIR)/$(1)/final/$(1).def \
	  -rd lef_files_arg="$(KIT_LEFS) $(2)" -rd gds_files_arg="$(KIT_GDS)" -rd block_gds="$(3)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd out_file=$$@ > $(LAYOUT_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1)/gds.log; exit 1; }
endef
$(eval $(call gds_rule,pme_pod,,,12_route))
$(eval $(call gds_rule,pme_top,$(abspath $(POD_VIEW_DIR)/pme_pod.lef),$(POD_DIR)/final/pme_pod.gds,$(TOP_FINAL_STAGE)))

pod-route: $(POD_DIR)/12_route.odb
pod-views: $(POD_VIEWS)
top-views: $(TOP_VIEWS)
pod-gds: $(POD_DIR)/final/pme_pod.gds
top-route: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb
top-gds: $(TOP_DIR)/final/pme_top.gds
top-eco: $(TOP_DIR)/13_eco.odb
route: pod-route pod-views top-route
gds: pod-gds top-gds

# Parasitics of each level's final layout, for the hand-off and the level's own views. The
# kit has one set of extraction rules, so one SPEF serves every corner (see
# flow/parasitics.tcl).
define spef_rule
$(LAYOUT_DIR)/$(1)/views/$(1)_all_corners.spef: $(LAYOUT_DIR)/$(1)/final/$(1).gds flow/parasitics.tcl tech/wire_rc.tcl $(2)
	@mkdir -p $(LAYOUT_DIR)/$(1)/views
	env TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) WIRE_RC_FILE=tech/wire_rc.tcl DESIGN=$(1) \
	  LEVEL_DIR=$(LAYOUT_DIR)/$(1) BLOCK_LEFS="$(2)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/parasitics.tcl \
	  > $(LAYOUT_DIR)/$(1)/views/parasitics.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1)/views/parasitics.log; exit 1; }
endef
$(eval $(call spef_rule,pme_pod,))
$(eval $(call spef_rule,pme_top,$(POD_VIEW_DIR)/pme_pod.lef))

pod-spef: $(POD_SPEF)
top-spef: $(TOP_SPEF)

# Stand-alone SDC of each level and mode for the hand-off, written from the committed SDC
# as sign-off evaluates it on the final layout and its extraction: level, mode, final
# stage, partition LEFs, partition views
HANDOFF_MODES := func shift
POD_SHIFT_SDC ?= constraints/pme_pod_shift.sdc
TOP_SHIFT_SDC ?= constraints/pme_top_shift.sdc
pme_pod_func_SDC = $(POD_SDC)
pme_pod_shift_SDC = $(POD_SHIFT_SDC)
pme_top_func_SDC = $(TOP_SDC)
pme_top_shift_SDC = $(TOP_SHIFT_SDC)
define handoff_sdc_rule
$(LAYOUT_DIR)/$(1)/views/$(1)_$(2).sdc: $(LAYOUT_DIR)/$(1)/final/$(1).gds $(LAYOUT_DIR)/$(1)/views/$(1)_all_corners.spef \
  $($(1)_$(2)_SDC) flow/handoff_sdc.tcl $(if $(5),$(POD_VIEWS))
	env TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) LEVEL_DIR=$(LAYOUT_DIR)/$(1) STAGE=$(3) \
	  MODE=$(2) SDC_FILE=$($(1)_$(2)_SDC) SPEF_FILE=$(LAYOUT_DIR)/$(1)/views/$(1)_all_corners.spef \
	  BLOCK_LEFS="$(4)" BLOCK_VIEWS="$(5)" OUT_FILE=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/handoff_sdc.tcl \
	  > $(LAYOUT_DIR)/$(1)/views/handoff_sdc_$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1)/views/handoff_sdc_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,pme_pod,$(mode),12_route,,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,pme_top,$(mode),$(TOP_FINAL_STAGE),$(POD_VIEW_DIR)/pme_pod.lef,$(POD_VIEW_DIR)/pme_pod)))
HANDOFF_SDC := $(foreach level,pme_pod pme_top,$(foreach mode,$(HANDOFF_MODES),$(LAYOUT_DIR)/$(level)/views/$(level)_$(mode).sdc))

.PHONY: pod-spef top-spef handoff-sdc handoff-views
handoff-sdc: $(HANDOFF_SDC)
handoff-views: pod-views top-views pod-spef top-spef handoff-sdc
