# Scan chains stitched by location
#
# The scan flops of each clock are cut into wedges around the middle of that clock's scan
# pins, one chain a wedge. Each chain snakes outward through one half of its wedge and
# back through the other, so that it starts and ends next to its pins: in functional
# mode the scan input and output ports are timed like any other port. A chain never ends
# on a synchroniser's first stage, and its end drives the scan output through a buffer.

source $::env(FLOW_DIR)/common.tcl
open_stage 7_global_place

set db [ord::get_db]

# Depth of one ring of the serpentine
set band_height 5.4
set chain_file [open $level_dir/scan_chains.txt w]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {name} {
  set box [[[block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops with their angle around the origin, counted from the direction of the core's
# centre so that no wedge wraps, and their distance from it
proc polar {flops origin} {
  lassign $origin x0 y0
  set core [[block] getCoreArea]
  set towards [expr {atan2(([$core yMin] + [$core yMax]) / 2.0 - $y0, ([$core xMin] + [$core xMax]) / 2.0 - $x0)}]
  set points {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    set angle [expr {atan2($y - $y0, $x - $x0) - $towards}]
    if {$angle > 3.14159265} { set angle [expr {$angle - 6.28318531}] }
    if {$angle < -3.14159265} { set angle [expr {$angle + 6.28318531}] }
    lappend points [list $inst $angle [expr {hypot($x - $x0, $y - $y0)}]]
  }
  return $points
}

# A serpentine through bands of equal distance, outward or inward
proc serpentine {points band outward} {
  set keyed {}
  foreach point $points {
    lassign $point inst angle radius
    set ring [expr {int($radius / $band)}]
    lappend keyed [list $inst [expr {$ring % 2 ? -$angle : $angle}] $ring]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 2 [expr {$outward ? "-increasing" : "-decreasing"}] $keyed]
  set ordered {}
  foreach item $keyed {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low: free each one from its tie net
proc free_output {name} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  set net [odb::dbNet_create [block] "${name}_scan"]
  $bterm connect $net
  return $net
}

set scan_units [expr {[[block] getDbUnitsPerMicron] * $band_height}]
foreach {clock_name chains} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    set inst [[block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $chains]
  set total [llength $flops]
  puts "scan: $total flops on $clock_name in $count chains"

  # Middle of this clock's scan pins
  set x 0
  set y 0
  foreach port $chains {
    foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
      lassign [pin_centre $name] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
  }
  set origin [list [expr {$x / (2.0 * $count)}] [expr {$y / (2.0 * $count)}]]
  set points [lsort -real -index 1 [polar $flops $origin]]

  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set wedge [lrange $points $first $last]
    set half [expr {[llength $wedge] / 2}]
    set chain [concat [serpentine [lrange $wedge 0 [expr {$half - 1}]] $scan_units 1] \
      [serpentine [lrange $wedge $half end] $scan_units 0]]
    if {[llength $chain] > $::env(SCAN_MAX_CHAIN_LENGTH)} {
      error "chain $index on $clock_name has [llength $chain] flops"
    }

    # Move a synchroniser's first stage off the chain's end
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain $tail] getName]]} {
      incr tail -1
    }
    if {$tail != [llength $chain] - 1} {
      set end [lindex $chain $tail]
      set chain [lreplace $chain $tail $tail]
      lappend chain $end
    }

    set port [lindex $chains $index]
    set previous [port_net "scan_in\[$port\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [free_output "scan_out\[$port\]"]
    set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    set end [lindex $chain end]
    $buffer setLocation {*}[$end getLocation]
    $buffer setPlacementStatus PLACED

    puts $chain_file "chain $port clock $clock_name length [llength $chain]"
    foreach inst $chain {
      puts $chain_file "  [$inst getName]"
    }
    puts "scan chain $port: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}
close $chain_file
global_connect

save_stage 8_scan_stitch
