# Stand-alone SDC of one level and mode for the hand-off, from the level's final database
# and its extraction.
#
# The committed SDC is evaluated as sign-off evaluates it (SIGNOFF_MODE set to the mode,
# the clock tree built, every corner loaded), with each SDC command wrapped so that its
# resolved arguments and its line in the file are recorded. The recorded commands are then
# written out with object names in place of Tcl variables, the sign-off helper's reference
# pin in place of its call, and the comment from above each line in the committed file.

source $::env(TECH_DIR)/tech.tcl
set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)
set def_file $level_dir/final/$design.def
set mode $::env(MODE)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
set out_file $::env(OUT_FILE)
set corners {SS TT FF}

# SDC commands that are recorded and written out
set recorded_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_clock_groups set_disable_timing set_max_transition
  set_max_fanout set_max_capacitance}
set exception_commands {set_case_analysis set_max_delay set_min_delay set_false_path
  set_multicycle_path set_clock_groups set_disable_timing create_generated_clock}

# A constraint command that is not recorded would be lost from the hand-off: stop on it
set source [open $sdc_file]
foreach {all command} [regexp -all -inline -line {^\s*((?:set|create|group|remove|reset)_\w+)} [read $source]] {
  if {$command ni $recorded_commands} {
    error "handoff_sdc: $sdc_file uses $command, which is not written to the hand-off"
  }
}
close $source

# In the kit's clock gates, the clock-to-gated-clock arc holds only when ENA or SE is 1, and
# the timer then passes no clock edge through a gate whose SE is held at 1 (scan_en in
# shift), which would leave the registers behind gates out of the mean arrival. A run-time
# copy of such a library drops that condition on the timing arc alone, as sign-off does.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
proc freed_library {lib copy_dir} {
  set source [open $lib]
  set text [read $source]
  close $source
  if {[string first $::gate_condition $text] < 0} { return $lib }
  set kept {}
  set in_timing 0
  set type ""
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set in_timing 1
      set type ""
    } elseif {[regexp {^\s*internal_power\s*\(\s*\)} $line]} {
      set in_timing 0
    } else {
      regexp {^\s*timing_type\s*:\s*(\S+)} $line -> type
    }
    if {$in_timing && $type eq "combinational_fall;" && [string first $::gate_condition $line] >= 0} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} { error "handoff_sdc: no clock gate arc found in $lib" }
  # Sessions of other modes may write the same copy at once
  file mkdir $copy_dir
  set copy $copy_dir/[file tail $lib]
  set out [open $copy.[pid] w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  file rename -force $copy.[pid] $copy
  puts "handoff_sdc: $dropped clock gate arcs freed in $lib"
  return $copy
}

# Every corner in one session, so that one reference pin serves them all
define_corners {*}$corners
foreach corner $corners {
  foreach lib $pme_lib_files([dict get {SS slow TT typ FF fast} $corner]) {
    read_liberty -corner $corner [freed_library $lib $level_dir/views/liberty_$corner]
  }
  foreach view [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]] {
    if {$view ne ""} { read_liberty -corner $corner ${view}_$corner.lib }
  }
}
# The final stage's layout as its DEF in final/, which the GDS is streamed from
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $pme_sram_lefs [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $def_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}

set sdc_path [file normalize $sdc_file]
set records {}

# The line of the committed SDC that the current command came from, or 0 when it came
# from elsewhere (the sign-off helper)
proc sdc_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc_path} {
      return [dict get $frame line]
    }
  }
  return 0
}

proc record {command args} {
  set line [sdc_line]
  if {$line > 0} {
    lappend ::records [list $command $line [lmap arg $args { written_argument $arg }]]
  }
  uplevel 1 [list ::handoff_real::$command {*}$args]
}

# The timer finds an exception's file and line in the frames itself, and stumbles over the
# wrappers' frames
proc ::sta::sdc_filename {} { return $::sdc_path }
proc ::sta::sdc_file_line {} { return [sdc_line] }

namespace eval ::handoff_real {}
foreach command $recorded_commands {
  rename ::$command ::handoff_real::$command
  interp alias {} ::$command {} record $command
}

# Object names: buses whose every bit is listed are written as BUS[*]
set port_bits {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict lappend port_bits $bus $name
  }
}

proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} { return $kind }
  return ""
}

proc port_patterns {ports} {
  set names [lmap port $ports { get_full_name $port }]
  set patterns {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict exists $::port_bits $bus]} {
      set missing [lmap bit [dict get $::port_bits $bus] { expr {$bit in $names ? [continue] : $bit} }]
      if {![llength $missing]} {
        if {"$bus\[*\]" ni $patterns} { lappend patterns "$bus\[*\]" }
        continue
      }
    }
    lappend patterns $name
  }
  return $patterns
}

