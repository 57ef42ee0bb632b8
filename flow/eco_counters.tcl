# Tier request counter ECO on the routed top of release 1.1. The netlist change derived
# by flow/eco_derive.py is applied to the routed database: start cells that nothing reads
# any more are removed, new cells are placed in free sites near their connections, and
# only new and touched nets are routed again. No start cell moves.

source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/route_settings.tcl

# Start: the frozen top's final database
read_corner_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(WIRE_RC_FILE)
set_layer_rc_upper
set_clock_wire_rc
set_dont_use [concat $pme_dont_use $pme_hold_buffers]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_EDITS)

set db [ord::get_db]
set report [open $level_dir/14_counters.report.txt w]
proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Where every start cell stands and what every start net connects, to show afterwards
# that no start cell moved and to route again only the nets that changed
set start_places {}
foreach inst [[block] getInsts] {
  if {[string match FILLER* [$inst getName]]} continue
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# New cells at their derived places; the legaliser moves them to free sites
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend added $inst
}
note "cells added from the netlist change: [llength $added]"

# A port's signal is taken behind the buffers that the layout added at the port, from
# the buffer tree's net whose driver is nearest to the new load, among those that stay
# within the fanout of the tree's own leaves
set pme_port_tree_fanout 24
proc behind_port {port load} {
  global pme_port_tree_fanout
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set frontier [list [$bterm getNet]]
  set candidates {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend candidates [$output getNet]
          lappend frontier [$output getNet]
        }
      }
    }
  }
  if {![llength $candidates]} {
    error "port $port has no buffer behind it"
  }
  set best ""
  foreach net $candidates {
    if {[llength [$net getITerms]] > $pme_port_tree_fanout} continue
    set gap [distance [centre [driver_inst $net]] [centre $load]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "every net behind port $port has $pme_port_tree_fanout loads or more"
  }
  return $best
}

proc tie_net {value load} {
  set best ""
  foreach inst [[block] getInsts] {
    if {![string match "TIE[expr {$value ? {HI} : {LO}}]*" [[$inst getMaster] getName]]} continue
    set gap [distance [centre $inst] [centre $load]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "no tie cell"
}

proc reference_net {kind value load} {
  switch $kind {
    new {
      set net [[block] findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $value]
      }
      return $net
    }
    old {
      set net [[block] findNet $value]
      if {$net eq "NULL"} {
        error "no net $value in the start layout"
      }
      return $net
    }
    port { return [behind_port $value $load] }
    tie { return [tie_net $value $load] }
  }
  error "unknown reference $kind"
}

foreach connection $eco_connections {
  lassign $connection name pin kind value
  set inst [find_inst $name]
  set net [reference_net $kind $value $inst]
  [$inst findITerm $pin] connect $net
  if {$kind eq "port"} {
    note "port $value reaches $name/$pin through [[driver_inst $net] getName] ([[[driver_inst $net] getMaster] getName])"
  }
}

# Start inputs whose function changed take the new nets
foreach connection $eco_rewired {
  lassign $connection name pin kind value
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  set net [reference_net $kind $value [$iterm getInst]]
  $iterm connect $net
}
note "start inputs given a new net: [llength $eco_rewired]"

# Start cells that nothing reads any more, and the nets they leave empty
set removed {}
set left_nets {}
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set left_nets [[$iterm getNet] getName] 1
    }
  }
  lappend removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $left_nets] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
note "start cells removed, no longer read: [llength $removed]; nets left empty and removed: $emptied"

# Every input of a new cell and of a rewired start pin is driven; the clock pins and
# the scan pins are joined below
proc driven {net} {
  if {[driver_inst $net] ne "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm getNet] eq "NULL" || ![driven [$iterm getNet]]} {
      error "new cell input [$inst getName]/[[$iterm getMTerm] getName] is not driven"
    }
  }
}
foreach connection $eco_rewired {
  set iterm [[find_inst [lindex $connection 0]] findITerm [lindex $connection 1]]
  if {![driven [$iterm getNet]]} {
    error "rewired input [lindex $connection 0]/[lindex $connection 1] is not driven"
  }
}

# Scan enable of the new flops and clock gates, behind the port's buffers
set scan_enabled 0
foreach inst $added {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} continue
  set net [behind_port scan_en $inst]
  $se connect $net
  incr scan_enabled
}
note "scan enable joined on $scan_enabled new cells"

