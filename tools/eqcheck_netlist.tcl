# Netlist of a layout database for the equivalence check, run in laypnr

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(DATABASE)

# taps and fill have no function and no liberty view
write_verilog -remove_cells [concat $pme_tap_cell $pme_fill_cells] $::env(NETLIST)
