# Global route, and timing repair on its wires

source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_routing_stage 10_cts 1

# Capacity held back per layer. M2 and M3 carry most of the pin access under the
# standard-cell rows, so the detailed router gets more room there than higher up.
foreach {layer share} [route_setting layer_adjustments] {
  set_global_routing_layer_adjustment $layer $share
}

route_clock_trunks
set overflow [run_global_route $level_dir/11_global_route.first.congestion.txt -verbose]
estimate_parasitics -global_routing
report_stage routed_globally [list overflow $overflow]
write_endpoint_slacks $level_dir/11_global_route.before_repair.slack.tsv

# Repair on global-route wires, then legalize and route again the nets that changed; the
# others keep the routes found above. A full new route of the top gave back overflow that
# the first route had cleared.
global_route -start_incremental
set_opt_config -area_per_period [route_setting area_per_period]
if {[route_setting repair_design_on_routes]} {
  repair_design
}
# The repair aims a little past the margin that the routing stage's gate judges at: the
# gate's own session read the top's worst endpoint 2.9 ps below this stage's report
set route_setup_target [expr {[setup_margin global_route] + 5}]
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_target
level_step after_route_repair
# Endpoints left under the target get a second repair that changes a few cells at a time
# on their paths alone. The whole-design repair weighs area against slack over all paths,
# and left the top's two clock gate enables from the hbm_swr_ready port 2 ps short.
estimate_parasitics -global_routing
if {[worst_slack -max -corner SS] < $route_setup_target} {
  repair_timing -setup -skip_pin_swap -few_cells -setup_margin $route_setup_target
}
repair_hold [route_setting hold_margin]
detailed_placement
check_placement -verbose
set overflow [run_global_route $level_dir/11_global_route.congestion.txt \
  -end_incremental -congestion_report_file $level_dir/11_global_route.congestion.rpt -verbose -allow_congestion]

# ASAP7 states no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $level_dir/11_global_route.antenna.rpt]

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $level_dir/11_global_route.clock.tsv
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_stage global_route [list overflow $overflow antenna $antennas]
write_endpoint_slacks $level_dir/11_global_route.slack.tsv
report_utilization

# Detailed routing starts only from a global route without overflow; a route with
# overflow is kept under another name for its congestion map
if {$overflow > 0} {
  save_stage 11_global_route_overflow
  error "global route overflows by $overflow tracks"
}
save_stage 11_global_route
