# Shared set-up of every layout stage

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/plan_settings.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)_settings.tcl
# A level built again under the same module with settings of its own (the 128-counter
# derivative's outline) names them in LEVEL_SETTINGS, read after the module's settings
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

# A level's own extra steps: procs named step_HOOK in the file that LEVEL_STEPS names,
# which the stage scripts run at their hooks. Release 1.2's levels have none.
if {[info exists ::env(LEVEL_STEPS)] && $::env(LEVEL_STEPS) ne ""} {
  source $::env(LEVEL_STEPS)
}

proc level_step {hook} {
  if {[llength [info procs step_$hook]]} {
    puts "level step: $hook"
    step_$hook
  }
}

proc read_libraries {} {
  global platform_dir pme_lib_files pme_sram_lefs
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
  foreach lib $pme_lib_files(slow) {
    read_liberty $lib
  }
  foreach lib [split $::env(BLOCK_LIBS)] {
    if {$lib ne ""} { read_liberty $lib }
  }
}

# A top laid out against its partition's output budgets (the 128-counter derivative's) names
# the partition's budget file in BLOCK_BUDGETS: for each output, the latest arrival at its
# pin from the partition's clk pin that the output's budget allows (flow/views.tcl). It is
# assigned to every partition instance as the maximum clock-to-output at the slow corner,
# so that the top's repair holds its own share of each crossing to the budget; the
# constraints' late derate applies to it too. Only the layout stages see it: sign-off and
# the project's checks time the partition's own views. Other levels leave BLOCK_BUDGETS empty.
proc apply_block_budgets {} {
  if {![info exists ::env(BLOCK_BUDGETS)] || $::env(BLOCK_BUDGETS) eq ""} {
    return
  }
  set source [open $::env(BLOCK_BUDGETS)]
  set lines [split [read $source] "\n"]
  close $source
  set instances [get_cells -filter "ref_name == pme_pod" *]
  if {[llength $instances] == 0} {
    error "BLOCK_BUDGETS is set, but the design has no pme_pod instance"
  }
  set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene SS] : {}}]
  set assigned 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line port latest
    foreach instance $instances {
      set name [get_full_name $instance]
      set_assigned_delay -cell -max {*}$scene -from [get_pins $name/clk] -to [get_pins $name/$port] $latest
      incr assigned
    }
  }
  if {$assigned == 0} {
    error "no budget in $::env(BLOCK_BUDGETS)"
  }
  puts "block budgets: $assigned clock-to-output arcs from $::env(BLOCK_BUDGETS)"
}

# Opens the database of the previous stage, with timing set up
proc open_stage {previous} {
  global level_dir platform_dir pme_dont_use pme_hold_buffers
  read_libraries
  read_db $level_dir/$previous.odb
  read_sdc $::env(SDC_FILE)
  apply_block_budgets
  source $::env(WIRE_RC_FILE)
  set_layer_rc_upper
  set_dont_use [concat $pme_dont_use $pme_hold_buffers]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The kit gives M8 and M9 no resistance, which stops drop analysis on the top grid
proc set_layer_rc_upper {} {
  if {[[ord::get_db_tech] findLayer M8] ne "NULL"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
  }
}

# Setup margins of a stage in ps, from the measured margin table: one for register data
# pins and one for clock gate enables. Repair aims at the larger.
source $::env(MARGIN_FILE)
proc data_margin {stage} {
  global pme_setup_margin
  return [dict get $pme_setup_margin $stage]
}

proc clock_gate_margin {stage} {
  global pme_clock_gate_margin
  return [dict get $pme_clock_gate_margin $stage]
}

proc setup_margin {stage} {
  return [expr {max([data_margin $stage], [clock_gate_margin $stage])}]
}

# Before the tree, clock gates get the clock arrival that the built tree gave them, ahead
# of the registers (tech/DESIGN_clock_gate_latency.tcl, measured on a routed build), so
# that their enables are timed as after the tree. An ideal clock's latency set on a pin
# carries on to everything behind it, so the gated outputs are set back to the
# registers' arrival of 0.
proc set_clock_gate_latency {} {
  set table $::env(FLOW_DIR)/../tech/$::env(DESIGN)_clock_gate_latency.tcl
  set pme_clock_gate_latency [dict create]
  source $table
  set listed 0
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  foreach gate $gates {
    set name [get_full_name $gate]
    if {[dict exists $pme_clock_gate_latency $name]} {
      set latency [dict get $pme_clock_gate_latency $name]
      incr listed
    } else {
      set latency [dict get $pme_clock_gate_latency default]
    }
    set_clock_latency $latency [get_pins $name/CLK]
    set_clock_latency 0 [get_pins $name/GCLK]
  }
  puts "clock gate latency: [llength $gates] gates, $listed from [file tail $table], the rest at the default"
}

proc save_stage {name} {
  global level_dir
  write_db $level_dir/$name.odb
  write_def $level_dir/$name.def
  puts "stage $name saved"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc macros {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]] \
          && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Standard-cell and macro area in um2
proc cell_area {} {
  set standard 0.0
  set macro 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {[$master isCore]} {
      set standard [expr {$standard + $area}]
    }
  }
  return [list $standard $macro]
}

