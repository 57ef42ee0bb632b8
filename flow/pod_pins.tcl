# Partition pins: every signal pin on the south (band) edge, over the lookup channel

source $::env(FLOW_DIR)/common.tcl
open_stage 2_macros

# Span between the remap SRAMs
set remap [macros fakeram_256x128 $::env(REMAP_SRAM_PATTERN)]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set span_west [expr {[microns [[[lindex $remap 0] getBBox] xMax]] + $halo_x}]
set span_east [expr {[microns [[[lindex $remap 1] getBBox] xMin]] - $halo_x}]
puts [format "pin span on the south edge: %.2f to %.2f um" $span_west $span_east]

set signals {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}

# Clock pin at the east end, nearest the top's clock root
set clock_region [format "bottom:%.3f-%.3f" [expr {$span_east - 1.0}] $span_east]
set_io_pin_constraint -pin_names [get_ports clk] -region $clock_region
set others [lsearch -all -inline -not -exact $signals clk]
set_io_pin_constraint -pin_names [get_ports $others] -region [format "bottom:%.3f-%.3f" $span_west [expr {$span_east - 1.0}]]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
