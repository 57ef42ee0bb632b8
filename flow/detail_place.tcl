# Repair and detailed placement

source $::env(FLOW_DIR)/common.tcl
open_stage 8_scan_stitch

# scan_en reaches every scan flop. Repair passes over a net held by case analysis, so
# the case is lifted while the fanout bound gives scan_en its buffer tree.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# Every input port that switches drives one buffer, so the edge seen outside does not
# depend on the logic behind the pin
buffer_ports -inputs
repair_design
read_sdc $::env(SDC_FILE)
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
write_endpoint_slacks $level_dir/9_detail_place.slack.tsv
report_utilization
save_stage 9_detail_place
