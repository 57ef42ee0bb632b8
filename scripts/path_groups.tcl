# Worst slack and failing endpoints per path group of one routed level, with clk at PERIOD_PS

# The build read, and its technology set-up unless TECH_DIR names another
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
if {![info exists ::env(TECH_DIR)]} {
  set ::env(TECH_DIR) $build/tech
}
source [file join [file dirname [info script]] views.tcl]

set level [setting LEVEL pme_pod]
set corner [setting CORNER SS]
set period [setting PERIOD_PS 1000]
set report_file [setting REPORT_FILE path_groups_${level}_${corner}_${period}.rpt]

# Setup is judged at SS, hold at FF
set checks {SS max FF min}
if {![dict exists $checks $corner]} {
  error "corner $corner has no check here (one of [dict keys $checks])"
}
set check [dict get $checks $corner]
set kind [dict get {max setup min hold} $check]

# Each level's module, final netlist, functional constraints and partition views. A top reads
# the views of the partition built beside it (LEVEL_FOLDER/pme_pod/views) unless BLOCK_LEF
# names another LEF, with the Liberty views beside that LEF.
set levels {
  pme_pod {
    module pme_pod netlist pme_pod/12_route.v sdc constraints/pme_pod_func.sdc block_views no
  }
  pme_top {
    module pme_top netlist pme_top/13_eco.v sdc constraints/pme_top_func.sdc block_views yes
  }
  pme_top_eco {
    module pme_top netlist pme_top_eco/14_counters.v sdc constraints/pme_top_func.sdc block_views yes
  }
  pme_pod_1ghz {
    module pme_pod netlist 1ghz/pme_pod/12_route.v sdc constraints/pme_pod_1ghz_func.sdc block_views no
  }
  pme_top_1ghz {
    module pme_top netlist 1ghz/pme_top/13_eco.v sdc constraints/pme_top_1ghz_func.sdc block_views yes
  }
  pme_pod_t128 {
    module pme_pod netlist t128/pme_pod/12_route.v sdc constraints/pme_pod_t128_func.sdc block_views no
  }
  pme_top_t128 {
    module pme_top netlist t128/pme_top/13_eco.v sdc constraints/pme_top_func.sdc block_views yes
  }
}
if {![dict exists $levels $level]} {
  error "unknown level $level (one of [dict keys $levels])"
}
set design [dict get $levels $level]

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}

# A partition port's name, without the instance and the bit
proc port_of {pin} {
  return [regsub {\[\d+\]$} [regsub {^u_pod\d+/} [pin_name $pin] {}] {}]
}

# The group of an endpoint, from its name and its worst path's startpoint; the first rule that
# matches wins, so every endpoint falls into exactly one group
proc pod_group {start end} {
  if {[is_port $end] || [is_port $start]} { return ports }
  if {[regexp {/ENA$} $end]} { return clock_gate_enables }
  if {[string match u_tracker.* $end]} { return tracker_match_and_update }
  # The lookup registers loaded from the word read at the previous edge; the stage and head
  # registers load the request beside the read
  if {[regexp {^u_lookup\.(output_data|held_location|access_page|xlt_valid|credits_)} $end]} {
    return table_word_select
  }
  if {[string match u_sequencer.* $end]} { return sequencer }
  return other
}

proc top_group {start end} {
  if {[is_port $start] && [string match *_ready $start]} { return tier_ready_inputs }
  if {[is_port $end] || [is_port $start]} { return ports }
  if {[regexp {/ENA$} $end]} { return clock_gate_enables }
  if {[regexp {^u_registers\.(hbm|lp)_requests\[} $end]} { return tier_request_counters }
  if {[regexp {^u_apb_target\.response_(rdata|error)} $end]} { return register_read_multiplexer }
  if {[regexp {^u_copy\.u_(hbm_to_lp|lp_to_hbm)\.((in|staged|swr)_data\[|\S*u_macro/wd_in)} $end]} {
    return band_swap_data
  }
  if {[regexp {^u_pod\d+/} $end] || [regexp {^u_pod\d+/} $start]} { return partition_pins }
  return other
}

set group_names [dict create \
  pme_pod {tracker_match_and_update table_word_select sequencer ports clock_gate_enables other} \
  pme_top_eco {tier_request_counters register_read_multiplexer band_swap_data tier_ready_inputs ports
    partition_pins clock_gate_enables other}]
foreach derived {pme_pod_1ghz pme_pod_t128} {
  dict set group_names $derived [dict get $group_names pme_pod]
}
foreach derived {pme_top_1ghz pme_top_t128} {
  dict set group_names $derived [dict get $group_names pme_top_eco]
}
# The frozen top has no tier request counters
dict set group_names pme_top [lsearch -all -inline -not [dict get $group_names pme_top_eco] tier_request_counters]

proc report_text {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

proc clock_uncertainties {} {
  set file [file join [file dirname $::report_file] .$::level.$::corner.$::period.sdc]
  write_sdc -no_timestamp $file
  set lines [lsearch -all -inline [split [read [set channel [open $file]]] \n] set_clock_uncertainty*]
  close $channel
  file delete $file
  return $lines
}

# Worst path to each endpoint, over every path group of the timer
proc worst_by_endpoint {side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set end [pin_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [pin_name [get_property $path startpoint]] [get_property $path endpoint]]
    }
  }
  return $worst
}

# One line of stages: the start with its arrival, then each cell output and the endpoint with
# its increment, the wire ahead of it included
proc stages {path} {
  set line {}
  set previous {}
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      lappend line "[pin_name $pin] at [format %.1f $arrival]"
    } elseif {$point eq [lindex $points end]} {
      lappend line "[pin_name $pin] [format %.1f [expr {$arrival - $previous}]]"
    } elseif {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
      lappend line "$cell [format %.1f [expr {$arrival - $previous}]]"
    } else {
      continue
    }
    set previous $arrival
  }
  return [join $line ", "]
}

