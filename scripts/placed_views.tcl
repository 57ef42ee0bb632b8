# Netlist and estimated parasitics of a placed level, so that the flat scripts can run
# before routing. The SPEF is an estimate from placement, not an extraction.

source [file join [file dirname [info script]] views.tcl]

set block_lefs [setting BLOCK_LEFS ""]
read_kit_lefs $block_lefs
read_corner_libraries SS
foreach lib [setting BLOCK_LIBS ""] {
  read_liberty [readable $lib]
}
read_def [readable $::env(LEVEL_DEF)]
set ::env(SIGNOFF_MODE) func
read_sdc [readable $::env(LEVEL_SDC)]
source [readable [setting WIRE_RC_FILE tech/wire_rc.tcl]]

set prefix $::env(OUT_PREFIX)
file mkdir [file dirname $prefix]
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $prefix.v
estimate_parasitics -placement -spef_file $prefix.spef
puts "placed views: $prefix.v $prefix.spef"
