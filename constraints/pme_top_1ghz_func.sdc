# pme_top at the 1.0 GHz speed grade, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs have a typical view only, used at every corner, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Sign-off holds the test pins at their functional values. The flow leaves them free, so
# that the shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: reset synchronisers in use
  set_case_analysis 0 [get_ports scan_mode]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port groups
set fabric_inputs [get_ports {fab_req_valid fab_req_addr[*] fab_req_tag[*] fab_req_write}]
set fabric_outputs [get_ports fab_req_ready]
set hbm_inputs [get_ports {hbm_req_ready hbm_srd_ready hbm_srd_data_valid hbm_srd_data[*] hbm_swr_ready}]
set hbm_outputs [get_ports {hbm_req_valid hbm_req_addr[*] hbm_req_tag[*] hbm_req_write
  hbm_srd_valid hbm_srd_addr[*] hbm_swr_valid hbm_swr_addr[*] hbm_swr_data[*]}]
set lp_inputs [get_ports {lp_req_ready lp_srd_ready lp_srd_data_valid lp_srd_data[*] lp_swr_ready}]
set lp_outputs [get_ports {lp_req_valid lp_req_addr[*] lp_req_tag[*] lp_req_write lp_req_error
  lp_srd_valid lp_srd_addr[*] lp_swr_valid lp_swr_addr[*] lp_swr_data[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan bit 23 is the pclk chain, every other bit a clk chain.
set test_input_names {scan_en scan_mode}
set test_output_names {}
for {set bit 0} {$bit < 23} {incr bit} {
  lappend test_input_names "scan_in\[$bit\]"
  lappend test_output_names "scan_out\[$bit\]"
}
set test_inputs [get_ports $test_input_names]
set test_outputs [get_ports $test_output_names]
set test_pclk_inputs [get_ports {scan_in[23]}]
set test_pclk_outputs [get_ports {scan_out[23]}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# fabric, north
set_input_delay {*}$core -max 500 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 500 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# HBM3 controller, east
set_input_delay {*}$core -max 400 $hbm_inputs
set_input_delay {*}$core -min 0 $hbm_inputs
set_output_delay {*}$core -max 400 $hbm_outputs
set_output_delay {*}$core -min 0 $hbm_outputs

# LPDDR5X controller, west
set_input_delay {*}$core -max 550 $lp_inputs
set_input_delay {*}$core -min 0 $lp_inputs
set_output_delay {*}$core -max 550 $lp_outputs
set_output_delay {*}$core -min 0 $lp_outputs

# APB, south
set_input_delay {*}$bus -max 4000 $apb_inputs
set_input_delay {*}$bus -min 0 $apb_inputs
set_output_delay {*}$bus -max 4000 $apb_outputs
set_output_delay {*}$bus -min 0 $apb_outputs

# test, south
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 500 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_input_delay {*}$bus -max 500 $test_pclk_inputs
set_input_delay {*}$bus -min 0 $test_pclk_inputs
set_output_delay {*}$bus -max 500 $test_pclk_outputs
set_output_delay {*}$bus -min 0 $test_pclk_outputs

# The flow leaves scan_en free (see above), which would time it at one clk period. It is
# static in functional operation and changes only between shift and capture, with the
# 100 MHz shift clock, so the flow bounds its paths by half a shift period instead; the
# hold checks stay.
if {![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en: static in functional operation, switched at the shift clock's rate
  set_max_delay 5000 -from [get_ports scan_en]
  # scan_mode: set once before a test and held through it; one shift period bounds its
  # paths through the reset bypass, the output delays included
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_mode]
}

# rst_n asserts asynchronously into its reset synchroniser and has no input delay. The
# bound of half a clk period keeps the assertion at both synchroniser stages and at the
# scan bypass within one cycle.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
# rst_n is asynchronous, so no hold check applies to it
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously into its synchronisers, one of them on clk, so it gets the same bound as rst_n
set_max_delay -ignore_clock_latency 500 -from [get_ports presetn]
# presetn is asynchronous, so no hold check applies to it
set_false_path -hold -from [get_ports presetn]

# A reset assertion closes the handshake outputs at once, through the reset
# synchronisers' asynchronous stage and bypass, with no clock edge. Each output must
# then settle within one period of its interface's clock, as a registered output does,
# so these paths are bounded by that period less the setup uncertainty, counted with
# the output delay of the interface.
set core_handshake_outputs [get_ports {fab_req_ready hbm_req_valid hbm_srd_valid hbm_swr_valid
  lp_req_valid lp_srd_valid lp_swr_valid}]
# rst_n to the clk handshake outputs: one clk period less uncertainty, output delay included
set_max_delay -ignore_clock_latency 970 -from [get_ports rst_n] -to $core_handshake_outputs
# presetn to PREADY: one pclk period less uncertainty, output delay included
set_max_delay -ignore_clock_latency 9970 -from [get_ports presetn] -to [get_ports apb_pready]

# clk and pclk are asynchronous. Each crossing is a toggle synchroniser whose data stays
# stable while the toggle crosses, so data and toggle must arrive within one clk period
# less the setup uncertainty.
set_max_delay -ignore_clock_latency 970 -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk crossings, bounded as clk to pclk above
set_max_delay -ignore_clock_latency 970 -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk crossings: the edges are unrelated, so a hold check has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk crossings: the edges are unrelated, so a hold check has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
