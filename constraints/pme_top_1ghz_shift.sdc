# pme_top at the 1.0 GHz speed grade, scan shift mode (ps, fF)

# clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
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

# shift mode: every scan flop takes its scan input, and clock gates are open
set_case_analysis 1 [get_ports scan_en]
# test mode: the reset pins bypass the synchronisers
set_case_analysis 1 [get_ports scan_mode]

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

# Every port has 4 ns of the 10 ns test clock outside the block, in and out.
foreach {clock ports} [list $core $fabric_inputs $core $hbm_inputs $core $lp_inputs $bus $apb_inputs $core $test_inputs $bus $test_pclk_inputs] {
  set_input_delay {*}$clock -max 4000 $ports
  set_input_delay {*}$clock -min 0 $ports
}
foreach {clock ports} [list $core $fabric_outputs $core $hbm_outputs $core $lp_outputs $bus $apb_outputs $core $test_outputs $bus $test_pclk_outputs] {
  set_output_delay {*}$clock -max 4000 $ports
  set_output_delay {*}$clock -min 0 $ports
}

# rst_n is asynchronous and has no input delay. It keeps the functional mode's bound of
# half a functional clk period, so the layout is held to one figure in both modes.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
# rst_n is asynchronous, so no hold check applies to it
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously into its synchronisers, one of them on clk, so it gets the same bound as rst_n
set_max_delay -ignore_clock_latency 500 -from [get_ports presetn]
# presetn is asynchronous, so no hold check applies to it
set_false_path -hold -from [get_ports presetn]

# In shift mode the reset bypass takes rst_n and presetn straight to the gates that close
# the handshake outputs, so each output must settle within one shift period less the setup
# uncertainty, counted with the output delay, as in the functional mode.
set core_handshake_outputs [get_ports {fab_req_ready hbm_req_valid hbm_srd_valid hbm_swr_valid
  lp_req_valid lp_srd_valid lp_swr_valid}]
# rst_n to the clk handshake outputs: one shift period less uncertainty, output delay included
set_max_delay -ignore_clock_latency 9970 -from [get_ports rst_n] -to $core_handshake_outputs
# presetn to PREADY: one shift period less uncertainty, output delay included
set_max_delay -ignore_clock_latency 9970 -from [get_ports presetn] -to [get_ports apb_pready]

# clk and pclk stay asynchronous in shift. Crossings keep the functional mode's bound of
# one functional clk period less the setup uncertainty.
set_max_delay -ignore_clock_latency 970 -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk crossings, bounded as clk to pclk above
set_max_delay -ignore_clock_latency 970 -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk crossings: the edges are unrelated, so a hold check has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk crossings: the edges are unrelated, so a hold check has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
