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

# Swap data registers at their pins. Each read data port's input register and each
# write data port's output register stands in columns at its side's end of the band, in
# the row of its pin, so that the port wire is short and straight and the band crossing
# lies between register and SRAM, where the path has a whole cycle. They are placed FIRM,
# and the placer leaves them there. This comes after the taps, because the tap stage cuts
# no row that holds a placed cell.
proc port_register {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      error "port [$bterm getName] reaches no register"
    }
    if {[regexp {^(DFF|SDF)} [[$next getMaster] getName]]} {
      return $next
    }
    if {![regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
      error "port [$bterm getName] meets [$next getName] before a register"
    }
    foreach iterm [$next getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && (($input && [$iterm isOutputSignal]) || (!$input && [$iterm isInputSignal]))} {
        set net [$iterm getNet]
      }
    }
  }
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
# The scan swap stage makes each flop anew without its placement, so these registers
# take their scan twins here, wired as that stage wires them
proc scan_twin {register} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$register getMaster] getName] -> drive vt]} {
    error "[$register getName] is no DFFHQN"
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$register getName]
  set connections {}
  foreach term {D CLK QN} {
    lappend connections $term [[$register findITerm $term] getNet]
  }
  odb::dbInst_destroy $register
  set twin [odb::dbInst_create [block] $master $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$twin findITerm $term] connect $net
    }
  }
  [$twin findITerm SE] connect [[[block] findBTerm scan_en] getNet]
  return $twin
}

set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set column_pitch [dbu $::env(TOP_PORT_REGISTER_PITCH)]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [[block] getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
# Row under the span x0 to x1 at y, or empty
proc row_under {rows y x0 x1} {
  if {[dict exists $rows $y]} {
    foreach entry [dict get $rows $y] {
      lassign $entry row_x0 row_x1 row
      if {$row_x0 <= $x0 && $row_x1 >= $x1} {
        return $row
      }
    }
  }
  return ""
}
proc slot_free {occupied y x0 x1} {
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        return 0
      }
    }
  }
  return 1
}
foreach {side pattern} {west lp_* east hbm_*} {
  set ports {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [regexp {_(srd|swr)_data\[} [$bterm getName]]} {
      lappend ports [list [[lindex [$bterm getBPins] 0] getBBox] $bterm]
    }
  }
  set placed 0
  foreach entry $ports {
    lassign $entry box bterm
    set register [scan_twin [port_register $bterm]]
    set pin_row [expr {round(double([$box yCenter] - [dbu $core_y0]) / $row_height)}]
    set slot ""
    for {set column 0} {$column < 10 && $slot eq ""} {incr column} {
      set offset [expr {[dbu $::env(TOP_PORT_REGISTER_OFFSET)] + $column * $column_pitch}]
      if {$side eq "west"} {
        set x [expr {[dbu $core_x0] + $offset}]
      } else {
        set x [expr {[dbu $core_x1] - $offset - $column_pitch}]
      }
      set x [expr {[dbu $core_x0] + ($x - [dbu $core_x0]) / $site_width * $site_width}]
      # nearest free row, up to 16 rows away, as the pods' halos hold no rows
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16} {
        set y [expr {[dbu $core_y0] + ($pin_row + $step) * $row_height}]
        set row [row_under $rows $y $x [expr {$x + $column_pitch}]]
        if {$row ne "" && [slot_free $occupied $y $x [expr {$x + $column_pitch}]]} {
          set slot [list $x $y $row]
          break
        }
      }
    }
    if {$slot eq ""} {
      error "no room for the register of [$bterm getName]"
    }
    lassign $slot x y row
    dict lappend occupied $y [list $x [expr {$x + $column_pitch}]]
    $register setOrient [$row getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr placed
  }
  puts "$side: $placed swap data registers at their pins"
}

save_stage 5_pdn
