# Top pins: fabric north, HBM3 east, LPDDR5X west, APB and test south, clock and reset
# at the south centre. The side buses take the band's span of their edge; north and
# south pins stand over the channel between the pods.

source $::env(FLOW_DIR)/common.tcl
open_stage 2_macros

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set centre_dbu_x [dbu [expr {($core_x0 + $core_x1) / 2.0}]]
set centre_dbu_y [dbu [expr {($core_y0 + $core_y1) / 2.0}]]
set west_pods {}
set east_pods {}
foreach pod [macros pme_pod] {
  set box [$pod getBBox]
  if {[$box xCenter] < $centre_dbu_x} {
    lappend west_pods $box
  } else {
    lappend east_pods $box
  }
}
set channel_x0 [microns [[lindex $west_pods 0] xMax]]
set channel_x1 [microns [[lindex $east_pods 0] xMin]]
set band_y0 $core_y0
set band_y1 $core_y1
foreach box [concat $west_pods $east_pods] {
  if {[$box yCenter] < $centre_dbu_y} {
    set band_y0 [expr {max($band_y0, [microns [$box yMax]])}]
  } else {
    set band_y1 [expr {min($band_y1, [microns [$box yMin]])}]
  }
}
set centre [expr {($core_x0 + $core_x1) / 2.0}]
puts [format "channel %.2f to %.2f um, band %.2f to %.2f um" $channel_x0 $channel_x1 $band_y0 $band_y1]

set regions [dict create \
  centre [format "bottom:%.3f-%.3f" [expr {$centre - 1.0}] [expr {$centre + 1.0}]] \
  north [format "top:%.3f-%.3f" $channel_x0 $channel_x1] \
  south [format "bottom:%.3f-%.3f" $channel_x0 $channel_x1] \
  east [format "right:%.3f-%.3f" $band_y0 $band_y1] \
  west [format "left:%.3f-%.3f" $band_y0 $band_y1]]

set placed {}
foreach {patterns side} $::env(TOP_PIN_SIDES) {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[lsearch -exact $placed $name] < 0} {
        lappend ports $port
        lappend placed $name
      }
    }
  }
  puts "[llength $ports] pins $side"
  set_io_pin_constraint -pin_names $ports -region [dict get $regions $side]
}

# Every signal pin has a side
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no side"
  }
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

# Swap data registers at their pins. Each read data port's input register and each
# write data port's output register stands in columns at its side's end of the band, in
# the row of its pin, so that the port wire is short and straight and the band crossing
# lies between register and SRAM, where the path has a whole cycle. They are placed FIRM
# with room for their scan twins, and the placer leaves them there.
proc port_register {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      error "port [$bterm getName] reaches no register"
    }
    if {[regexp {^(DFF|SDF)} [[$next getMaster] getName]]} {
      return $next
    }
    if {![regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
      error "port [$bterm getName] meets [$next getName] before a register"
    }
    foreach iterm [$next getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && (($input && [$iterm isOutputSignal]) || (!$input && [$iterm isInputSignal]))} {
        set net [$iterm getNet]
      }
    }
  }
}

set rows {}
foreach row [[block] getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set column_pitch [dbu $::env(TOP_PORT_REGISTER_PITCH)]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set bus_registers {read {} write {}}
foreach {side pattern} {west lp_* east hbm_*} {
  set taken {}
  set ports {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [regexp {_(srd|swr)_data\[} [$bterm getName]]} {
      lappend ports [list [[lindex [$bterm getBPins] 0] getBBox] $bterm]
    }
  }
  set placed 0
  foreach entry $ports {
    lassign $entry box bterm
    set register [port_register $bterm]
    dict lappend bus_registers [expr {[$bterm getIoType] eq "INPUT" ? "read" : "write"}] $register
    set pin_row [expr {round(double([$box yCenter] - [dbu $core_y0]) / $row_height)}]
    set slot ""
    for {set column 0} {$column < 8 && $slot eq ""} {incr column} {
      foreach step {0 1 -1 2 -2 3 -3} {
        set y [expr {[dbu $core_y0] + ($pin_row + $step) * $row_height}]
        if {[dict exists $rows $y] && ![dict exists $taken $column,$y]} {
          set slot [list $column $y]
          break
        }
      }
    }
    if {$slot eq ""} {
      error "no room for the register of [$bterm getName]"
    }
    lassign $slot column y
    dict set taken $column,$y 1
    set offset [expr {[dbu $::env(TOP_PORT_REGISTER_OFFSET)] + $column * $column_pitch}]
    if {$side eq "west"} {
      set x [expr {[dbu $core_x0] + $offset}]
    } else {
      set x [expr {[dbu $core_x1] - $offset - $column_pitch}]
    }
    set x [expr {[dbu $core_x0] + ($x - [dbu $core_x0]) / $site_width * $site_width}]
    $register setOrient [[dict get $rows $y] getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr placed
  }
  puts "$side: $placed swap data registers at their pins"
}

# Layers of the band crossing. Read data runs from the input register to the SRAMs'
# write pins along M6 over the SRAM row, write data from the read multiplexer's register
# in the SRAM channel to the output register along M4 beside it, and both turn on M5.
# The global and the detailed router both keep a net's range, and repair buffers take it
# over, so the two routes agree on the layers of these long wires.
proc register_nets {register direction} {
  set nets {}
  set queue {}
  foreach iterm [$register getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![string match S* [[$iterm getMTerm] getName]] \
          && [[$iterm getMTerm] getName] ne "CLK" \
          && (($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal]))} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      if {($direction eq "out" && [$iterm isInputSignal]) || ($direction eq "in" && [$iterm isOutputSignal])} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $nets
}
foreach {kind direction layers} [list read out [dict get $::env(TOP_BUS_LAYERS) read] \
                                      write in [dict get $::env(TOP_BUS_LAYERS) write]] {
  set names {}
  foreach register [dict get $bus_registers $kind] {
    foreach net [register_nets $register $direction] {
      lappend names [$net getName]
    }
  }
  set names [lsort -unique $names]
  set_net_routing -layers $layers [get_nets $names]
  puts "$kind data: [llength $names] nets on $layers"
}
save_stage 3_pins
