# Shared set-up of the stages from clock tree to routed layout

source $::env(FLOW_DIR)/common.tcl

# Setup is judged at SS, hold at FF, clock slew at TT
set pme_corner_sets {SS slow TT typ FF fast}

# Libraries of all three corners, and the partition's views at the top
proc read_corner_libraries {} {
  global platform_dir pme_lib_files pme_sram_lefs pme_corner_sets
  define_corners {*}[dict keys $pme_corner_sets]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $pme_sram_lefs {
    read_lef $lef
  }
  foreach lef [split $::env(BLOCK_LEFS)] {
    if {$lef ne ""} { read_lef $lef }
  }
  dict for {corner set} $pme_corner_sets {
    foreach lib $pme_lib_files($set) {
      read_liberty -corner $corner $lib
    }
    foreach view [split $::env(BLOCK_VIEWS)] {
      if {$view ne ""} { read_liberty -corner $corner ${view}_$corner.lib }
    }
  }
}

# Opens an earlier stage's database with all corners; behind the tree the constraints
# count port budgets from the registers' mean clock arrival
proc open_routing_stage {previous tree_built} {
  global level_dir pme_dont_use pme_hold_buffers
  read_corner_libraries
  read_db $level_dir/$previous.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  apply_block_budgets
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(WIRE_RC_FILE)
  set_layer_rc_upper
  set_clock_wire_rc
  set_dont_use [concat $pme_dont_use $pme_hold_buffers]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The platform prices clock wires at 51 ohm/um; the trunks are routed on M5 (19 ohm/um)
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Hold repair with the delay cells of the hold-buffer list alone
proc repair_hold {margin} {
  global pme_dont_use pme_hold_buffers
  set others {}
  foreach cell [get_lib_cells */BUF*] {
    lappend others [get_name $cell]
  }
  set_dont_use [lsort -unique $others]
  unset_dont_use $pme_hold_buffers
  repair_timing -hold -hold_margin $margin
  unset_dont_use [lsort -unique $others]
  set_dont_use [concat $pme_dont_use $pme_hold_buffers]
}

# Clock arrival of each rising-edge register clock pin at one corner, in ps, midway
# between early and late; clock gates, SRAMs and partitions are left out
proc register_clock_arrivals {clock corner} {
  set found {}
  set head "([get_name [get_clocks $clock]] ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[block] findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Latest late arrival at one pin and corner, in ps
proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 [get_pins $pin]}
  if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

proc summary {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean $count]
}

# Worst setup slack at SS of paths that do not start at scan_en. The flow's constraints
# leave scan_en free so that shift paths get hold repair, which also times scan_en at the
# functional period; sign-off holds it at 0 in the functional mode.
# Worst functional setup slack at SS of register data pins and of clock gate enables
proc class_setup_slacks {} {
  set worst [dict create data "" clock_gate ""]
  set paths [find_timing_paths -path_delay max -corner SS -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    if {[get_full_name [get_property $path startpoint]] eq "scan_en"} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    set kind [expr {[string match */ENA $endpoint] ? "clock_gate" : "data"}]
    if {[dict get $worst $kind] eq ""} {
      dict set worst $kind [get_property $path slack]
      puts [format "worst %s endpoint: %s %.1f ps" $kind $endpoint [get_property $path slack]]
    }
    if {[dict get $worst data] ne "" && [dict get $worst clock_gate] ne ""} break
  }
  return $worst
}

proc functional_setup_slack {} {
  set paths [find_timing_paths -path_delay max -corner SS -sort_by_slack \
    -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    if {[get_full_name [get_property $path startpoint]] ne "scan_en"} {
      return [get_property $path slack]
    }
  }
  return [worst_slack -max -corner SS]
}

