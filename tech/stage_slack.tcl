# Endpoint setup slacks of a saved stage under the wire RC table, timed as the stage times them

if {$::env(RC_STAGE_KIND) eq "placement"} {
  source $::env(FLOW_DIR)/common.tcl
  open_stage $::env(RC_STAGE)
  set_clock_gate_latency
  estimate_parasitics -placement
} else {
  source $::env(FLOW_DIR)/route_common.tcl
  source $::env(FLOW_DIR)/route_settings.tcl
  open_routing_stage $::env(RC_STAGE) 1
  estimate_parasitics [expr {$::env(RC_STAGE_KIND) eq "clock_tree" ? "-placement" : "-global_routing"}]
}
write_endpoint_slacks $::env(RC_SLACK_FILE)
