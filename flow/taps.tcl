# Well taps and end caps, rows cut around the macros

source $::env(FLOW_DIR)/common.tcl
open_stage 3_pins

tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $pme_tap_cell -endcap_master $pme_tap_cell \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
global_connect

report_utilization
save_stage 4_taps
