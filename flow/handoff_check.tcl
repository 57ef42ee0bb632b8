# Hand-off timing of one level, mode and corner, read as chip integration reads it: the
# delivered netlist, the kit's Liberty of the corner with the SRAM views, the partition's
# delivered model at the top, the delivered SPEF and the delivered SDC. Fails on any
# warning or error while the SDC is read, and on any finding of check_setup.

set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)
set failures {}

foreach lib [split $::env(LIBS)] {
  if {$lib ne ""} { read_liberty $lib }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)

# Recovery, removal and clock gating checks, as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC must read without a word from the timer
if {[catch { with_output_to_variable sdc_text { read_sdc -echo $::env(SDC_FILE) } } message]} {
  lappend failures "sdc error: $message"
} else {
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend failures "sdc: $line"
    }
  }
}

# No unconstrained endpoint, clockless register, loop or clock conflict
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split [string trim $setup_text] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# Worst setup and hold slack (ps)
set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
set out [open $report_file w]
puts $out "$::env(DESIGN) $::env(MODE) $corner setup $setup hold $hold failures [llength $failures]"
foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out
puts "handoff check: $::env(DESIGN) $::env(MODE) $corner setup $setup ps, hold $hold ps"
foreach failure $failures {
  puts "handoff check: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
