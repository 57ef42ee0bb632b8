# Top macro placement: pods in the corners, staging SRAMs along the band's centre
#
# The staging SRAMs form one row in the middle of the band, so that the 512-bit buses
# run along the band above and below them. Each pair of mirrored SRAMs, whose pin edges
# face a shared channel, holds the same half of a line in the two banks of one direction:
# both take the same write data, and the read multiplexer between the banks, with its
# 256 staged-data registers, sits in the channel between their read pins.
#
#   | lp_* | b0h0(MY) ch b1h0(R0) | b0h1(MY) ch b1h1(R0) | (other direction) | hbm_* |

source $::env(FLOW_DIR)/common.tcl
open_stage 1_floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Pods in the core's corners
foreach {pattern orient column row} $::env(TOP_POD_PLACEMENT) {
  set pod [macros pme_pod $pattern]
  if {[llength $pod] != 1} {
    error "no single pod matches $pattern"
  }
  set master [$pod getMaster]
  set x [expr {$column eq "west" ? $core_x0 : $core_x1 - [microns [$master getWidth]]}]
  set y [expr {$row eq "south" ? $core_y0 : $core_y1 - [microns [$master getHeight]]}]
  place_macro -macro_name [$pod getName] -location [list $x $y] -orientation $orient -exact
  align_pins_to_tracks $pod
  $pod setPlacementStatus LOCKED
}
set pod_height [microns [[[lindex [macros pme_pod] 0] getMaster] getHeight]]
set band_y0 [expr {$core_y0 + $pod_height}]
set band_y1 [expr {$core_y1 - $pod_height}]

# The channel between the pod columns carries the fabric nets down from the north edge
# and the clock, APB, reset and test nets up from the south edge. The placer had filled
# it with about 1,600 cells of the band's logic, and global routing overflowed where the
# channel meets the band. Soft blockages beside the pods keep logic out and let repair
# put buffers there.
set west_edge $core_x0
set east_edge $core_x1
foreach pod [macros pme_pod] {
  set box [$pod getBBox]
  if {[microns [$box xMin]] < ($core_x0 + $core_x1) / 2.0} {
    set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
  }
}
foreach {y0 y1} [list $core_y0 $band_y0 $band_y1 $core_y1] {
  set blockage [odb::dbBlockage_create [block] [dbu $west_edge] [dbu $y0] [dbu $east_edge] [dbu $y1]]
  $blockage setSoft
  puts [format "channel blockage (soft) %.3f %.3f %.3f %.3f" $west_edge $y0 $east_edge $y1]
}

# Staging SRAMs in pairs of one half of a line, bank 0 and bank 1, ordered by name.
# Keeping bank 0's two halves side by side instead sent each bank's 512 read bits
# through its channel's ends to the multiplexer in the other bank's channel, and global
# routing overflowed there.
set halves {}
foreach inst [macros fakeram7_64x256] {
  if {![regexp {^(.*)g_bank\\?\[(\d+)\\?\](.*)$} [$inst getName] -> prefix bank suffix]} {
    error "no bank index in [$inst getName]"
  }
  dict lappend halves $prefix$suffix [list $bank $inst]
}
set staging {}
foreach key [lsort [dict keys $halves]] {
  set pair [lsort -index 0 -integer [dict get $halves $key]]
  if {[llength $pair] != 2} {
    error "staging SRAMs of $key do not pair: [llength $pair]"
  }
  foreach entry $pair {
    lappend staging [lindex $entry 1]
  }
}
set master [[lindex $staging 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]
set channel $::env(TOP_STAGING_CHANNEL_WIDTH)
set gap [expr {2.0 * $halo_x}]
set pairs [expr {[llength $staging] / 2}]
set row_width [expr {$pairs * (2.0 * $sram_width + $channel) + ($pairs - 1) * $gap}]
set x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2.0}] 0.054]
set y [expr {$band_y0 + [snap [expr {($band_y1 - $band_y0 - $sram_height) / 2.0}] 0.27]}]
puts [format "staging row %.2f um wide from x %.2f, %.2f um left at each end of the band" \
  $row_width $x [expr {$x - $core_x0}]]
if {$x - $core_x0 < 20.0} {
  error "the band's ends have no room for the side registers"
}
foreach {first second} $staging {
  place_macro -macro_name [$first getName] -location [list $x $y] -orientation MY -exact
  set x [snap [expr {$x + $sram_width + $channel}] 0.054]
  place_macro -macro_name [$second getName] -location [list $x $y] -orientation R0 -exact
  set x [snap [expr {$x + $sram_width + $gap}] 0.054]
  align_pins_to_tracks $first
  align_pins_to_tracks $second
  $first setPlacementStatus LOCKED
  $second setPlacementStatus LOCKED
}

foreach inst [macros *] {
  $inst setHalo [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
  set box [$inst getBBox]
  puts [format "%-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

save_stage 2_macros