proc core_box {} {
  set core [[block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc report_utilization {} {
  lassign [cell_area] standard macro
  lassign [core_box] x0 y0 x1 y1
  set core [expr {($x1 - $x0) * ($y1 - $y0)}]
  set percent [expr {100.0 * ($standard + $macro) / $core}]
  puts [format "utilization %.2f %% (standard cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $percent $standard $macro $core]
  return $percent
}

# Every endpoint's setup slack in ps, worst first
proc write_endpoint_slacks {file} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set out [open $file w]
  puts $out "endpoint\tslack_ps"
  foreach path $paths {
    set pin [get_property $path endpoint]
    puts $out "[get_full_name $pin]\t[format %.1f [get_property $path slack]]"
  }
  close $out
  puts "endpoint slacks: [llength $paths] in $file"
}

# Moves a placed macro by less than one track pitch so that its signal pins, in the
# orientation it has, lie on the routing tracks of their layers. The router reaches a
# pin only from a track, and a macro's pin offsets need not match this die's grid.
proc align_pins_to_tracks {inst} {
  set shift [dict create x 0 y 0]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} continue
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set axis y
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [[[block] findTrackGrid $layer] getGridY]
    } else {
      set axis x
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [[[block] findTrackGrid $layer] getGridX]
    }
    lappend pins [list $axis $centre $tracks]
  }

  # Shift of each axis from its first pin: to the nearer of the tracks on either side
  # that keeps the macro in the core. Every pin is then checked against it.
  set box [$inst getBBox]
  set core [[block] getCoreArea]
  set room [dict create \
    x [list [expr {[$core xMin] - [$box xMin]}] [expr {[$core xMax] - [$box xMax]}]] \
    y [list [expr {[$core yMin] - [$box yMin]}] [expr {[$core yMax] - [$box yMax]}]]]
  foreach axis {x y} {
    foreach pin $pins {
      lassign $pin pin_axis centre tracks
      if {$pin_axis ne $axis} continue
      lassign [dict get $room $axis] least most
      set index [lsearch -integer -sorted -bisect $tracks $centre]
      set candidates {}
      foreach track [lrange $tracks [expr {max($index, 0)}] [expr {$index + 1}]] {
        set move [expr {$track - $centre}]
        if {$move >= min($least, 0) && $move <= max($most, 0)} {
          lappend candidates [list [expr {abs($move)}] $move]
        }
      }
      if {![llength $candidates]} {
        error "[$inst getName]: no track within reach of the core for its pins"
      }
      dict set shift $axis [lindex [lsort -integer -index 0 $candidates] 0 1]
      break
    }
  }
  set off 0
  foreach pin $pins {
    lassign $pin axis centre tracks
    set moved [expr {$centre + [dict get $shift $axis]}]
    if {[nearest_track $tracks $moved] != $moved} { incr off }
  }
  if {$off} {
    error "[$inst getName]: $off pins stay off their tracks after any one shift"
  }

  lassign [$inst getLocation] x y
  set x [expr {$x + [dict get $shift x]}]
  set y [expr {$y + [dict get $shift y]}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation [$inst getOrient] -exact
  $inst setPlacementStatus $status
  puts [format "%s: %d pins on tracks after a shift of %d, %d nm" [$inst getName] [llength $pins] \
    [expr {round(1000 * [microns [dict get $shift x]])}] [expr {round(1000 * [microns [dict get $shift y]])}]]
}

proc nearest_track {tracks coordinate} {
  set index [lsearch -integer -sorted -bisect $tracks $coordinate]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $coordinate) < abs($best - $coordinate)} {
    set best $next
  }
  return $best
}
