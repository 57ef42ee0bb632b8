# Floorplan figures on a final layout: utilization of the partition, or channel widths
# between the partitions and the outline's aspect ratio at the top

source [file join [file dirname [info script]] views.tcl]

# Limits of the specification. "Utilization 53%" and "about 3:2" are read as 53 +/- 3 points
# and 1.5 +/- 5%, the tolerances that the flow's settings also use.
set utilization_band {50.0 56.0}
set limit_channel 12.0
set aspect_band {1.425 1.575}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard cells and macros over the core; fill and decap are left out, taps count
proc measure_partition {} {
  global utilization_band
  read_kit_lefs {}
  read_def [readable [setting POD_DEF build/pme_pod/12_route.def]]
  set standard 0.0
  set macro 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {[$master isCore] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set standard [expr {$standard + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  puts [format "partition: standard cells %.1f um2, macros %.1f um2, core %.1f um2" $standard $macro $core_area]
  figure pod_utilization_pct [expr {100.0 * ($standard + $macro) / $core_area}] $utilization_band
}

# The partitions are read as their abstract
proc measure_top {} {
  global limit_channel aspect_band
  read_kit_lefs [list [readable [setting POD_LEF build/pme_pod/pme_pod.lef]]]
  read_def [readable [setting TOP_DEF build/pme_top/12_route.def]]
  set pods {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pme_pod"} {
      set box [$inst getBBox]
      lappend pods [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[llength $pods] != 4} {
    error "expected four pme_pod instances at the top, found [llength $pods]"
  }

  # A channel is the gap between two partitions side by side in one row; the band
  # between the rows is top logic, not a channel
  set channels 0
  foreach first $pods {
    foreach second $pods {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      set overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$bx0 >= $ax1 && $overlap > 0.5 * ($ay1 - $ay0)} {
        incr channels
        figure channel_${name_a}_${name_b}_um [expr {$bx0 - $ax1}] $limit_channel
      }
    }
  }
  if {$channels != 2} {
    error "expected two channels between the partition columns, found $channels"
  }

  set die [[ord::get_db_block] getDieArea]
  puts [format "top outline: %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
  figure outline_aspect [expr {[um [$die dx]] / [um [$die dy]]}] $aspect_band
}

switch -- [setting LEVEL pme_pod] {
  pme_pod { measure_partition }
  pme_top { measure_top }
  default { error "LEVEL is pme_pod or pme_top" }
}
finish_figures
