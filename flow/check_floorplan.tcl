# Holds a placed level and the flow's settings to the floorplan and scan targets;
# exits with 1 on any miss

set design $::env(DESIGN)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/plan_settings.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

# Targets of the specification
set target_utilization 53.0
set target_top_layer [dict get {pme_pod M6 pme_top M7} $design]
set target_channel 12.0
set target_aspect 1.5
set target_aspect_tolerance 0.05
set target_chain_length 1600

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $pme_sram_lefs [split $::env(BLOCK_LEFS)]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set misses 0

proc result {name passed detail} {
  global misses
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

proc um {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set standard_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set standard_area [expr {$standard_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($standard_area + $macro_area) / $core_area}]

# Utilization, partitions only
if {$design eq "pme_pod"} {
  set tolerance $::env(CORE_UTILIZATION_TOLERANCE)
  result utilization_setting [expr {$::env(CORE_UTILIZATION) == $target_utilization && $tolerance <= 3}] \
    "setting $::env(CORE_UTILIZATION) % +/- $tolerance"
  result utilization [expr {abs($utilization - $target_utilization) <= $tolerance}] \
    [format "%.2f %% (standard cells and macros over the core)" $utilization]
} else {
  puts [format "NOTE utilization %.2f %%" $utilization]
}

# Macros inside the die, apart from each other, and kept clear of standard cells
set inside 1
set apart 1
foreach a $macros {
  set box [$a getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    set inside 0
  }
  foreach b $macros {
    set other [$b getBBox]
    if {$a ne $b && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set apart 0
    }
  }
}
result macros_inside $inside "[llength $macros] macros"
result macros_apart $apart "no two macros overlap"

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo_x * $units + 1 && [$box xMin] < [$m xMax] + $halo_x * $units - 1 &&
        [$box yMax] > [$m yMin] - $halo_y * $units + 1 && [$box yMin] < [$m yMax] + $halo_y * $units - 1} {
      lappend intruders [$inst getName]
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] standard cells within $halo_x x $halo_y um of a macro [lrange $intruders 0 2]"

# A fakeram's pins lie on its west edge, so R0 faces west and MY faces east
proc pin_side {inst} {
  return [dict get {R0 west MY east MX west R180 east} [$inst getOrient]]
}

proc facing_pair {first second} {
  return [expr {[pin_side $first] eq "east" && [pin_side $second] eq "west" &&
    [[$first getBBox] xMax] < [[$second getBBox] xMin]}]
}

proc by_name {pattern master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_edge {bterm} {
  global die
  lassign [pin_centre $bterm] x y
  if {$y <= [$die yMin] + 200} { return south }
  if {$y >= [$die yMax] - 200} { return north }
  if {$x <= [$die xMin] + 200} { return west }
  if {$x >= [$die xMax] - 200} { return east }
  return inside
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}

if {$design eq "pme_pod"} {
  # Remap and inverted pairs face their channels; remap nearest the pins
  set remap [by_name $::env(REMAP_SRAM_PATTERN) fakeram_256x128]
  set inverted [by_name $::env(INVERTED_SRAM_PATTERN) fakeram_256x128]
  result sram_count [expr {[llength $remap] == 2 && [llength $inverted] == 2}] \
    "[llength $remap] remap, [llength $inverted] inverted"
  if {[llength $remap] == 2 && [llength $inverted] == 2} {
    result remap_orientation [facing_pair {*}$remap] "[[lindex $remap 0] getOrient] [[lindex $remap 1] getOrient], pin edges face the lookup channel"
    result inverted_orientation [facing_pair {*}$inverted] "[[lindex $inverted 0] getOrient] [[lindex $inverted 1] getOrient], pin edges face the sequencer channel"
    set span_west [[[lindex $remap 1] getBBox] xMin]
    set span_east [[$block getCoreArea] xMax]
    set inverted_east [[[lindex $inverted 1] getBBox] xMax]
    result remap_nearest_pins [expr {$inverted_east <= [[[lindex $remap 0] getBBox] xMin]}] \
      "inverted SRAMs lie west of the remap pair"

    # Every signal pin on the south edge over the east remap SRAM, the clock at the east end
    set wrong {}
    foreach bterm $signal_pins {
      lassign [pin_centre $bterm] x y
      if {[pin_edge $bterm] ne "south" || $x < $span_west || $x > $span_east} {
        lappend wrong [$bterm getName]
      }
    }
    result pin_sides [expr {[llength $wrong] == 0}] \
      "[llength $signal_pins] pins, [llength $wrong] off the south edge span [lrange $wrong 0 4]"
    lassign [pin_centre [$block findBTerm clk]] clock_x clock_y
    result clock_pin [expr {[pin_edge [$block findBTerm clk]] eq "south" && $clock_x > ($span_west + $span_east) / 2}] \
      [format "clk at %.2f um on the %s edge" [um $clock_x] [pin_edge [$block findBTerm clk]]]
  }
} else {
  # Pods by quadrant, with the orientation that turns their pins to the band's centre.
  # Each pod may stand up to one track pitch off the core's corner, to put its pins on
  # the top's tracks.
  proc near {a b} {
    return [expr {abs($a - $b) <= 0.1 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach {pattern orient column row} $::env(TOP_POD_PLACEMENT) {
    set pod [by_name $pattern pme_pod]
    if {[llength $pod] != 1} {
      result pod_$pattern 0 "not found"
      continue
    }
    set box [$pod getBBox]
    set at_column [expr {$column eq "west" ? [near [$box xMin] [$core xMin]] : [near [$box xMax] [$core xMax]]}]
    set at_row [expr {$row eq "south" ? [near [$box yMin] [$core yMin]] : [near [$box yMax] [$core yMax]]}]
    result "pod [$pod getName]" [expr {[$pod getOrient] eq $orient && $at_column && $at_row}] \
      "[$pod getOrient] at the core's $row $column corner"
  }
  set pods [by_name * pme_pod]
  set west_edge 0
  set east_edge [$core xMax]
  set band_y0 0
  set band_y1 [$core yMax]
  foreach pod $pods {
    set box [$pod getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $die_centre_x} { set west_edge [expr {max($west_edge, [$box xMax])}] } else { set east_edge [expr {min($east_edge, [$box xMin])}] }
    if {([$box yMin] + [$box yMax]) / 2 < $die_centre_y} { set band_y0 [expr {max($band_y0, [$box yMax])}] } else { set band_y1 [expr {min($band_y1, [$box yMin])}] }
  }
  set channel [um [expr {$east_edge - $west_edge}]]
  result channel_width [expr {$channel <= $target_channel && $::env(TOP_CHANNEL_WIDTH) <= $target_channel}] \
    [format "%.2f um" $channel]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result outline_aspect [expr {abs($aspect / $target_aspect - 1.0) <= $target_aspect_tolerance}] \
    [format "%.3f for %.2f x %.2f um" $aspect [um [$die dx]] [um [$die dy]]]

  # Staging SRAMs inside the band, in facing pairs of one half of a line in bank 0 and
  # bank 1
  set staging [by_name * fakeram7_64x256]
  set pairs_ok [expr {[llength $staging] == 8}]
  set halves {}
  foreach inst $staging {
    if {[regexp {^(.*)g_bank\\?\[(\d+)\\?\](.*)$} [$inst getName] -> prefix bank suffix]} {
      dict lappend halves $prefix$suffix $inst
    } else {
      set pairs_ok 0
    }
  }
  set pairs {}
  dict for {key members} $halves {
    if {[llength $members] != 2} { set pairs_ok 0 }
    lappend pairs {*}[lrange $members 0 1]
  }
  foreach {first second} $pairs {
    if {![facing_pair $first $second]} { set pairs_ok 0 }
    foreach inst [list $first $second] {
      set box [$inst getBBox]
      if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} { set pairs_ok 0 }
    }
  }
  result staging_pairs $pairs_ok "[llength $staging] SRAMs in mirrored pairs in the band"

  # Pins by interface
  set regions [dict create \
    north [list north $west_edge $east_edge] south [list south $west_edge $east_edge] \
    centre [list south [expr {$die_centre_x - 2 * $units}] [expr {$die_centre_x + 2 * $units}]] \
    east [list east $band_y0 $band_y1] west [list west $band_y0 $band_y1]]
  set wrong {}
  set sided {}
  foreach {patterns side} $::env(TOP_PIN_SIDES) {
    lassign [dict get $regions $side] edge low high
    foreach bterm $signal_pins {
      set name [$bterm getName]
      if {[lsearch -exact $sided $name] >= 0} { continue }
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend sided $name
          lassign [pin_centre $bterm] x y
          set along [expr {$edge in {north south} ? $x : $y}]
          if {[pin_edge $bterm] ne $edge || $along < $low || $along > $high} {
            lappend wrong $name
          }
          break
        }
      }
    }
  }
  result pin_sides [expr {[llength $wrong] == 0 && [llength $sided] == [llength $signal_pins]}] \
    "[llength $signal_pins] pins, [expr {[llength $signal_pins] - [llength $sided]}] without a side, [llength $wrong] off their side [lrange $wrong 0 4]"
}

# Routing layers: settings, signal pins and supply shapes
result layer_setting [expr {$::env(MAX_ROUTING_LAYER) eq $target_top_layer}] \
  "signals up to $::env(MAX_ROUTING_LAYER), target $target_top_layer"
set top_level [layer_number $target_top_layer]
set high {}
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
result signal_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $target_top_layer [lrange $high 0 4]"
set supply_top [expr {$design eq "pme_pod" ? [layer_number M6] : [layer_number M9]}]
set supply_high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} { incr supply_high }
    }
  }
}
result supply_layers [expr {$supply_high == 0}] "$supply_high supply shapes above the level's top supply layer"

