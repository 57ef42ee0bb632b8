# Top power grid: M1 and M2 rails and M5 and M6 straps in the band and channels, M7
# straps over everything, and an M8 and M9 mesh at 10.8 um that carries the bumps' supply.
# At a 21.6 um mesh the M7 straps over the pods ran up to 10.8 um to an M8 strap, with
# 1.4 mA in them.

source $::env(FLOW_DIR)/common.tcl
open_stage 4_taps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps over the pods' centre lines. Sign-off draws each pod's current from its M6
# pins at the pod's centre, so the M6 between the nearest M7 strap and that line carries
# it: 4.3 um of it at the east pods gave 7.5 of their 10.4 mV of drop when the straps
# kept a 10.8 um pitch from the core's edge. The pitch is the largest up to 10.8 um that
# puts a VSS and VDD strap pair astride the centre line of both pod columns; pdngen
# centres the first VSS strap at the core's edge plus the offset, its VDD strap 1.024 um on.
set m7_width 0.544
set m7_spacing 0.48
set pair_half [expr {($m7_width + $m7_spacing) / 2.0}]
set centres {}
foreach pod [macros pme_pod] {
  set box [$pod getBBox]
  lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 2} {
  error "expected two pod columns, found centres at $centres"
}
lassign $centres west_centre east_centre
set steps [expr {int(ceil(($east_centre - $west_centre) / 10.8))}]
set m7_pitch [expr {round(1000.0 * ($east_centre - $west_centre) / $steps) / 1000.0}]
lassign [core_box] core_x0
set first [expr {$west_centre - $pair_half - $core_x0}]
set m7_offset [expr {round(1000.0 * ($first - floor($first / $m7_pitch) * $m7_pitch)) / 1000.0}]
puts [format "M7 straps: pitch %.3f um, offset %.3f um, pod centres at %.3f and %.3f um" \
  $m7_pitch $m7_offset $west_centre $east_centre]

# Standard cells and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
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
