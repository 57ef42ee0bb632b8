# Picture of a level, from its placed DEF or the one that DEF_FILE names

set platform_dir $::env(PLATFORM_DIR)
source $::env(TECH_DIR)/tech.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $pme_sram_lefs [split $::env(BLOCK_LEFS)]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$::env(LEVEL_DIR)/9_detail_place.def"}]

# um a pixel
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(IMAGE)
