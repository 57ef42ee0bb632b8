# Partition floorplan: outline from the cell count, rows and tracks

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# Area to hold
lassign [cell_area] standard macro
set row_height 0.27
set site_width 0.054
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($standard * (1.0 + $::env(AREA_GROWTH)) + $macro) / $utilization}]
puts [format "netlist: %d instances, standard cells %.1f um2, macros %.1f um2, core target %.1f um2" \
  [llength [[block] getInsts]] $standard $macro $core_area]

# Outline that makes the top about 3:2. With pods of die size w x h in two rows and two
# columns, the top is (2w + channel) by (2h + band); for a top aspect a this gives
# w = a*h + a*band/2 - channel/2, and for the core inside the margin m,
# core width = a * core height + k with k = a*band/2 - channel/2 + 2m(a - 1).
set margin $::env(CORE_MARGIN)
set aspect $::env(TOP_ASPECT)
set k [expr {$aspect * $::env(TOP_BAND_HEIGHT) / 2.0 - $::env(TOP_CHANNEL_WIDTH) / 2.0 + 2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$k + sqrt($k * $k + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]

# Every SRAM stands upright over nearly the whole height, with a halo and a row above
# and below it
set sram [lindex [macros fakeram_256x128] 0]
set sram_height [microns [[$sram getMaster] getHeight]]
set least_height [expr {$sram_height + 2.0 * $::env(MACRO_ROWS_HALO_Y) + 2.0 * $row_height}]
if {$core_height < $least_height} {
  set core_height $least_height
}
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $platform_dir/openRoad/make_tracks.tcl

report_utilization
save_stage 1_floorplan
