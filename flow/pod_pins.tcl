# Partition pins: every signal pin on the south (band) edge, at the corner nearest the
# top's centre
#
# The span runs from the east remap SRAM's west edge to the core's east edge. In the top
# this puts each pod's pins over the body of the innermost staging SRAM below it rather
# than over a staging bank's pin channel, whose ends carry the bank's own data vertically.

source $::env(FLOW_DIR)/common.tcl
open_stage 2_macros

# Span over the east remap SRAM
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set remap [macros fakeram_256x128 $::env(REMAP_SRAM_PATTERN)]
set span_west [microns [[[lindex $remap 1] getBBox] xMin]]
set span_east $core_x1
puts [format "pin span on the south edge: %.2f to %.2f um" $span_west $span_east]

set signals {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}

# A partition whose top has been closed keeps that layout's pins (POD_PIN_PLACEMENT, a
# list of place_pin commands), since the pin placer's order follows the netlist and a new
# synthesis would move every pin that the top was laid out against.
set pin_placement [expr {[info exists ::env(POD_PIN_PLACEMENT)] ? $::env(POD_PIN_PLACEMENT) : ""}]
if {$pin_placement ne ""} {
  source $pin_placement
  foreach name $signals {
    set bterm [[block] findBTerm $name]
    if {[llength [$bterm getBPins]] != 1 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "$pin_placement does not place pin $name"
    }
  }
  puts "pins from $pin_placement: [llength $signals]"
} else {
  # Clock pin at the east end, nearest the top's clock root
  set clock_region [format "bottom:%.3f-%.3f" [expr {$span_east - 1.0}] $span_east]
  set_io_pin_constraint -pin_names [get_ports clk] -region $clock_region
  set others [lsearch -all -inline -not -exact $signals clk]
  set_io_pin_constraint -pin_names [get_ports $others] -region [format "bottom:%.3f-%.3f" $span_west [expr {$span_east - 1.0}]]
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks
}

save_stage 3_pins
