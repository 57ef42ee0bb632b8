# Bad floorplan case: the partition's clock pin moved from the south edge to the north
# edge. The floorplan check must fail on it (pin_sides and clock_pin).

source $::env(TECH_DIR)/tech.tcl
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $pme_sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x0 [expr {$die_top - $height}] $x1 $die_top
  }
}
write_def $::env(BAD_DEF_FILE)
