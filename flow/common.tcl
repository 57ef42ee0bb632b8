# Shared set-up of every layout stage

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/plan_settings.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)_settings.tcl
set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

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

# Opens the database of the previous stage, with timing set up
proc open_stage {previous} {
  global level_dir platform_dir pme_dont_use
  read_libraries
  read_db $level_dir/$previous.odb
  read_sdc $::env(SDC_FILE)
  source $::env(WIRE_RC_FILE)
  set_layer_rc_upper
  set_dont_use $pme_dont_use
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
