# Top floorplan: two rows of pods with the band between them

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# The core follows the pods: two columns with the channel between them, two rows
# with the band between them
set pod_master [[ord::get_db] findMaster pme_pod]
set pod_width [microns [$pod_master getWidth]]
set pod_height [microns [$pod_master getHeight]]
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set core_width [expr {2.0 * $pod_width + ceil($::env(TOP_CHANNEL_WIDTH) / $site_width - 1e-6) * $site_width}]
set core_height [expr {2.0 * $pod_height + ceil($::env(TOP_BAND_HEIGHT) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "pods %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, channel %.3f um, band %.3f um" \
  $pod_width $pod_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$core_width - 2.0 * $pod_width}] [expr {$core_height - 2.0 * $pod_height}]]

# Rows cover the whole core; the pods and SRAMs cut them at the taps stage
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $platform_dir/openRoad/make_tracks.tcl

lassign [cell_area] standard macro
puts [format "netlist: %d instances, standard cells %.1f um2, macros %.1f um2" \
  [llength [[block] getInsts]] $standard $macro]
report_utilization
save_stage 1_floorplan
