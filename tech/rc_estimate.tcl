# Global-route parasitics of one level, with the wire RC table and with unit probes

source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_routing_stage $::env(RC_STAGE) 1
source $::env(WIRE_RC_FILE)
set out_dir $::env(RC_OUT)
file mkdir $out_dir

# One file for each corner comes out; the wire RC is the same in all, so SS is kept
proc estimate {mode name} {
  global out_dir
  estimate_parasitics $mode -spef_file $out_dir/$name.spef
  foreach corner {TT FF} {
    file delete $out_dir/${name}_$corner.spef
  }
  file rename -force $out_dir/${name}_SS.spef $out_dir/$name.spef
}

# Estimate with the table under test, as the global-route stage has it; the table is kept
# beside it, so that a check can tell which table the estimate is of
file copy -force $::env(WIRE_RC_FILE) $out_dir/wire_rc.tcl
estimate -global_routing estimate
write_endpoint_slacks $out_dir/estimate.slack.tsv

# Unit probes. The estimate is linear in each layer's resistance and capacitance, so with
# 1 kohm/um and 1 fF/um on one layer and nothing elsewhere, a net's total capacitance in
# fF is its estimated length on that layer in um. A last probe with only the vias gives
# each net's via resistance at the table's values.
proc set_probe_rc {probe_layer via_scale} {
  global pme_layer_rc pme_via_rc
  foreach {layer resistance capacitance} $pme_layer_rc {
    set value [expr {$layer eq $probe_layer ? 1.0 : 0.0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach {via resistance} $pme_via_rc {
    set_layer_rc -via $via -resistance [expr {$resistance * $via_scale}]
  }
}

foreach {layer resistance capacitance} $pme_layer_rc {
  set_probe_rc $layer 0.0
  estimate -global_routing probe_$layer
}
set_probe_rc "" 1.0
estimate -global_routing probe_vias

# Steiner lengths of the placement estimate, for the wire RC of unknown layer
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
set_wire_rc -clock -resistance 1.0 -capacitance 1.0
estimate -placement probe_placement

# Clock nets, so that fits of signal and clock wires can be kept apart
set out [open $out_dir/clock_nets.txt w]
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $out [$net getName]
  }
}
close $out
puts "estimates written to $out_dir"
