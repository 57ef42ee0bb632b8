# Extra layout steps of the 1.0 GHz speed grade's top, run at the stage scripts' hooks

# Clock gates in the clock tree's Vt. The clock gate wrapper instantiates the RVT cell,
# whose enable setup at SS is about 15 ps longer than the LVT cell's. At 1.000 ns the
# enables that the tier ready inputs drive are short by about that much, and the LVT cell
# is the Vt of every other cell in the clock tree.
proc step_before_global_place {} {
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $name -> size]} continue
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "no LVT cell for clock gate $name"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "clock gates in LVT: $swapped"
}

# Logic behind the tier ready inputs, placed between its port and what it drives. Each
# ready input reaches registers and clock gates in the same cycle, with the controller's
# 400 or 550 ps already spent, and the placer had pulled that logic towards its other
# inputs, up to 270 um from the port. Each cell of such a cone moves to the midpoint of
# its port and the centroid of the registers and clock gates that it drives; detailed
# placement then legalizes. Spacing the cells by their logic depth instead gave each gate
# a long wire to drive and was 30 ps worse on the LPDDR5X merge queues.
#
# The clock gates that such a cone enables are clocked about 200 ps ahead of their
# registers, at the root of their gated branch, so they lose that much of the port's
# budget, which counts from the registers' mean clock arrival. They take the SLVT cell,
# whose enable setup is about 10 ps shorter than the LVT cell's.
proc step_after_global_place {} {
  set ports [get_ports {hbm_req_ready hbm_srd_ready hbm_swr_ready lp_req_ready lp_srd_ready lp_swr_ready}]
  set moved 0
  set gates {}
  foreach port $ports {
    set bterm [[block] findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cone 0
    foreach cell [get_fanout -from $port -flat -only_cells] {
      set inst [[block] findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        continue
      }
      if {[sequential_or_gate $cell]} continue
      set ends [ends_of $cell]
      if {![llength $ends]} continue
      lassign [centroid $ends] end_x end_y
      set x [expr {round(($port_x + $end_x) / 2.0)}]
      set y [expr {round(($port_y + $end_y) / 2.0)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr cone
    }
    puts "ready cone of [get_full_name $port]: $cone cells placed"
    incr moved $cone
  }
  puts "ready cones: $moved cells placed"

  foreach inst [lsort -unique $gates] {
    set name [[$inst getMaster] getName]
    regexp {^(ICGx[0-9]+)_ASAP7_75t_} $name -> size
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    puts "clock gate [$inst getName] in SLVT"
  }
}

# Useful skew for the registers that a tier ready input reaches. The port's budget counts
# from the late clock arrival at the constraints' reference register, and a capturing
# register is timed at its early arrival, 5% less over a 450 ps tree: the LPDDR5X merge
# queues' read-side registers lost 60 to 70 ps so, behind five levels of logic from
# lp_req_ready, while most of the paths that they start had 100 ps and more to spare. On the
# global routes, after their first repair, every such register within 20 ps of the data
# margin gets a clock buffer of its own on its leaf net, which clocks it about 25 ps later,
# where the paths that it starts keep the margin and 5 ps after that shift and where it
# stays within sign-off's window around the mean clock arrival; a second buffer follows
# where one is not enough, and then a repair of the whole design.
proc step_after_route_repair {} {
  global pme_clock_buffers
  set limit [expr {[data_margin global_route] + 20}]
  set keep [expr {[data_margin global_route] + 30}]
  set ports [get_ports {hbm_req_ready hbm_srd_ready hbm_swr_ready lp_req_ready lp_srd_ready lp_swr_ready}]
  set registers {}
  foreach end [get_fanout -from $ports -flat -only_cells -endpoints_only] {
    set inst [[block] findInst [get_full_name $end]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend registers $end
  }

  # A register still short after one buffer gets a second one. Sign-off holds every register
  # on a port path within 50 ps of the mean clock arrival, so a register is shifted only
  # while it arrives at most 15 ps after the mean.
  set count 0
  foreach round {1 2} {
    set arrivals [register_clock_arrivals clk SS]
    lassign [summary [dict values $arrivals]] low high mean
    set leaves [dict create]
    foreach register $registers {
      set clock_name [get_full_name $register]/CLK
      if {![dict exists $arrivals $clock_name] || [dict get $arrivals $clock_name] > $mean + 15} continue
      set capture [get_property [get_pins [get_full_name $register]/D] slack_max]
      if {$capture >= $limit} continue
      set launched [find_timing_paths -from $register -path_delay max]
      if {![llength $launched]} continue
      set launch [get_property [lindex $launched 0] slack]
      puts [format "ready skew %d: %s capture %.1f ps, launch %.1f ps" $round [get_full_name $register] $capture $launch]
      if {$launch < $keep} continue
      set clock_pin [get_pins $clock_name]
      dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    dict for {net pins} $leaves {
      incr count
      set name ready_skew_$count
      insert_buffer -buffer_cell [lindex $pme_clock_buffers 0] -load_pins $pins \
        -buffer_name $name -net_name $name
      puts "ready skew $round: [llength $pins] registers of $net behind $name"
    }
    estimate_parasitics -global_routing
  }
  puts "ready skew: $count clock buffers"

  # The shifted registers' paths onwards and the ports' reference move with them. The
  # repair aims every end at the data margin, which the clock gate enables from the ready
  # inputs cannot reach (their own margin is 35 ps), and a repair that goes by the worst end
  # then stops there: it left the reset gating of the HBM3 handshake outputs, wired across
  # half the band from the core reset synchroniser, 9 ps short. This one also closes the
  # ends that are within reach.
  set_opt_config -close_reachable 1
  repair_timing -setup -skip_pin_swap -setup_margin [expr {[setup_margin global_route] + 5}]
}

proc sequential_or_gate {cell} {
  set master [get_property $cell ref_name]
  return [expr {[string match ICG* $master] || [get_property [get_lib_cells -of_objects $cell] is_sequential]}]
}

# Registers and clock gates that a cell's outputs reach in the same cycle
proc ends_of {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set ends {}
  foreach end [get_fanout -from $outputs -flat -only_cells -endpoints_only] {
    set inst [[block] findInst [get_full_name $end]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend ends $inst
    }
  }
  return $ends
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
