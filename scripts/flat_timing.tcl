# Flat timing across the hierarchy for one mode and corner: both levels' final netlists,
# each partition instance with its own parasitics, and the paths that cross a partition's
# boundary (into, out of or between partitions)

source [file join [file dirname [info script]] views.tcl]

set mode [setting MODE func]
set corner [setting CORNER SS]
set path_count [setting PATH_COUNT 10]

# Setup is judged at SS, hold at SS and FF
set checks [dict get {SS {max min} TT {} FF {min}} $corner]
if {[llength $checks] == 0} {
  error "corner $corner has no flat check"
}

read_corner_libraries $corner
set pods [read_flat_design]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
read_sdc [readable [setting TOP_SDC_DIR constraints]/[setting TOP_SDC_PREFIX pme_top]_$mode.sdc]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
report_parasitic_annotation

# Boundary pins of every partition instance, clock pins aside
set boundary {}
foreach pod $pods {
  foreach pin [get_pins $pod/*] {
    if {[get_name $pin] ne "clk"} {
      lappend boundary $pin
    }
  }
}
puts "mode $mode, corner $corner: [llength $pods] partitions, [llength $boundary] boundary pins"

foreach check $checks {
  set kind [dict get {max setup min hold} $check]
  set paths [find_timing_paths -through $boundary -path_delay $check -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $kind path crosses a partition boundary"
  }
  puts "== $kind, worst paths across a partition boundary"
  report_checks -through $boundary -path_delay $check -group_path_count $path_count \
    -endpoint_path_count 1 -format end
  report_checks -through $boundary -path_delay $check -digits 1
  set worst [get_property [lindex $paths 0] slack]
  figure flat_${kind}_slack_${mode}_${corner}_ps $worst {0.0 ""}
}

finish_figures
