# Electrical repair of the routed layout: slew at SS, buffered output ports, clock slew
# at TT. Only the new and resized cells move; their nets are routed again.

source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_routing_stage 12_route 1

# Parasitics from the routed layout's own extraction
foreach corner {SS TT FF} {
  read_spef -corner $corner $level_dir/12_route.spef
}

set data_buffer BUFx4_ASAP7_75t_R
set clock_slew_limit [expr {[route_setting clock_slew_limit] * (1.0 - [route_setting eco_slew_margin] / 100.0)}]
set changed {}

# Slew at one pin and corner, the worse of rise and fall
proc corner_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 2 $pin}
  set worst 0
  foreach {- late} [regexp -all -inline {[v^] [0-9.]+:([0-9.]+)} $text] {
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

proc driver_pin {net} {
  return [get_pins -of_objects $net -filter "direction == output"]
}

proc driver_location {pin} {
  set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Next stronger buffer of the same threshold voltage, by drive in the name
proc stronger_buffer {master} {
  if {![regexp {^BUFx([0-9]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $master -> drive flavor]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells */BUFx*_$flavor] {
    set name [get_name $cell]
    if {[regexp {^BUFx([0-9]+)[a-z]*_} $name -> other] && $other > $drive && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# A driver at the largest size gets a twin beside it on the same input, which takes the
# loads on the far side of their median in the longer direction of their spread; both
# halves then keep the same input wire, and so the same latency
proc split_clock_driver {inst} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set twin [odb::dbInst_create [block] [$inst getMaster] ${name}_twin]
  set net [odb::dbNet_create [block] [[$output getNet] getName]_twin]
  $net setSigType CLOCK
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  set box [$inst getBBox]
  $twin setLocation [$box xMax] [$box yMin]
  $twin setOrient [$inst getOrient]
  $twin setPlacementStatus PLACED
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$output getMTerm] getName]] connect $net
  return [$twin getName]
}

remove_fillers
global_route -start_incremental

# Data slew at SS: a buffer beside the driver takes over the long wire. The limits are
# held short of the library's by the ECO's slew margin.
set data_slew_limit [expr {[route_setting data_slew_limit] * (1.0 - [route_setting eco_slew_margin] / 100.0)}]
set_max_transition $data_slew_limit [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -scene SS}
puts $text
set slow_nets {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {[lsearch -exact $slow_nets [get_full_name $net]] < 0} {
      lappend slow_nets [get_full_name $net]
    }
  }
}
foreach name $slow_nets {
  set net [get_nets $name]
  set location [driver_location [driver_pin $net]]
  set buffer [insert_buffer -buffer_cell $data_buffer -net $net -location $location \
    -buffer_name eco_slew -net_name eco_slew_net]
  puts "eco: slew at SS on $name over $data_slew_limit ps in the report above, buffer [get_full_name $buffer] at $location"
  lappend changed [get_full_name $buffer]
}

# Input ports whose net reaches logic other than a buffer get a buffer beside the port.
# Timing repair after placement can take a port's buffer out again, as it did on presetn.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set logic {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
    if {![get_property $cell is_buffer]} { lappend logic [get_full_name $load] }
  }
  if {![llength $logic]} continue
  set bterm [[block] findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  set buffer [insert_buffer -buffer_cell $data_buffer -net $net -location $location -buffer_name eco_port -net_name eco_port_net]
  puts "eco: port [get_full_name $port] reaches [join $logic { }] with no buffer, buffer [get_full_name $buffer]"
  lappend changed [get_full_name $buffer]
}

# Output ports driven by logic other than a buffer or inverter get a buffer beside the port
foreach port [all_outputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set driver [driver_pin $net]
  if {$driver eq ""} continue
  set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
  set bterm [[block] findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  set buffer [insert_buffer -buffer_cell $data_buffer -net $net -location $location -buffer_name eco_port -net_name eco_port_net]
  puts "eco: port [get_full_name $port] driven by [get_name $cell], not a buffer, buffer [get_full_name $buffer]"
  lappend changed [get_full_name $buffer]
}

# Clock slew at TT: the drivers of register clock pins over the limit less the margin are
# upsized, or split when at the largest size
check_clock_trees $clock_slew_limit
set clock_drivers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  if {[corner_slew $pin TT] <= $clock_slew_limit} continue
  set driver [get_full_name [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]]
  dict incr clock_drivers $driver
}
dict for {name sinks} $clock_drivers {
  set inst [[block] findInst $name]
  set master [[$inst getMaster] getName]
  set stronger [stronger_buffer $master]
  if {$stronger ne ""} {
    replace_cell [get_cells $name] $stronger
    puts "eco: clock driver $name from $master to $stronger, $sinks sinks over $clock_slew_limit ps at TT (check_clock_trees below lists them)"
    lappend changed $name
  } else {
    set twin [split_clock_driver $inst]
    puts "eco: clock driver $name ($master), $sinks sinks over $clock_slew_limit ps at TT, shares its loads with $twin"
    lappend changed $name $twin
  }
}

if {$changed eq {}} {
  puts "eco: nothing to change"
}

# Legalisation moves only the new and resized cells
set held {}
foreach name $changed {
  [[block] findInst $name] setPlacementStatus PLACED
}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $changed [$inst getName]] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $pme_fill_cells
global_connect
check_placement -verbose

# Every net of a changed cell is routed again
set touched {}
foreach name $changed {
  foreach iterm [[[block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $touched [$net getName]] < 0} {
      lappend touched [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: [llength $changed] cells changed, [llength $touched] nets routed again: $touched"
global_route -end_incremental
detailed_route -output_drc $level_dir/13_eco.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit [route_setting route_time_limit] -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $level_dir/13_eco.antenna.rpt]
set opens [check_wiring]
if {![design_is_routed]} {
  puts "eco: some nets are not routed"
}

save_stage 13_eco
write_verilog -remove_cells $pme_fill_cells $level_dir/13_eco.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/13_eco.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $level_dir/13_eco.spef
}
report_check_types -max_slew -max_capacitance -violators -scene SS
report_clock_arrivals $level_dir/13_eco.clock.tsv
check_clock_trees $clock_slew_limit
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_stage eco [list violations $violations antenna $antennas wiring_faults $opens]
write_endpoint_slacks $level_dir/13_eco.slack.tsv
