# Extraction of one routed level as sign-off does it, and the timing of the worst
# global-route paths on both sets of parasitics

source $::env(TECH_DIR)/tech.tcl

# The via table of the wire RC file, read without applying the file to the estimator
set table [interp create]
foreach command {set_layer_rc set_wire_rc} {
  $table eval [list proc $command args {}]
}
$table eval [list source $::env(WIRE_RC_FILE)]
set pme_via_rc [$table eval {set pme_via_rc}]
interp delete $table
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(RC_OUT)
set path_count $::env(RC_PATHS)
file mkdir $out_dir

# Slow corner only, as sign-off's setup session has it
foreach lib $pme_lib_files(slow) {
  read_liberty $lib
}
foreach lib [split $::env(BLOCK_LIBS)] {
  if {$lib ne ""} { read_liberty $lib }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $pme_sram_lefs {
  read_lef $lef
}
foreach lef [split $::env(BLOCK_LEFS)] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(ROUTED_DEF)

# The rules hold no via resistance, so the cuts get the kit's values per cut, in ohms.
# The extraction depends on the routed layout alone and is kept while that is older.
set spef $out_dir/extract.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ROUTED_DEF)]} {
  foreach {via resistance} $pme_via_rc {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef.new
  report_wire_length -net * -detailed_route -file $out_dir/routed_length.csv
  file rename -force $spef.new $spef
}

# Functional mode with the tree built, propagated clocks and on-chip variation
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

proc write_endpoint_slacks {file} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set out [open $file w]
  puts $out "endpoint\tslack_ps"
  foreach path $paths {
    puts $out "[get_full_name [get_property $path endpoint]]\t[format %.1f [get_property $path slack]]"
  }
  close $out
}

# Pins and arrivals of a path, from the launching pin (register output or input port)
proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return $points
}

proc pin_names {points} {
  set pins {}
  foreach point $points { lappend pins [lindex $point 0] }
  return $pins
}

proc pin_or_port {name} {
  if {[llength [get_ports -quiet $name]]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# Each search frees the paths of the one before, so only their points and slacks are kept
proc worst_paths_to {endpoints} {
  set found {}
  foreach path [find_timing_paths -path_delay max -to $endpoints -group_path_count [llength $endpoints] \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [get_full_name [get_property $path endpoint]] [list [path_points $path] [get_property $path slack]]
  }
  return $found
}

# Worst paths on the global-route estimate, one per endpoint
read_spef $out_dir/../estimate/estimate.spef
write_endpoint_slacks $out_dir/estimate_openroad.slack.tsv
set worst [lrange [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] 0 [expr {$path_count - 1}]]
set estimated {}
set endpoints {}
foreach path $worst {
  lappend estimated [list [path_points $path] [get_property $path slack]]
  lappend endpoints [get_property $path endpoint]
}

# The same paths on the extracted parasitics. The worst path to each endpoint is taken
# where it runs through the same pins; otherwise the path is timed through its pins.
read_spef $out_dir/extract.spef
write_endpoint_slacks $out_dir/signoff.slack.tsv
set again [worst_paths_to $endpoints]
set out [open $out_dir/paths.tsv w]
puts $out "endpoint\tstartpoint\tpins\testimated_arrival_ps\textracted_arrival_ps\testimated_delay_ps\textracted_delay_ps\testimated_slack_ps\textracted_slack_ps\tmatched_by"
set retimed 0
foreach entry $estimated {
  lassign $entry points slack
  set pins [pin_names $points]
  set to [lindex $pins end]
  set how worst
  set found ""
  if {[dict exists $again $to]} {
    set found [dict get $again $to]
  }
  if {$found eq "" || [pin_names [lindex $found 0]] ne $pins} {
    set through {}
    foreach pin [lrange $pins 1 end-1] {
      lappend through -through [get_pins $pin]
    }
    set path [lindex [find_timing_paths -path_delay max -from [pin_or_port [lindex $pins 0]] \
      {*}$through -to [pin_or_port $to]] 0]
    set found [expr {$path eq "" ? "" : [list [path_points $path] [get_property $path slack]]}]
    set how through
    incr retimed
  }
  if {$found eq ""} {
    puts $out "$to\t[lindex $pins 0]\t[llength $pins]\t\t\t\t\t[format %.2f $slack]\t\tnone"
    continue
  }
  lassign $found extracted extracted_slack
  puts $out [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $to [lindex $pins 0] [llength $pins] \
    [lindex $points end 1] [lindex $extracted end 1] \
    [expr {[lindex $points end 1] - [lindex $points 0 1]}] \
    [expr {[lindex $extracted end 1] - [lindex $extracted 0 1]}] \
    $slack $extracted_slack $how]
}
close $out
puts "paths: [llength $estimated], timed through their pins: $retimed"
puts "extraction and paths written to $out_dir"
