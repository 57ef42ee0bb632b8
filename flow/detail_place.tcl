# Repair and detailed placement

source $::env(FLOW_DIR)/common.tcl
open_stage 8_scan_stitch
set_clock_gate_latency

# scan_en reaches every scan flop. Repair passes over a net held by case analysis, so
# the case is lifted while the fanout bound gives scan_en its buffer tree.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# Every input that switches drives one buffer, so its load on the chip does not depend on
# the logic behind the pin; every output is driven by a buffer, which sign-off asks for
# (apb_pready was driven by the reset gating's AND gate)
buffer_ports -inputs
foreach port [all_outputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
  set bterm [[block] findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set name [string map {[ _ ] _} [get_full_name $port]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name ${name}_port -net_name ${name}_port_net
  puts "output [get_full_name $port] was driven by [get_name $cell]: buffer added"
}
repair_design -slew_margin 10
read_sdc $::env(SDC_FILE)
apply_block_budgets
repair_timing -setup -skip_pin_swap -setup_margin [setup_margin placement]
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
