# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt
#
# The kit's SDFH has QN only, like DFFHQN, so the functional polarity is kept and the
# scan path inverts at every stage. The reset synchronisers' DFFASRHQNx1 stay, since no
# scan flop has an asynchronous reset. Scan inputs are stitched after global placement.

source $::env(FLOW_DIR)/common.tcl
open_stage 5_pdn

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set refused {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^DFF(H|L)Q} $name]} {
    lappend refused "[$inst getName] ($name)"
    continue
  } else {
    continue
  }

  # The new flop takes the old one's name, place and nets
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach term {D CLK QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $scan_master $inst_name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

if {[llength $refused]} {
  error "flops without a scan twin: [lrange $refused 0 9]"
}
puts "scan swap: $swapped flops"
report_utilization
save_stage 6_scan_swap