# One argument as SDC text: object lists become queries by name
proc written_argument {arg} {
  if {[catch {llength $arg} count] || $count == 0} { return $arg }
  set kinds [lsort -unique [lmap word $arg { object_kind $word }]]
  if {"" in $kinds} { return $arg }
  if {[llength $kinds] != 1} { error "handoff_sdc: objects of several kinds in one argument: $kinds" }
  switch [lindex $kinds 0] {
    Port { set query get_ports; set names [port_patterns $arg] }
    Pin { set query get_pins; set names [lmap object $arg { get_full_name $object }] }
    Clock { set query get_clocks; set names [lmap object $arg { get_name $object }] }
    Instance { set query get_cells; set names [lmap object $arg { get_full_name $object }] }
    Net { set query get_nets; set names [lmap object $arg { get_full_name $object }] }
    LibertyCell { set query get_lib_cells; set names [lmap object $arg { string cat */ [get_name $object] }] }
    default { error "handoff_sdc: no SDC query for objects of kind $kinds" }
  }
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} { error "handoff_sdc: $name cannot stand in braces" }
  }
  return "\[$query {[wrapped [lsort -unique -dictionary $names]]}\]"
}

# Names joined by spaces, in lines of about 90 characters
proc wrapped {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 90} {
      lappend lines $line
      set line $name
    } else {
      set line [string trim "$line $name"]
    }
  }
  lappend lines $line
  return [join $lines " \\\n    "]
}

# Evaluate the committed SDC as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# The comment that explains a line: the block of comment lines right above it, or above
# the loop or condition that holds it, or above the variables that it uses
set source [open $sdc_file]
set sdc_lines [split [read $source] "\n"]
close $source
proc comment_above {line} {
  set found {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::sdc_lines $index]]
    if {[string match "#*" $text]} {
      set found [linsert $found 0 $text]
    } elseif {$found eq "" && ([regexp {\{$} $text] || [regexp {^(set|source)\s} $text])} {
      continue
    } else {
      break
    }
  }
  return $found
}

set written {}
set exceptions_without_reason {}
set last_line 0
set reference_pins {}
foreach record $records {
  lassign $record command line arguments
  if {$line != $last_line} {
    set comment [comment_above $line]
    if {$command in $exception_commands && $comment eq ""} {
      lappend exceptions_without_reason "$sdc_file:$line $command"
    }
    if {$comment ne ""} {
      lappend written "" {*}$comment
    } elseif {$last_line == 0 || $line != $last_line + 1} {
      lappend written ""
    }
  }
  set last_line $line
  lappend written [join [concat $command $arguments]]
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    dict set reference_pins $clock [lindex $arguments $at+1]
  }
}
if {[llength $exceptions_without_reason]} {
  error "handoff_sdc: exceptions without a comment above them: [join $exceptions_without_reason {, }]"
}

# Reference pins against each corner's mean arrival, from the sign-off helper's own
# measurement of the registers' latencies (seconds)
set pin_notes {}
dict for {clock query} $reference_pins {
  regexp {\{(.*)\}} $query -> pin_name
  lassign [::clock_arrival::measure $clock] name latencies means
  set pin [get_pins $pin_name]
  if {![dict exists $latencies $pin]} {
    error "handoff_sdc: no latency measured at $pin_name"
  }
  set notes {}
  dict for {corner mean} $means {
    set own [dict get $latencies $pin $corner]
    lappend notes [format "%s %.1f ps against a mean of %.1f ps" $corner [expr {$own * 1e12}] [expr {$mean * 1e12}]]
  }
  lappend pin_notes "# $clock: $pin_name at [join $notes {, }]"
}

set out [open $out_file.new w]
puts $out "# Generated by flow/handoff_sdc.tcl from $def_file (the $stage layout), $spef_file and $sdc_file, mode $mode; do not edit."
puts $out "# $design, mode $mode (ps, fF). Stand-alone: no variable, procedure or sourced file."
puts $out "#"
puts $out "# Port budgets count from the register clock pin whose arrival is nearest the mean of the"
puts $out "# clock's registers at every corner of this layout (sign-off's choice with all corners"
puts $out "# loaded). Arrivals on the final layout and its extraction:"
foreach note $pin_notes { puts $out $note }
puts $out ""
puts $out "current_design $design"
foreach line $written { puts $out $line }
puts $out ""
puts $out "# The clock tree is built, so clocks are propagated"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
file rename -force $out_file.new $out_file
puts "handoff_sdc: $out_file ([llength $records] commands)"