# Legalisation moves only the new cells: every start cell is held in place as FIRM,
# which the legaliser never moves, and given its own status back afterwards
# New cells get a site of room on each side, since they go into the band, whose
# routing the swap buses already fill
proc legalise {} {
  global start_places
  set held {}
  set new_cells {}
  foreach inst [[block] getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
      lappend new_cells [get_cells -quiet [$inst getName]]
      continue
    }
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
  set_placement_padding -instances $new_cells -left 1 -right 1
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

# The new clock gates stand next to the EPOCH_CYCLES gate and take the clock net that
# clocks it, so that the counters are clocked as that register is
set epoch_gate [find_inst u_registers.u_epoch_gate.u_icg]
set epoch_clock [[$epoch_gate findITerm CLK] getNet]
set gates {}
foreach clock $eco_clocks {
  lassign $clock name source
  set inst [find_inst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    lassign [centre $epoch_gate] x y
    $inst setLocation $x $y
    [$inst findITerm CLK] connect $epoch_clock
  }
}
legalise

# Flops clocked by a new gate, by gate
set gated {}
set ungated {}
foreach clock $eco_clocks {
  lassign $clock name source
  set inst [find_inst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {$source eq "port"} {
    lappend ungated $inst
  } else {
    dict lappend gated $source $inst
  }
}

# Clock buffers below a gate's output, as {buffer {children}} with the flops they clock
proc clock_subtree {net} {
  set buffers {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [clock_subtree [$output getNet]] children count
          lappend buffers [list $inst $children $count]
          incr flops $count
        }
      }
    } else {
      incr flops
    }
  }
  return [list $buffers $flops]
}

# Copies the subtree below one net onto another: each buffer again, of the same cell,
# with the new flops shared out in the proportions of the original's sinks. A copy that
# drives buffers stands where the original stands from its own driver, so that the
# gate's short first wire is kept; a copy that drives flops stands at their middle.
proc copy_subtree {buffers net flops prefix driver source_driver} {
  global added
  if {![llength $buffers]} {
    foreach flop $flops {
      [$flop findITerm CLK] connect $net
    }
    return
  }
  set total 0
  foreach buffer $buffers {
    incr total [lindex $buffer 2]
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list $flop [lindex [centre $flop] $axis]]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend sorted [lindex $item 0]
  }
  set start 0
  set index 0
  foreach buffer $buffers {
    lassign $buffer source children count
    set share [expr {$index == [llength $buffers] - 1 ? [llength $sorted] - $start : round(double($count) * [llength $flops] / $total)}]
    set group [lrange $sorted $start [expr {$start + $share - 1}]]
    incr start $share
    set name ${prefix}_$index
    set copy [odb::dbInst_create [block] [$source getMaster] $name]
    set output_net [odb::dbNet_create [block] ${name}_net]
    $output_net setSigType CLOCK
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $output_net
      }
    }
    set x 0
    set y 0
    foreach flop $group {
      lassign [centre $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    if {[llength $children]} {
      lassign [$driver getLocation] driver_x driver_y
      lassign [$source getLocation] source_x source_y
      lassign [$source_driver getLocation] origin_x origin_y
      $copy setLocation [expr {$driver_x + $source_x - $origin_x}] [expr {$driver_y + $source_y - $origin_y}]
    } elseif {[llength $group]} {
      $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    }
    $copy setPlacementStatus PLACED
    lappend added $copy
    note "clock buffer $name ([[$source getMaster] getName]) copies [$source getName] and clocks [llength $group] flops"
    copy_subtree $children $output_net $group $name $copy $source
    incr index
  }
}

lassign [clock_subtree [[$epoch_gate findITerm GCLK] getNet]] epoch_buffers epoch_sinks
note "EPOCH_CYCLES gate subtree: [llength $epoch_buffers] first-level buffers over $epoch_sinks flops"
foreach gate $gates {
  set gate_name [$gate getName]
  set net [[$gate findITerm GCLK] getNet]
  $net setSigType CLOCK
  set prefix eco_clkbuf_[string map {. _} [regsub {\.u_icg$} $gate_name {}]]
  copy_subtree $epoch_buffers $net [dict get $gated $gate_name] $prefix $gate $epoch_gate
}

# The first cell above a clock net that is not a buffer, or the port
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Ungated new flops join the nearest leaf buffer of the clk tree: a buffer that clocks
# scan flops straight from the clk port
set leaves {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set driver [driver_inst $net]
  if {$driver ne "NULL" && [is_buffer $driver] && [clock_source $net] eq "port clk"} {
    dict set leaves [$net getName] $driver
  }
}
foreach flop $ungated {
  set best ""
  dict for {name driver} $leaves {
    set gap [distance [centre $driver] [centre $flop]]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  set net [[block] findNet $best]
  [$flop findITerm CLK] connect $net
  note "[$flop getName] joins leaf [[dict get $leaves $best] getName] ([expr {$best_gap / 1000.0}] um away)"
}
legalise

# Scan: each group of new flops runs in front of the nearest flop of a clk chain
set chain_of {}
set chain_file [open $::env(START_SCAN_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
    continue
  }
  if {[string trim $line] ne ""} {
    dict set chain_of [string trim $line] [list $chain $clock]
  }
}
close $chain_file

proc qn_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$flop getName]_qn]
    [$flop findITerm QN] connect $net
  }
  return $net
}

