# Clock tree and timing repair on propagated clocks

source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/route_settings.tcl
open_routing_stage 9_detail_place 0

estimate_parasitics -placement
report_stage placed
write_endpoint_slacks $level_dir/10_cts.placed.slack.tsv

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before
# the registers around them. Their clock pins are taken off the clock net here and joined
# to a leaf of the register tree once it stands.
proc sram_clock_iterms {} {
  set found {}
  foreach inst [macros fakeram*] {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    foreach port [get_lib_pins -of_objects [lindex $cell 0]] {
      if {[get_property $port is_register_clock] || [get_property $port is_clock]} {
        lappend found [$inst findITerm [get_name $port]]
      }
    }
  }
  return $found
}

set sram_clocks {}
foreach iterm [sram_clock_iterms] {
  set net [$iterm getNet]
  lappend sram_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# Tree
clock_tree_synthesis -buf_list $pme_clock_buffers \
  -max_skew [route_setting cts_max_skew] \
  -max_sink_slew [route_setting cts_max_sink_slew] \
  -sink_clustering_size [route_setting cts_cluster_size] \
  -sink_clustering_max_diameter [route_setting cts_cluster_diameter]
report_cts -out_file $level_dir/10_cts.tree.txt

# Clock pins that the tree left on a clock port's own net get a buffer of their own, so
# that the port drives only the tree (pclk's two reset synchroniser flops beside its pin)
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set direct {}
    foreach load [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        lappend direct $load
      }
    }
    if {[llength $direct] == 0} continue
    set name [get_name $clock]_port_loads
    set bterm [[block] findBTerm [get_full_name $source]]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell [lindex $pme_clock_buffers 0] -load_pins $direct \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name $name -net_name $name
    puts "clock [get_name $clock]: [llength $direct] clock pins on the port's net moved behind $name"
  }
}
route_clock_trunks

# Leaves of the tree that reach registers without passing a clock gate, with the
# clock's own polarity, each with the net that drives its buffer
proc library_cell {master} {
  return [lindex [get_lib_cells -quiet */$master] 0]
}

proc is_buffer_or_inverter {master} {
  set cell [library_cell $master]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc is_inverter {master} {
  set cell [library_cell $master]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}

proc ungated_leaves {root_net} {
  set leaves {}
  set queue [list [list $root_net 0 $root_net]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted parent
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer_or_inverter $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [is_inverter $master]}] $net]
          }
        }
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers && !$inverted} {
      lappend leaves [list $net $parent]
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# Each SRAM gets a clock buffer of its own beside its clock pin, driven by the net that
# drives the nearest register leaf, so that it is clocked with the registers around it
# (one buffer level down from that net, as the leaves are).
set sram_buffer [lindex $pme_clock_buffers 1]
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf [ungated_leaves [[block] findNet $root_name]] {
    lassign $leaf net parent
    lassign [driver_location $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for [$sram getName]"
  }
  $iterm connect $best
  set sram_box [$sram getBBox]
  set side [expr {$x - [$sram_box xMin] < [$sram_box xMax] - $x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$sram_box xMin] : [$sram_box xMax]}]
  set buffer_x [expr {[microns $edge] + $side * 4.0}]
  set name [string map {. _ \\ "" [ _ ] _} [$sram getName]]
  insert_buffer -buffer_cell $sram_buffer \
    -load_pins [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"] \
    -location [list $buffer_x [microns $y]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "SRAM clock: %s behind %s from %s, %.1f um away" \
    [$sram getName] $sram_buffer [$best getName] [microns $best_distance]]
}

# Constraints again, now that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_block_budgets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree
report_clock_arrivals $level_dir/10_cts.tree.clock.tsv

# Setup, then hold with the delay cells of the hold-buffer list
set_opt_config -area_per_period [route_setting area_per_period]
repair_timing -setup -skip_pin_swap -setup_margin [setup_margin clock_tree]
repair_hold [route_setting hold_margin]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set faults [check_clock_trees [route_setting clock_slew_limit]]
report_clock_arrivals $level_dir/10_cts.clock.tsv
report_clock_latency
report_clock_skew
foreach entry $sram_clocks {
  set pin "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"
  puts [format "SRAM clock arrival at SS: %s %s ps" $pin [late_arrival $pin SS]]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_stage cts [list clock_tree_faults $faults]
write_endpoint_slacks $level_dir/10_cts.slack.tsv
report_utilization
save_stage 10_cts
