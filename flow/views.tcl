# Partition views for the top: LEF abstract and the timing model of one corner
#
# One corner per session: with several corners loaded, every model would get the slow
# corner's clock-to-output, which hides hold misses at the top. The routed database is the
# default, timed on the hand-off's extraction of the final layout (SPEF_FILE); CI, which
# stops at placement, takes the placed one with estimated parasitics.

source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "12_route"}]
set view_dir $level_dir/[expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "views"}]
file mkdir $view_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $pme_sram_lefs [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  if {$lef ne ""} { read_lef $lef }
}
foreach lib $pme_lib_files([dict get {SS slow TT typ FF fast} $corner]) {
  read_liberty $lib
}

# Hardened partitions at the top, by their view of the same corner
foreach view [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]] {
  if {$view ne ""} { read_liberty ${view}_$corner.lib }
}
read_db $level_dir/$stage.odb
# A routed level is timed on the one extraction that is also handed off as its SPEF
set extracted [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF_FILE)
}

# The model would count the input ports' driving cell into every arc, so the views are
# written from a copy of the constraints without set_driving_cell
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set view_sdc $view_dir/$::env(DESIGN)_views.sdc
set out [open $view_sdc w]
puts $out [join $kept "\n"]
close $out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
# The model carries the partition's own clock tree; the latency of the source is the top's
set_clock_latency -source 0 [all_clocks]
if {!$extracted} {
  source $::env(WIRE_RC_FILE)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$corner $view_dir/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
}

# The latest arrival at each output pin, from the clk pin, that the level's own output
# budgets allow: the required time of its worst path there, in the slow corner. A top laid
# out against its partition's budgets (BLOCK_BUDGETS, flow/common.tcl) takes these as the
# partition's clock-to-output, so that its repair keeps its own share of each crossing
# inside the budget and not only inside what the partition's paths happen to leave.
if {$corner eq "SS"} {
  set budget_file $view_dir/$::env(DESIGN)_budgets.txt
  set out [open $budget_file.new w]
  puts $out "# output, latest arrival at its pin from clk in ps at SS, by the output budgets (flow/views.tcl)"
  set written 0
  foreach port [lsort [lmap port [get_ports -filter "direction == output"] { get_full_name $port }]] {
    set paths [find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set path [lindex $paths 0]
    set at_pin [get_property [lindex [get_property $path points] end] arrival]
    puts $out [format "%s %.1f" $port [expr {$at_pin + [get_property $path slack]}]]
    incr written
  }
  close $out
  if {$written == 0} {
    error "no output of $::env(DESIGN) has a timed path for its budget file"
  }
  file rename -force $budget_file.new $budget_file
  puts "budgets: $written outputs in $budget_file"
}
