# Settings of the stages from clock tree to routed layout, by level and stage

# Clock tree. The partition aims at about 300 ps of insertion (limit 350) and 80 ps of
# skew; the top at 595 ps from its port to every sink, partitions' included, and 100 ps.
# The bound on skew also covers what routing adds to the tree.
dict set pme_route pme_pod cts_max_skew 60
dict set pme_route pme_top cts_max_skew 70
# Slew aimed at on register clock pins at SS; sign-off holds them to 60 ps at TT
dict set pme_route pme_pod cts_max_slew 70
dict set pme_route pme_top cts_max_slew 65
dict set pme_route pme_pod clock_slew_limit 60
dict set pme_route pme_top clock_slew_limit 60
dict set pme_route pme_pod insertion_limit 350
dict set pme_route pme_top insertion_limit 595
dict set pme_route pme_pod skew_limit 80
dict set pme_route pme_top skew_limit 100

# Timing repair. A flat run reads hold inside a partition a few ps worse than the
# partition alone, so the partition keeps more hold in hand than the top.
dict set pme_route pme_pod cts_setup_margin 10
dict set pme_route pme_top cts_setup_margin 10
dict set pme_route pme_pod hold_margin 10
dict set pme_route pme_top hold_margin 5
dict set pme_route pme_pod route_setup_margin 5
dict set pme_route pme_top route_setup_margin 5
# Percent of area that 1% of the period is worth to repair. The top's rows are mostly
# free around the SRAMs and partitions, so area counts for less there.
dict set pme_route pme_pod area_per_period 1.2
dict set pme_route pme_top area_per_period 10

# Clock trunks above the rows, on the layers that the tree's wire estimate assumes
dict set pme_route pme_pod clock_trunk_layers M5-M6
dict set pme_route pme_top clock_trunk_layers M5-M7

# Global route: share of each layer's capacity held back. The partition's map peaks at
# 21% use (M3) with no overflow, so M2 and M3 keep room for pin access under the rows.
# At the top the horizontal layers fill up in the band where the partitions' pins meet
# it: with 0.5 on M2 and 0.2 on M4 the first route overflowed by 36,000 tracks (half on
# M2), with 0.2 and 0.1 by 208, and with 0.1 and 0.05 by 0 to 77, at the staging
# SRAMs' pin edges where the partitions' pin columns reach the band. Most of what was
# left was on M2: with 0.05 there the same placement overflowed by 3 (1 on M2, 2 on M4),
# and with M2 and M4 at 0 by 0 in the first route and 1 after repair. The next placement
# of the same floorplan overflowed by 113, so the margin lies in the floorplan, not here.
dict set pme_route pme_pod layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15}
dict set pme_route pme_top layer_adjustments {M2 0 M3 0.1 M4 0 M5 0.05 M6 0 M7 0.05}

# Repair of slew, load and fanout on the global routes. The top's limits are met at
# placement, where the same repair runs. On global routes the repair also buffers nets for
# the coupling of their neighbours over and between the hardened blocks and SRAMs, which
# no limit asks for: at the top that put 18,760 buffers on 15,326 nets of the band, and the
# second global route then overflowed by 1,494 tracks. The stage reports what limits still
# fail on the routes.
dict set pme_route pme_pod repair_design_on_routes 1
dict set pme_route pme_top repair_design_on_routes 0

# Detailed route starts only from a global route whose functional setup slack at SS is
# no worse than this (ps); the router gained 20 to 45 ps on other ASAP7 blocks
dict set pme_route pme_pod route_start_setup -20
dict set pme_route pme_top route_start_setup -20

# Detailed route: wall-time bound, after which the route stops with violations left
dict set pme_route pme_pod route_time_limit 3600
dict set pme_route pme_top route_time_limit 3600

proc route_setting {key} {
  global pme_route
  return [dict get $pme_route $::env(DESIGN) $key]
}
