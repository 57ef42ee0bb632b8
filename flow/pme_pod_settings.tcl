# Partition settings, by stage

# Floorplan. The core is fixed at RTL freeze: 196.506 x 91.530 um inside a 1.08 um margin,
# a die of 198.666 x 93.690 um (18,613 um2).
set ::env(CORE_WIDTH) 196.506
set ::env(CORE_HEIGHT) 91.530
set ::env(CORE_UTILIZATION) 53
set ::env(CORE_UTILIZATION_TOLERANCE) 3
set ::env(CORE_MARGIN) 1.08
set ::env(PLACE_SITE) asap7sc7p5t
# Area that scan flops, taps and repair add to the netlist's standard cells, used for the
# utilization that the netlist alone would ask for, printed beside the fixed core
set ::env(AREA_GROWTH) 0.16

# Macros
set ::env(MACRO_PLACE_HALO) {2.16 2.16}
set ::env(MACRO_ROWS_HALO_X) 2.16
set ::env(MACRO_ROWS_HALO_Y) 2.16
set ::env(REMAP_SRAM_PATTERN) {*remap*}
set ::env(INVERTED_SRAM_PATTERN) {*inverted*}
# Logic between the SRAM pairs: the lookup pipeline between the remap SRAMs and the
# swap sequencer between the inverted SRAMs
set ::env(LOOKUP_CHANNEL_WIDTH) 28.08
set ::env(SEQUENCER_CHANNEL_WIDTH) 28.08
set ::env(EAST_ROW_STRIP) 4.32

# Pins
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5

# Power grid
set ::env(PDN_PIN_LAYER) M6

# Taps
set ::env(TAPCELL_DISTANCE) 25

# Scan
set ::env(SCAN_CHAINS) {clk {0 1 2 3}}
set ::env(SCAN_MAX_CHAIN_LENGTH) 1600
set ::env(SCAN_SYNC_FIRST_STAGE) {*stage1*}

# Placement and routing layers
set ::env(PLACE_DENSITY) 0.62
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M6
set ::env(MAX_FANOUT) 24
