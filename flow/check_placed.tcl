# Gate on a placed level: every endpoint constrained, every constraint matching
# an object, every macro legal and every supply pin on the grid. Exits 1 on a miss.

source $::env(FLOW_DIR)/common.tcl
set stage $::env(CHECK_STAGE)
set misses {}

read_libraries
read_db $level_dir/$stage.odb

# constraints that match nothing
# read_sdc reports an unmatched name as a warning, so the log is searched for it.
set sdc_log $level_dir/$stage.check_sdc.log
set sdc_status [catch {
  sta::redirect_file_begin $sdc_log
  read_sdc $::env(SDC_FILE)
  sta::redirect_file_end
} sdc_error]
if {$sdc_status} {
  catch {sta::redirect_file_end}
  lappend misses "sdc: read_sdc failed: $sdc_error"
}
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    lappend misses "sdc: $line"
  }
}

# unconstrained endpoints and unclocked registers
source $::env(WIRE_RC_FILE)
estimate_parasitics -placement
set setup_log $level_dir/$stage.check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
  -loops -generated_clocks -clock_gating
sta::redirect_file_end
set handle [open $setup_log]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
  foreach line [lrange [split $setup_text "\n"] 0 19] {
    lappend misses "check_setup: $line"
  }
}

# inputs without a delay, but for the asynchronous resets, which are bounded by set_max_delay
set asynchronous_inputs [split $::env(ASYNC_INPUTS)]
set input_log $level_dir/$stage.check_inputs.log
sta::redirect_file_begin $input_log
check_setup -verbose -no_input_delay
sta::redirect_file_end
set handle [open $input_log]
set input_text [read $handle]
close $handle
foreach line [split $input_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || $name in $asynchronous_inputs} {
    continue
  }
  lappend misses "input without delay: $name"
}

# macros inside the core, placed, on the grid and apart
set core [[block] getCoreArea]
set macro_boxes {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend misses "macro: $name is not placed"
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro: $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach value $corners {
    if {$value % $grid != 0} {
      lappend misses "macro: $name is off the manufacturing grid"
      break
    }
  }
  foreach {other other_corners} $macro_boxes {
    lassign $other_corners x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend misses "macro: $name overlaps $other"
    }
  }
  lappend macro_boxes $name $corners
}

# supply pins on the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} grid_error]} {
    lappend misses "grid: $net: $grid_error"
  }
}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend misses "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses] > 0} {
  puts "CHECK FAIL $::env(DESIGN) $stage: [llength $misses] misses"
  exit 1
}
puts "CHECK PASS $::env(DESIGN) $stage"
