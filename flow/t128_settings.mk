# Layout settings of the 128-counter derivative (release 1.4), shared by its build, checks
# and hand-off: the release 1.2 levels' stages in build/t128, with the derivative's
# netlists, its partition's constraints, both levels' outlines, and the partition's output
# budgets for the top's layout stages
T128_PATH := build/t128
T128_LAYOUT_SETTINGS := LAYOUT_DIR=$(T128_PATH) \
  POD_NETLIST=$(T128_PATH)/pme_pod/synth/1_synth.v TOP_NETLIST=$(T128_PATH)/pme_top/synth/1_synth.v \
  POD_SDC=constraints/pme_pod_t128_func.sdc TOP_SDC=constraints/pme_top_func.sdc \
  POD_LEVEL_SETTINGS=flow/pme_pod_t128_settings.tcl TOP_LEVEL_SETTINGS=flow/pme_top_t128_settings.tcl \
  TOP_BLOCK_BUDGETS=$(T128_PATH)/pme_pod/views/pme_pod_budgets.txt
