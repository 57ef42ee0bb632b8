# Partition settings of the 128-counter derivative, read after flow/pme_pod_settings.tcl:
# the outline alone changes. Its first synthesis (26,434 cells, 3,743.1 um2 of standard
# cells and 5,617.9 um2 of SRAMs) asks for 18,792.4 um2 of core at 53% utilization with
# the area that scan, taps and repair add. Release 1.2's core, 196.506 x 91.530 um, grows
# in both directions at its own aspect to 200.880 x 93.690 um (18,820.4 um2, 100.1% of that
# target) inside the 1.08 um margin: a die of 203.040 x 95.850 um (19,461 um2).
set ::env(CORE_WIDTH) 200.880
set ::env(CORE_HEIGHT) 93.690
