# Global-route guides of every net of one level, for the congestion figure of the
# capacitance breakdown (tech/rc_breakdown.py)

read_db $::env(LEVEL_DIR)/$::env(RC_STAGE).odb
set block [ord::get_db_block]
set out [open $::env(RC_GUIDES).new w]
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {
  set name [$net getName]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "$name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
file rename -force $::env(RC_GUIDES).new $::env(RC_GUIDES)
