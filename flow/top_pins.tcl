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
save_stage 3_pins
