# Timing-driven global placement

source $::env(FLOW_DIR)/common.tcl
open_stage 6_scan_swap
set_clock_gate_latency
level_step before_global_place

global_placement -timing_driven -density $::env(PLACE_DENSITY)
level_step after_global_place

estimate_parasitics -placement
report_worst_slack -max -digits 1
write_endpoint_slacks $level_dir/7_global_place.slack.tsv
save_stage 7_global_place
