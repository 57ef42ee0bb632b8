# Top power grid: M1 and M2 rails and M5 and M6 straps in the band and channels, M7
# straps over everything, and an M8 and M9 mesh that carries the bumps' supply

source $::env(FLOW_DIR)/common.tcl
open_stage 4_taps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from the default array break the kit's V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Pods: their M6 pins meet the M7 straps
define_pdn_grid -name pods -voltage_domains CORE -macro -cells pme_pod \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid pods -layers {M6 M7} -cut_pitch {0.078 0.078}

# Staging SRAMs: M4 supply pins meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 MY MX R180} -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
save_stage 5_pdn
