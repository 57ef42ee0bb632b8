# Partition floorplan: outline, rows and tracks

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# Area to hold
lassign [cell_area] standard macro
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($standard * (1.0 + $::env(AREA_GROWTH)) + $macro) / $utilization}]
puts [format "netlist: %d instances, standard cells %.1f um2, macros %.1f um2, core target %.1f um2" \
  [llength [[block] getInsts]] $standard $macro $core_area]

# Outline, fixed at RTL freeze. The specification derives it from 53% utilization of the
# frozen netlist and the top's 3:2 aspect; the netlist's own figure is printed beside it.
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2, %.1f %% of the netlist's target)" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * $core_width * $core_height / $core_area}]]

# Rows and sites must tile the core, and every SRAM stands upright over nearly the whole
# height, with a halo and a row above and below it
set row_height 0.27
set site_width 0.054
foreach {name value grid} [list width $core_width $site_width height $core_height $row_height] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} {
    error "core $name $value um is not a multiple of $grid um"
  }
}
set sram [lindex [macros fakeram_256x128] 0]
set sram_height [microns [[$sram getMaster] getHeight]]
set least_height [expr {$sram_height + 2.0 * $::env(MACRO_ROWS_HALO_Y) + 2.0 * $row_height}]
if {$core_height < $least_height} {
  error "core height $core_height um is below the $least_height um that an upright SRAM needs"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $platform_dir/openRoad/make_tracks.tcl

report_utilization
save_stage 1_floorplan
