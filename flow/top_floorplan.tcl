# Top floorplan: two rows of pods with the band between them

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# Outline, fixed at RTL freeze. The pods stand in two columns with the channel between
# them and two rows with the band between them; the channel and band are what the fixed
# core leaves beside the pods.
set pod_master [[ord::get_db] findMaster pme_pod]
set pod_width [microns [$pod_master getWidth]]
set pod_height [microns [$pod_master getHeight]]
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set channel [expr {$core_width - 2.0 * $pod_width}]
set band [expr {$core_height - 2.0 * $pod_height}]
puts [format "pods %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, channel %.3f um, band %.3f um" \
  $pod_width $pod_height $die_width $die_height [expr {$die_width / $die_height}] $channel $band]
if {$channel < $::env(TOP_CHANNEL_WIDTH) - 1e-6 || $band < $::env(TOP_BAND_HEIGHT) - 1e-6} {
  error "the fixed core leaves a channel of $channel um and a band of $band um, below the plan's $::env(TOP_CHANNEL_WIDTH) and $::env(TOP_BAND_HEIGHT) um"
}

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
