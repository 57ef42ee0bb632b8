# Layout settings of the 1.0 GHz speed grade, shared by its build, checks and hand-off: the
# release 1.2 levels' stages in build/1ghz, with the speed grade's netlists, constraints and
# the top's own steps
GRADE_PATH := build/1ghz
GRADE_LAYOUT_SETTINGS := LAYOUT_DIR=$(GRADE_PATH) \
  POD_NETLIST=$(GRADE_PATH)/pme_pod/synth/1_synth.v TOP_NETLIST=$(GRADE_PATH)/pme_top/synth/1_synth.v \
  POD_SDC=constraints/pme_pod_1ghz_func.sdc TOP_SDC=constraints/pme_top_1ghz_func.sdc \
  TOP_LEVEL_STEPS=flow/speed_grade_steps.tcl POD_PIN_PLACEMENT=flow/pme_pod_1ghz_pins.tcl
