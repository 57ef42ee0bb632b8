# Settings of the stages from clock tree to routed layout, by level and stage

# Clock tree. The partition aims at about 300 ps of insertion (limit 350) and 80 ps of
# skew; the top at 595 ps from its port to every sink, partitions' included, and 100 ps.
# The bound on skew also covers what routing adds to the tree.
dict set pme_route pme_pod cts_max_skew 60
dict set pme_route pme_top cts_max_skew 70
# Clock slew. Sign-off holds register clock pins to 60 ps at TT, and the tree is built at
# SS. On the routed top of the first pass the SS-to-TT slew ratio of the clock pins over
# 45 ps at TT ran from 1.07 to 1.48: lowest where the wire, which is the same at both
# corners, sets the edge. The limit at SS is 60 ps times 1.07, and the tree aims at 4/5 of
# it, which covers the 12 ps that extraction added to the estimate's worst pin. The first
# tree, aimed at 65 ps at SS with up to 43 sinks a leaf, gave 64.8 ps at TT on 19 pins.
dict set pme_route pme_pod clock_slew_limit 60
dict set pme_route pme_top clock_slew_limit 60
set pme_clock_slew_ratio 1.07
foreach level {pme_pod pme_top} {
  dict set pme_route $level cts_max_sink_slew \
    [expr {floor([dict get $pme_route $level clock_slew_limit] * $pme_clock_slew_ratio)}]
}
# Sinks a leaf buffer drives, and the span they may cover (um)
dict set pme_route pme_pod cts_cluster_size 24
dict set pme_route pme_top cts_cluster_size 24
dict set pme_route pme_pod cts_cluster_diameter 30
dict set pme_route pme_top cts_cluster_diameter 30
dict set pme_route pme_pod insertion_limit 350
dict set pme_route pme_top insertion_limit 595
dict set pme_route pme_pod skew_limit 80
dict set pme_route pme_top skew_limit 100

# Hold repair aims at a margin over zero. On the first pass, sign-off's extraction read
# hold at FF 0.3 ps (partition) and 0.8 ps (top) better than the flow's own, detailed
# routing took 2.3 and 2.0 ps from the global route's hold, and the top's ECO took 4.4 ps
# more; with 3 ps kept in hand that makes 10 ps. A flat run reads hold inside a partition
# 4 to 6 ps worse than the partition alone, so the partition keeps 10 ps more. At the top,
# 15 ps took 3,158 to 4,262 hold buffers in two runs, most of them on short scan hops.
dict set pme_route pme_pod hold_margin 20
dict set pme_route pme_top hold_margin 10
# Percent of area that 1% of the period is worth to repair. The top's rows are mostly
# free around the SRAMs and partitions, so area counts for less there. At 10 the global
# route's repair stopped 15 ps short of its target on two clock gate enables, with 13,400
# um2 of rows free, because further steps gained less than they cost (RSZ-9933).
dict set pme_route pme_pod area_per_period 1.2
dict set pme_route pme_top area_per_period 40

# Clock trunks above the rows, on the layers that the tree's wire estimate assumes
dict set pme_route pme_pod clock_trunk_layers M5-M6
dict set pme_route pme_top clock_trunk_layers M5-M7

# Global route: share of each layer's capacity held back. The partition's map peaks at
# 21% use (M3), so M2 and M3 keep room for pin access under the rows. With 0.3 on M3, the
# placement repaired to the 90 ps margin overflowed by one track on M3 in one cell of the
# lookup channel, where the lookup and sequencer meet beside the remap SRAM's pin edge;
# 0.25 leaves room there.
# At the top the horizontal layers fill up in the band where the partitions' pins meet
# it: with 0.5 on M2 and 0.2 on M4 the first route overflowed by 36,000 tracks (half on
# M2), with 0.2 and 0.1 by 208, and with 0.1 and 0.05 by 0 to 77, at the staging
# SRAMs' pin edges where the partitions' pin columns reach the band. Most of what was
# left was on M2: with 0.05 there the same placement overflowed by 3 (1 on M2, 2 on M4),
# and with M2 and M4 at 0 by 0 in the first route and 1 after repair. The next placement
# of the same floorplan overflowed by 113, so the margin lies in the floorplan, not here.
dict set pme_route pme_pod layer_adjustments {M2 0.5 M3 0.25 M4 0.2 M5 0.15 M6 0.15}
dict set pme_route pme_top layer_adjustments {M2 0 M3 0.1 M4 0 M5 0.05 M6 0 M7 0.05}

# Repair of slew, load and fanout on the global routes. The top's limits are met at
# placement, where the same repair runs. On global routes the repair also buffers nets for
# the coupling of their neighbours over and between the hardened blocks and SRAMs, which
# no limit asks for: at the top that put 18,760 buffers on 15,326 nets of the band, and the
# second global route then overflowed by 1,494 tracks. The stage reports what limits still
# fail on the routes.
dict set pme_route pme_pod repair_design_on_routes 1
dict set pme_route pme_top repair_design_on_routes 0

# The routed top's ECO repairs data slew at SS and clock slew at TT with 10% of each limit
# in hand. On the first pass sign-off's extraction read a slew of 338.7 ps against the
# library's 320 on a net that the flow's own extraction passed.
dict set pme_route pme_pod data_slew_limit 320
dict set pme_route pme_top data_slew_limit 320
dict set pme_route pme_pod eco_slew_margin 10
dict set pme_route pme_top eco_slew_margin 10

# Detailed route: wall-time bound, after which the route stops with violations left
dict set pme_route pme_pod route_time_limit 3600
dict set pme_route pme_top route_time_limit 3600

proc route_setting {key} {
  global pme_route
  return [dict get $pme_route $::env(DESIGN) $key]
}
