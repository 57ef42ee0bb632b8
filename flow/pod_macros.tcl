# Partition macro placement: table SRAMs in upright columns at the east end
#
# The interface pins sit on the south edge next to the east end, which faces the top's
# centre. Every SRAM pin lies on the SRAM's west edge (M4), so each pair is mirrored to
# face one logic channel: the remap pair faces the lookup pipeline next to the pins, the
# inverted pair faces the swap sequencer west of it, and the tracker takes the rest.
#
#   west                                                              east
#   | tracker | INV0 (MY) | sequencer | INV1 (R0) || REM0 (MY) | lookup | REM1 (R0) | rows |

source $::env(FLOW_DIR)/common.tcl
open_stage 1_floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set remap [macros fakeram_256x128 $::env(REMAP_SRAM_PATTERN)]
set inverted [macros fakeram_256x128 $::env(INVERTED_SRAM_PATTERN)]
if {[llength $remap] != 2 || [llength $inverted] != 2} {
  error "expected two remap and two inverted SRAMs, found [llength $remap] and [llength $inverted]"
}
set master [[lindex $remap 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]

# Centred on the rows
set y [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0 - $sram_height) / 2.0}] 0.27]}]

# Columns from the east edge. A strip of rows stays east of the last column, so that the
# rows, and with them the core that a DEF reader finds, reach the core's east edge.
set site 0.054
set remap1_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $core_x0 - $::env(EAST_ROW_STRIP) - $sram_width}] $site]}]
set remap0_x [expr {$core_x0 + [snap_down [expr {$remap1_x - $core_x0 - $::env(LOOKUP_CHANNEL_WIDTH) - $sram_width}] $site]}]
set inverted1_x [expr {$core_x0 + [snap_down [expr {$remap0_x - $core_x0 - 2.0 * $halo_x - $sram_width}] $site]}]
set inverted0_x [expr {$core_x0 + [snap_down [expr {$inverted1_x - $core_x0 - $::env(SEQUENCER_CHANNEL_WIDTH) - $sram_width}] $site]}]

set placements [list \
  [lindex $remap 1] $remap1_x R0 \
  [lindex $remap 0] $remap0_x MY \
  [lindex $inverted 1] $inverted1_x R0 \
  [lindex $inverted 0] $inverted0_x MY]
foreach {inst x orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  align_pins_to_tracks $inst
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Logic regions left between the columns
set tracker_width [expr {$inverted0_x - $halo_x - $core_x0}]
puts [format "tracker region %.2f um wide, sequencer channel %.2f um, lookup channel %.2f um" \
  $tracker_width $::env(SEQUENCER_CHANNEL_WIDTH) $::env(LOOKUP_CHANNEL_WIDTH)]
if {$tracker_width < 20.0} {
  error "the tracker region is only $tracker_width um wide"
}

# Halo around every macro
foreach inst [macros *] {
  $inst setHalo [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}

save_stage 2_macros
