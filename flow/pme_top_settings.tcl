# Top settings, by stage

# Floorplan. The core is fixed at RTL freeze: 408.132 x 272.430 um inside a 1.08 um margin,
# a die of 410.292 x 274.590 um (112,662 um2).
set ::env(CORE_WIDTH) 408.132
set ::env(CORE_HEIGHT) 272.430
set ::env(CORE_MARGIN) 1.08
set ::env(PLACE_SITE) asap7sc7p5t

# Macros
set ::env(MACRO_PLACE_HALO) {2.16 2.16}
set ::env(MACRO_ROWS_HALO_X) 2.16
set ::env(MACRO_ROWS_HALO_Y) 2.16
# Pods by quadrant; each orientation turns the pod's pin edge to the band and its pin
# end to the centre
set ::env(TOP_POD_PLACEMENT) {
  *u_pod0 R0 west north
  *u_pod1 MY east north
  *u_pod2 MX west south
  *u_pod3 R180 east south
}
# Routing channel shared by a facing pair of staging SRAMs. Both SRAMs' 1,042 pins open
# into it. With a bank's two halves paired, global routing overflowed at its pin edges:
# by 77 tracks at 10.8 um, by 19 at 13.5 um and by 223 at 16.2 um, where the band's ends
# were crowded.
set ::env(TOP_STAGING_CHANNEL_WIDTH) 13.5

# Pins
set ::env(IO_PLACER_H) {M4 M6}
set ::env(IO_PLACER_V) {M5 M7}
set ::env(TOP_PIN_SIDES) {
  {clk rst_n} centre
  {fab_*} north
  {hbm_*} east
  {lp_*} west
  {apb_* pclk presetn scan_*} south
}

# Power grid
set ::env(PDN_PIN_LAYER) M9

# Taps
set ::env(TAPCELL_DISTANCE) 25

# Scan
set ::env(SCAN_CHAINS) {clk {16 17 18 19 20 21 22} pclk {23}}
set ::env(SCAN_MAX_CHAIN_LENGTH) 1600
set ::env(SCAN_SYNC_FIRST_STAGE) {*stage1*}

# Placement and routing layers
set ::env(PLACE_DENSITY) 0.6
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MAX_FANOUT) 24
