# Libraries, level views and figure reporting for the measurement scripts

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
  return $path
}

set tech_dir [setting TECH_DIR build/tech]
source [readable $tech_dir/tech.tcl]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]

# Library set of each corner
set corner_sets {SS slow TT typ FF fast}

proc read_kit_lefs {block_lefs} {
  global platform_dir pme_sram_lefs
  read_lef [readable $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    read_lef [readable $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach lef [concat $pme_sram_lefs $block_lefs] {
    read_lef [readable $lef]
  }
}

proc read_corner_libraries {corner} {
  global corner_sets pme_lib_files
  if {![dict exists $corner_sets $corner]} {
    error "unknown corner $corner (one of [dict keys $corner_sets])"
  }
  foreach lib $pme_lib_files([dict get $corner_sets $corner]) {
    read_liberty [readable $lib]
  }
}

# Both levels' final netlists, linked at the top with their hierarchy, and each level's parasitics; the
# partition's file is read once for every instance of it
proc read_flat_design {} {
  set top_netlist [readable [setting TOP_NETLIST build/pme_top/12_route.v]]
  read_verilog [readable [setting POD_NETLIST build/pme_pod/12_route.v]]
  read_verilog $top_netlist
  link_design -hier pme_top
  set pods [pod_instances $top_netlist]
  if {[llength $pods] != 4} {
    error "expected four pme_pod instances, found [llength $pods]"
  }
  read_spef [readable [setting TOP_SPEF build/pme_top/12_route.spef]]
  set pod_spef [readable [setting POD_SPEF build/pme_pod/12_route.spef]]
  foreach pod $pods {
    read_spef -path $pod $pod_spef
  }
  return $pods
}

# Partition instances, as the top netlist names them
proc pod_instances {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*pme_pod\s+(\S+)\s*\(} $text] {
    lappend names $name
  }
  return [lsort $names]
}

# One line per figure, then its verdict against the limit
set figure_misses 0
set figure_count 0

# A limit is a maximum, or a list {low high} for a band, whose high end may be empty
proc figure {name value limit} {
  global figure_misses figure_count
  incr figure_count
  set value [format %.2f $value]
  puts "FIGURE $name $value"
  if {[llength $limit] == 2} {
    lassign $limit low high
    if {$high eq ""} {
      set met [expr {$value >= $low}]
      set relation "at least $low"
    } else {
      set met [expr {$value >= $low && $value <= $high}]
      set relation "within $low to $high"
    }
  } else {
    set met [expr {$value <= $limit}]
    set relation "at most $limit"
  }
  if {$met} {
    puts "PASS $name: $value, $relation"
  } else {
    puts "FAIL $name: $value, $relation"
    incr figure_misses
  }
}

proc finish_figures {} {
  global figure_misses figure_count
  if {$figure_count == 0} {
    puts "FAIL no figure was measured"
    exit 1
  }
  if {$figure_misses > 0} {
    puts "FAIL $figure_misses of $figure_count figures miss their limits"
    exit 1
  }
  puts "PASS all $figure_count figures within their limits"
}
