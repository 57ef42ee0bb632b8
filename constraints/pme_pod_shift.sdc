# pme_pod, scan shift mode (ps, fF)

# clock from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table SRAMs have a typical view only, used at every corner, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# shift mode: every scan flop takes its scan input, and clock gates are open
set_case_analysis 1 [get_ports scan_en]
# test mode, as the top holds it in shift
set_case_analysis 1 [get_ports scan_mode]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port groups
set request_inputs [get_ports {req_valid req_page[*] req_line[*] req_offset[*] req_tag[*] req_write}]
set request_outputs [get_ports req_credit]
set translation_inputs [get_ports {xlt_credit_hbm xlt_credit_lp}]
set translation_outputs [get_ports {xlt_valid xlt_tier xlt_slot[*] xlt_line[*] xlt_offset[*]
  xlt_tag[*] xlt_write}]
set copy_inputs [get_ports {cpy_grant cpy_commit}]
set copy_outputs [get_ports {cpy_req_valid cpy_req_fast_slot[*] cpy_req_slow_slot[*] cpy_req_chunk[*]}]
set control_inputs [get_ports {rst_n cfg_epoch_end cfg_enable cfg_threshold[*]}]
set status_outputs [get_ports {sts_init_done sts_swap_active sts_swap_count[*] sts_skip_count[*]}]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set inputs [concat $request_inputs $translation_inputs $copy_inputs $control_inputs $test_inputs]
set outputs [concat $request_outputs $translation_outputs $copy_outputs $status_outputs $test_outputs]

# Every port has 4 ns of the 10 ns test clock outside the pod, in and out.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
