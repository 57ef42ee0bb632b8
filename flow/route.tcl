# Detailed route, fill and the routed layout's timing

source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_routing_stage 11_global_route 1

# Detailed routing starts only where every endpoint meets its class's global-route setup
# margin, so that it meets sign-off, and hold at FF is met
if {![grt::have_routes]} {
  error "11_global_route holds no global routes"
}
estimate_parasitics -global_routing
set worst [class_setup_slacks]
set short {}
foreach {kind margin} [list data [data_margin global_route] clock_gate [clock_gate_margin global_route]] {
  set slack [dict get $worst $kind]
  if {$slack ne "" && $slack < $margin} {
    lappend short [format "%s %.1f ps (margin %s ps)" $kind $slack $margin]
  }
}
if {[llength $short] || [worst_slack -min -corner FF] < 0} {
  error [format "global-route timing not near closure: setup of %s, hold at FF %.1f ps" \
    [join $short ", "] [worst_slack -min -corner FF]]
}

# Fill goes in ahead of the route, so that the router sees every cell it wires beside;
# decap cells added after routing can break spacing to the wires.
filler_placement $pme_fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $level_dir/12_route.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit [route_setting route_time_limit] -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $level_dir/12_route.antenna.rpt]
set opens [check_wiring]
if {![design_is_routed]} {
  puts "route: some nets are not routed"
}

# The database and DEF are written before extraction, which drops the router's patches
save_stage 12_route
write_verilog -remove_cells $pme_fill_cells $level_dir/12_route.v

# Timing on extracted wires, one file read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/12_route.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $level_dir/12_route.spef
}
report_clock_arrivals $level_dir/12_route.clock.tsv
check_clock_trees [route_setting clock_slew_limit]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_stage route [list violations $violations antenna $antennas wiring_faults $opens]
write_endpoint_slacks $level_dir/12_route.slack.tsv