# Slack figures of a stage, appended to the level's stage report
proc report_stage {stage {extra {}}} {
  global level_dir
  set setup [worst_slack -max -corner SS]
  set tns [total_negative_slack -max -corner SS]
  set hold_ss [worst_slack -min -corner SS]
  set hold_ff [worst_slack -min -corner FF]
  set line [format "%-16s setup_SS %7.1f ps  functional %7.1f ps  tns_SS %8.1f ps  hold_SS %6.1f ps  hold_FF %6.1f ps" \
    $stage $setup [functional_setup_slack] $tns $hold_ss $hold_ff]
  foreach {key value} $extra {
    append line "  $key $value"
  }
  puts $line
  set out [open $level_dir/stages.txt a]
  puts $out "$line  ([clock format [clock seconds] -format {%Y-%m-%d %H:%M}])"
  close $out
}

# Insertion and skew of each clock's registers at each corner
proc report_clock_arrivals {file} {
  set out [open $file w]
  puts $out "clock\tcorner\tregisters\tmin_ps\tmax_ps\tmean_ps\tskew_ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {SS TT FF} {
      set arrivals [register_clock_arrivals $name $corner]
      if {![dict size $arrivals]} continue
      lassign [summary [dict values $arrivals]] low high mean count
      set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $name $corner $count $low $high $mean [expr {$high - $low}]]
      puts $out $line
      puts "clock arrival: $line"
    }
  }
  close $out
  foreach corner {SS TT FF} {
    report_clock_latency -include_internal_latency -scenes $corner
  }
}

# A clock port that drives registers with nothing between has no tree. Every register
# clock pin, clock gates' and macros' included, must see a sharp edge at TT.
proc check_clock_trees {slew_limit} {
  set faults 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set direct 0
      foreach load [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { incr direct }
      }
      if {$direct > 1} {
        puts "clock tree: [get_name $clock] drives $direct clock pins from its port with no tree"
        incr faults
      }
    }
  }
  set worst 0
  set worst_pin ""
  set worst_typical 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    # The worst over the corners bounds TT's, which is looked up only where it might fail
    if {$slew > $slew_limit} {
      with_output_to_variable text {report_slews -scenes TT -digits 2 $pin}
      regexp {\^ [0-9.]+:([0-9.]+)} $text -> typical
      set worst_typical [expr {max($worst_typical, $typical)}]
      if {$typical > $slew_limit} {
        puts [format "clock tree: slew %.1f ps at TT at %s" $typical [get_full_name $pin]]
        incr faults
      }
    }
  }
  set gates 0
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
  }
  puts [format "clock tree: %d clock gates; worst register clock slew %.1f ps (any corner) at %s, %.1f ps at TT where over %.0f; %d faults" \
    $gates $worst $worst_pin $worst_typical $slew_limit $faults]
  return $faults
}

# Global route with its congestion table kept; returns the overflow in tracks
proc run_global_route {table_file args} {
  with_output_to_variable text {
    global_route {*}$args
  }
  puts $text
  set overflow ""
  set table {}
  set keep 0
  foreach line [split $text "\n"] {
    if {[string match "*Final congestion report*" $line]} { set keep 1 }
    if {$keep} { lappend table $line }
    if {$keep && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v total]} {
      set overflow $total
      set keep 0
    }
    if {[regexp {GRT-9011\]} $line]} { lappend table $line }
  }
  if {$overflow eq ""} {
    error "no congestion report in the output of global_route"
  }
  set out [open $table_file w]
  puts $out [join $table "\n"]
  close $out
  return $overflow
}

# Nets of the clock trees that drive further clock buffers: all but the leaves
proc clock_trunk_nets {} {
  set trunks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set queue [list [[block] findNet [get_full_name $source]]]
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set next {}
        set sinks 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
          if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          } else {
            incr sinks
          }
        }
        if {[llength $next]} {
          lappend trunks $net
        }
        set queue [concat $queue $next]
      }
    }
  }
  return $trunks
}

# The trunks keep to the upper, low-resistance layers that their estimates assume
proc route_clock_trunks {} {
  set names [lmap net [clock_trunk_nets] { $net getName }]
  if {[llength $names]} {
    set_net_routing -layers [route_setting clock_trunk_layers] [get_nets $names]
  }
  puts "clock trunks on [route_setting clock_trunk_layers]: [llength $names] nets"
}