set groups [dict values $gated]
foreach flop $ungated {
  lappend groups [list $flop]
}
foreach group $groups {
  set x 0
  set y 0
  foreach flop $group {
    lassign [centre $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set middle [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  set best ""
  dict for {name chain} $chain_of {
    if {[lindex $chain 1] ne "clk"} continue
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $added $inst] >= 0} continue
    set gap [distance [centre $inst] $middle]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  # the group runs from its flop farthest from the chain flop to its nearest
  set keyed {}
  foreach flop $group {
    lappend keyed [list $flop [distance [centre $flop] [centre $best]]]
  }
  set order {}
  foreach item [lsort -integer -decreasing -index 1 $keyed] {
    lappend order [lindex $item 0]
  }
  set scan_in [$best findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [qn_net $flop]
  }
  $scan_in connect $previous
  set chain [dict get $chain_of [$best getName]]
  note "scan: [llength $order] flops join chain [lindex $chain 0] ([lindex $chain 1]) ahead of [$best getName]"
}

# Hold repair may shift a start cell by a site to make room for a buffer: every start
# cell goes back to its place, and the legaliser then moves the new cells instead
proc restore_start {} {
  global start_places
  set restored 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "repair resized the start cell $name"
    }
  }
  if {$restored} {
    note "start cells put back after repair: $restored"
  }
}

# Nets whose connections differ from the start's
proc changed_nets {} {
  global start_nets
  set changed {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    lappend changed $net
  }
  return $changed
}

# Repair may buffer and size only new cells and the nets that the change touched; start
# cells and untouched start nets are held
proc hold_start {value} {
  global start_places start_nets held_nets
  foreach inst [[block] getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  if {$value} {
    set held_nets {}
    set changed {}
    foreach net [changed_nets] {
      dict set changed [$net getName] 1
    }
    foreach net [[block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $changed [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  } else {
    foreach net $held_nets {
      $net setDoNotTouch 0
    }
  }
}

# Repair on placement wires, aiming at the placement margin, as the frozen flow does
legalise
estimate_parasitics -placement
report_stage counters_placed
hold_start 1
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap -setup_margin [setup_margin placement]
repair_hold [route_setting hold_margin]
hold_start 0
restore_start
legalise


# Global route of the changed nets, then repair on its wires at the global-route margin
proc clear_changed_wires {} {
  set count 0
  foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
clear_changed_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_stage counters_routed_globally
global_route -start_incremental
hold_start 1
repair_timing -setup -skip_pin_swap -setup_margin [setup_margin global_route]
repair_hold [route_setting hold_margin]
hold_start 0
restore_start
legalise
estimate_parasitics -global_routing
report_stage counters_repaired
set repair_cells 0
foreach inst [[block] getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    incr repair_cells
  }
}
note "cells added by repair: $repair_cells"

# Fill, then route every net whose connections changed
filler_placement $pme_fill_cells
global_connect
check_placement -verbose

set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  if {[dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
    note "start cell moved or changed: $name"
  }
}
note "start cells moved or resized: $moved"
note "nets new or changed, routed again: [clear_changed_wires]"
global_route -end_incremental
detailed_route -output_drc $level_dir/14_counters.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit [route_setting route_time_limit] -verbose 1
set violations [detailed_route_num_drvs]

note "router violations: $violations"
set antennas [check_antennas -report_file $level_dir/14_counters.antenna.rpt]
set opens [check_wiring]
if {![design_is_routed]} {
  puts "eco: some nets are not routed"
}

save_stage 14_counters
write_verilog -remove_cells $pme_fill_cells $level_dir/14_counters.v

# Where the new cells sit
set xs {}
set ys {}
foreach inst $added {
  lassign [centre $inst] x y
  lappend xs [microns $x]
  lappend ys [microns $y]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
note "new cells lie within x [lindex $xs 0] to [lindex $xs end] um, y [lindex $ys 0] to [lindex $ys end] um"
foreach line $removed {
  puts $report "removed $line"
}
close $report

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/14_counters.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $level_dir/14_counters.spef
}
report_check_types -max_slew -max_capacitance -violators -scene SS
report_clock_arrivals $level_dir/14_counters.clock.tsv
check_clock_trees [expr {[route_setting clock_slew_limit] * (1.0 - [route_setting eco_slew_margin] / 100.0)}]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_stage counters [list violations $violations antenna $antennas wiring_faults $opens]
write_endpoint_slacks $level_dir/14_counters.slack.tsv
