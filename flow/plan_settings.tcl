# Chip plan figures shared by the partition and the top (architecture, section 6)

# Channel between the pod columns
set ::env(TOP_CHANNEL_WIDTH) 10.8

# Band between the pod rows. It carries about 1,160 signals across every vertical cut,
# and over the staging SRAMs (blocked on M1 to M4) only M6 runs horizontally, so the
# SRAM row is centred with about 19 um of rows above and below it.
set ::env(TOP_BAND_HEIGHT) 85.05