# Scan: every flop but the reset synchronisers' is a scan flop on one chain of one clock
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc next_stage {net port} {
  # Scan loads reached through buffers and inverters
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} { continue }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { lappend found port }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

# Port that drives a net through buffers and inverters
proc buffered_source {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# Ports that a net reaches through buffers and inverters
proc buffered_ports {net} {
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $ports
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[regexp {^DFF(H|L)Q} $master]} { lappend plain_flops [$inst getName] }
}
result scan_swap [expr {[llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] flops left unswapped [lrange $plain_flops 0 2]"

set chained 0
foreach {clock ports} $::env(SCAN_CHAINS) {
  foreach port $ports {
    set in [$block findBTerm "scan_in\[$port\]"]
    set length 0
    set problem ""
    set clocks {}
    set last ""
    set next [next_stage [$in getNet] "scan_out\[$port\]"]
    while {1} {
      if {[llength $next] != 1} {
        set problem "branches or breaks after [llength $next] loads"
        break
      }
      if {$next eq "port"} { break }
      set last $next
      incr length
      set root [clock_root [$last findITerm CLK]]
      if {[lsearch -exact $clocks $root] < 0} { lappend clocks $root }
      set next [next_stage [[$last findITerm QN] getNet] "scan_out\[$port\]"]
      if {$length > 100000} { set problem "loops"; break }
    }
    incr chained $length
    set ends_on_sync [expr {$last ne "" && [string match $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]]}]
    set passed [expr {$problem eq "" && $length > 0 && $length <= $target_chain_length
      && $::env(SCAN_MAX_CHAIN_LENGTH) <= $target_chain_length && $clocks eq [list $clock] && !$ends_on_sync}]
    result "scan chain $port" $passed "$length flops on [join $clocks ,] $problem[expr {$ends_on_sync ? " ends on a synchroniser's first stage" : ""}]"
  }
}
# At the top, each pod's own chains reach top ports that no top chain uses
if {$design eq "pme_top"} {
  set own_ports {}
  foreach {clock ports} $::env(SCAN_CHAINS) {
    foreach port $ports { lappend own_ports "scan_in\[$port\]" "scan_out\[$port\]" }
  }
  set pod_ports {}
  set pod_pins 0
  foreach pod [by_name * pme_pod] {
    foreach iterm [$pod getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match scan_in* $pin] && ![string match scan_out* $pin]} { continue }
      incr pod_pins
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      if {[string match scan_in* $pin]} {
        set ports [list [buffered_source $net]]
      } else {
        set ports [buffered_ports $net]
      }
      foreach port $ports {
        if {[string match scan_* $port] && [lsearch -exact $own_ports $port] < 0} { lappend pod_ports $port }
      }
    }
  }
  set pod_ports [lsort -unique $pod_ports]
  result pod_chains [expr {$pod_pins > 0 && [llength $pod_ports] == $pod_pins}] \
    "$pod_pins pod scan pins on [llength $pod_ports] top scan ports of their own"
}
result scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

# scan_en reaches every scan enable through a tree of buffers and inverters; timing repair
# may take any inverter of the library for it, the clock inverters (CKINVDC) included
set largest 0
set queue [list [[$block findBTerm scan_en] getNet]]
set enables 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set largest [expr {max($largest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} { incr enables }
    if {[regexp {^(BUF|INV|CKINVDC|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
}
result scan_enable_tree [expr {$enables >= $scan_flops && $largest <= 2 * $::env(MAX_FANOUT)}] \
  "$enables enables reached, largest net $largest pins"

puts "floorplan check of $design: $misses misses"
exit [expr {$misses > 0}]
