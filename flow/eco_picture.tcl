# Picture of the ECO region: every cell that the start layout does not have is highlighted

set platform_dir $::env(PLATFORM_DIR)
source $::env(TECH_DIR)/tech.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $pme_sram_lefs [split $::env(BLOCK_LEFS)]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF_FILE)

# Component names of the start layout
set start {}
set file [open $::env(START_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start $name 1
  }
}
close $file

set new 0
set xs {}
set ys {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [string match FILLER* $name]} continue
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  incr new
}
puts "eco picture: $new new cells highlighted"

# The region around the new cells, with a margin of 10 um
set units [[ord::get_db_block] getDbUnitsPerMicron]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set area [list [expr {[lindex $xs 0] / double($units) - 10}] [expr {[lindex $ys 0] / double($units) - 10}] \
  [expr {[lindex $xs end] / double($units) + 10}] [expr {[lindex $ys end] / double($units) + 10}]]
# the cells stand out with the routing layers hidden
gui::set_display_controls "Layers/*" visible false
save_image -area $area -resolution 0.15 $::env(IMAGE)
exit
