# Placed level: slack as the flow reads the SDC and as sign-off's functional mode reads it
# (test inputs held by case analysis), utilization, the Vt mix and the grid's connection

source $::env(FLOW_DIR)/common.tcl
open_stage 9_detail_place
estimate_parasitics -placement

puts "== flow view (test inputs free)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts "== functional view (test inputs held at 0)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout cap slew}
write_endpoint_slacks $level_dir/9_detail_place.func.slack.tsv

report_utilization
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
dict for {vt count} $counts {
  puts [format "Vt %-2s %6d cells %5.1f %%" $vt $count [expr {100.0 * $count / $total}]]
}

# Every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