if {[catch {
  set level_folder [file dirname [file dirname [dict get $design netlist]]]
  set view_dir [expr {$level_folder eq "." ? "$build/pme_pod/views" : "$build/$level_folder/pme_pod/views"}]
  set block_lef [setting BLOCK_LEF $view_dir/pme_pod.lef]
  read_kit_lefs [expr {[dict get $design block_views] ? [list [readable $block_lef]] : {}}]
  read_corner_libraries $corner
  if {[dict get $design block_views]} {
    read_liberty [readable [file join [file dirname $block_lef] pme_pod_$corner.lib]]
  }
  read_verilog [readable [setting NETLIST $build/[dict get $design netlist]]]
  link_design [dict get $design module]
  set spef [readable [setting SPEF $build/signoff/$level/parasitics/$corner.spef]]

  # As sign-off: parasitics before the constraints, whose port budgets read the clock arrival,
  # and again after them, so that no net keeps a model reduced before its port load was set
  read_spef $spef
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc [readable [setting SDC [dict get $design sdc]]]
  read_spef $spef
  set_propagated_clock [all_clocks]
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  set annotation [report_text report_parasitic_annotation]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation report"
  }
  set nets [llength [get_nets -hierarchical *]]
  puts "parasitics: $unannotated of $nets nets without parasitics"
  if {$unannotated > $nets / 100} {
    error "$unannotated of $nets nets have no parasitics from $spef"
  }

  # clk again at the given period, with the constraints' uncertainty
  set uncertainty [clock_uncertainties]
  set clock [get_clocks clk]
  set sources [get_property $clock sources]
  puts "clk: [get_property $clock period] ps in the constraints, $period ps here"
  create_clock -name clk -period $period $sources
  set_propagated_clock [get_clocks clk]
  if {[clock_uncertainties] ne $uncertainty} {
    error "the clock uncertainty changed with the new period:\n$uncertainty\n[clock_uncertainties]"
  }
  puts "uncertainty: [join $uncertainty {; }]"
  if {![regexp -- {-setup ([0-9.]+) clk} $uncertainty -> setup_uncertainty]} {
    error "no setup uncertainty on clk"
  }

  # Groups by the worst setup path of each endpoint, or its hold path where it has no setup check
  set setup_worst [worst_by_endpoint max]
  set worst [expr {$check eq "max" ? $setup_worst : [worst_by_endpoint min]}]
  if {[dict size $worst] == 0} {
    error "no $kind path found"
  }
  set procedure [dict get {pme_pod pod_group pme_top top_group} [dict get $design module]]
  set members {}
  dict for {end found} $worst {
    set start [lindex [expr {[dict exists $setup_worst $end] ? [dict get $setup_worst $end] : $found} ] 1]
    dict lappend members [$procedure $start $end] $end
  }

  set report [open $report_file w]
  puts $report "$level, $corner, $kind, clk $period ps"
  close $report
  set listing [open [file rootname $report_file].endpoints.tsv w]
  puts $listing "group\tslack_ps\tstartpoint\tendpoint"
  dict for {group ends} $members {
    foreach end $ends {
      lassign [dict get $worst $end] slack start
      puts $listing "$group\t[format %.1f $slack]\t$start\t$end"
    }
  }
  close $listing
  puts [format "%-28s %10s %8s %9s" "group ($kind, $corner, $period ps)" "worst ps" failing endpoints]
  foreach group [dict get $group_names $level] {
    if {![dict exists $members $group]} {
      error "no $kind endpoint falls into group '$group'"
    }
    set ends [dict get $members $group]
    set slacks [lmap end $ends { lindex [dict get $worst $end] 0 }]
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        incr failing
      }
    }
    set least [tcl::mathfunc::min {*}$slacks]
    puts [format "GROUP %-22s %10.1f %8d %9d" $group $least $failing [llength $ends]]
    set pins [lmap end $ends { lindex [dict get $worst $end] 2 }]
    group_path -name $group -to $pins
  }
  if {[dict size $members] != [llength [dict get $group_names $level]]} {
    error "endpoints fell into groups without a name: [dict keys $members]"
  }

  foreach group [dict get $group_names $level] {
    set paths [find_timing_paths -path_delay $check -path_group $group -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "no $kind path found in group '$group'"
    }
    puts "STAGES $group ([format %.1f [get_property [lindex $paths 0] slack]] ps): [stages [lindex $paths 0]]"
    set report [open $report_file a]
    puts $report "\n==== $group: 10 worst $kind paths"
    close $report
    report_checks -path_delay $check -path_group $group -group_path_count 10 -endpoint_path_count 1 \
      -format full -digits 1 >> $report_file
  }

  # Port budgets, in the partition constraints' terms: time after the mean register clock
  # arrival at which an input reaches the pin, and time before the next one, less the
  # uncertainty, at which an output must have left it. The top reports what its paths take
  # at the partition pins, the partition what its own paths allow.
  if {$check eq "max"} {
    set mean [mean_clock_arrival clk]
    puts "mean register clock arrival: [format %.1f $mean] ps"
    foreach pin [lmap pin [get_pins -quiet u_pod*/clk] { pin_name $pin }] {
      if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} [report_text [list report_arrival $pin]] -> early late]} {
        error "cannot read the clock arrival at $pin"
      }
      puts "clock arrival at $pin: $early to $late ps"
    }
    if {[dict get $design block_views]} {
      set inputs [get_pins -filter "direction == input && name != clk && name !~ scan_*" u_pod*/*]
      set outputs [get_pins -filter "direction == output && name !~ scan_*" u_pod*/*]
      # An endpoint's worst path through any output would hide the other outputs, so each
      # output port is searched alone
      set searches [list input [list -to $inputs]]
      foreach port [lsort -unique [lmap pin $outputs { port_of $pin }]] {
        lappend searches output [list -through [lmap pin $outputs { if {[port_of $pin] ne $port} continue; set pin }]]
      }
      set taken max
    } else {
      set inputs [get_ports -filter "direction == input && name != clk && name !~ scan_*" *]
      set outputs [get_ports -filter "direction == output && name !~ scan_*" *]
      set searches [list input [list -from $inputs] output [list -to $outputs]]
      set taken min
      # The constraints count both input and output delays from the late clock arrival at the
      # register nearest the mean, not from the mean itself. scripts/budget_match.py moves
      # both levels' figures into the constraints' terms by this offset.
      set reference [lindex [at_mean_arrival clk] end]
      if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} [report_text [list report_arrival $reference]] -> early late]} {
        error "cannot read the clock arrival at the constraints' reference register"
      }
      puts [format "REFERENCE %s at %.1f ps, offset %.1f ps from the mean" [pin_name $reference] $late \
        [expr {$late - $mean}]]
    }
    set pins {}
    foreach pin [concat $inputs $outputs] {
      dict set pins [pin_name $pin] 1
    }
    set budgets {input {} output {}}
    foreach {direction search} $searches {
      set paths [find_timing_paths -path_delay max {*}$search -group_path_count 100000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "no path crosses a partition $direction"
      }
      foreach path $paths {
        # The partition pin nearest the top's side of the path
        set points [get_property $path points]
        if {$direction eq "input"} {
          set points [lreverse $points]
        }
        foreach point $points {
          set name [pin_name [get_property $point pin]]
          if {[dict exists $pins $name]} {
            break
          }
        }
        set at_pin [get_property $point arrival]
        # The top's figure comes from its arrival or required time at the pin, the partition's
        # from the arrival or required time that its own path would just meet
        if {$direction eq "input"} {
          set budget [expr {$at_pin - $mean + ($taken eq "min" ? [get_property $path slack] : 0)}]
        } else {
          set required [expr {$at_pin + ($taken eq "max" ? [get_property $path slack] : 0)}]
          set budget [expr {$period + $mean - $setup_uncertainty - $required}]
        }
        set port [port_of [get_property $point pin]]
        set found [list $budget [get_property $path slack] [pin_name [get_property $path startpoint]] \
          [pin_name [get_property $path endpoint]]]
        if {![dict exists $budgets $direction $port]
            || [tcl::mathfunc::$taken $budget [lindex [dict get $budgets $direction $port] 0]] == $budget} {
          dict set budgets $direction $port $found
        }
      }
    }
    set word [dict get {max takes min allows} $taken]
    dict for {direction ports} $budgets {
      foreach entry [lsort -real -decreasing -index 1 [lmap {port found} $ports { list $port [lindex $found 0] }]] {
        set port [lindex $entry 0]
        lassign [dict get $ports $port] budget slack start end
        puts [format "BUDGET %-6s %-18s %s %6.1f ps, slack %6.1f ps, %s to %s" \
          $direction $port $word $budget $slack $start $end]
      }
    }
  }
} message]} {
  puts "Error: $message"
  exit 1
}
