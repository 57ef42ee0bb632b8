# Clock insertion and skew of clk, measured flat over both levels at SS (late arrivals of
# the rising edge at every sink: flop and SRAM clock pins, clock gates left out)

source [file join [file dirname [info script]] views.tcl]

# Limits of the specification, in ps
set limit_insertion_top 595
set limit_insertion_pod 350
set limit_skew_pod 80
set limit_skew_overall 100

read_corner_libraries SS
set pods [read_flat_design]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
read_sdc [readable [setting TOP_SDC constraints/pme_top_func.sdc]]
set_propagated_clock [all_clocks]

# Sink arrivals, by partition instance or the top
set arrivals [dict create top {}]
foreach pod $pods {
  dict set arrivals $pod {}
}
foreach pin [all_registers -clock [get_clocks clk] -rise_clock clk -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set owner top
  set name [get_full_name $pin]
  foreach pod $pods {
    if {[string match $pod/* $name]} {
      set owner $pod
    }
  }
  dict lappend arrivals $owner $arrival
}

# Insertion from the clk port and overall skew
set all {}
dict for {owner values} $arrivals {
  if {[llength $values] == 0} {
    error "no clk sink found in $owner"
  }
  set all [concat $all $values]
}
set all [lsort -real $all]
puts "clk sinks: [llength $all]"
figure clock_insertion_ps [lindex $all end] $limit_insertion_top
figure clock_skew_overall_ps [expr {[lindex $all end] - [lindex $all 0]}] $limit_skew_overall

# Per partition, from the partition's clock pin: the arrival at the first cell inside it
foreach pod $pods {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $pod/clk] -filter "direction == input"] {
    if {[string match $pod/* [get_full_name $pin]] && [llength [split [get_full_name $pin] /]] == 3} {
      lappend entry [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $entry] == 0} {
    error "no cell behind the clock pin of $pod"
  }
  set pin_arrival [lindex [lsort -real $entry] 0]
  set values [lsort -real [dict get $arrivals $pod]]
  set name [lindex [split $pod /] end]
  puts [format "%s: %d sinks, clock pin reached at %.1f ps" $name [llength $values] $pin_arrival]
  figure clock_insertion_${name}_ps [expr {[lindex $values end] - $pin_arrival}] $limit_insertion_pod
  figure clock_skew_${name}_ps [expr {[lindex $values end] - [lindex $values 0]}] $limit_skew_pod
}

finish_figures
