# pme_pod of the 128-counter derivative, functional mode (ps, fF), with budgets by port group
# from the derivative's own layouts (see the port budgets below).

# clock
create_clock -name clk -period 1111 [get_ports clk]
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

# Sign-off holds the test pins at their functional values. The flow leaves them free, so
# that the shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: no reset bypass in test
  set_case_analysis 0 [get_ports scan_mode]
}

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
set outputs [concat $request_outputs $translation_outputs $copy_outputs $status_outputs]

# Every pod port is registered at the pod's pin, and the top drives each input from a
# register and reads each output into its own logic, so a crossing path is one 1111 ps
# register-to-register path shared between the levels. Release 1.2 split every crossing alike
# (667 ps outside for inputs, 555 ps for outputs). The derivative's first full pass timed both
# sides of each crossing on its own layouts with the sign-off parasitics: the top took up to
# 687.6 ps after the status outputs and 672.3 ps after the translation outputs, and at most
# 370.3 ps ahead of any input, while the partition's own paths allowed at least 790.8 ps
# outside. Each group's budget below, in ps outside the partition, splits the room between
# the worst port of each side, rounded to 5 ps, and leaves each side at least 50 ps. The
# partition's flow holds its own side to these budgets. The top's layout stages take them
# too: the partition's views give each output's latest arrival at its pin by its budget,
# which the top assigns as the partition's clock-to-output (flow/common.tcl), so that the
# top's repair keeps its share of each crossing inside the budget. Without that, on the
# layouts first built with these budgets, the top took 756.7 ps after xlt_tier (85.3 ps more
# than on the first pass, on a path with 231 ps of slack at the top) and 744.3 ps after
# sts_swap_active. rst_n is the top's synchronised reset,
# registered at the pin like any other input. The test inputs are static in functional
# operation and take the control inputs' budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
# group: request inputs
set_input_delay {*}$core -max 610 $request_inputs
# group: translation inputs
set_input_delay {*}$core -max 550 $translation_inputs
# group: copy inputs
set_input_delay {*}$core -max 555 $copy_inputs
# group: control and test inputs
set_input_delay {*}$core -max 600 [concat $control_inputs $test_inputs]
set_input_delay {*}$core -min 0 $inputs
# group: request output (req_credit)
set_output_delay {*}$core -max 745 $request_outputs
# group: translation outputs
set_output_delay {*}$core -max 750 $translation_outputs
# group: copy outputs
set_output_delay {*}$core -max 595 $copy_outputs
# group: status outputs
set_output_delay {*}$core -max 740 $status_outputs
set_output_delay {*}$core -min 0 $outputs

# The scan outputs run on through the channels to the top's own test pins, which have a
# budget of 500 ps of their own, so the pod keeps 281 ps for the last flop of each chain.
set_output_delay {*}$core -max 800 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# The flow leaves scan_en free (see above), which would time it at one clk period. It is
# static in functional operation and changes only between shift and capture, with the
# 100 MHz shift clock, so the flow bounds its paths by half a shift period instead; the
# hold checks stay.
if {![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en: static in functional operation, switched at the shift clock's rate
  set_max_delay 5000 -from [get_ports scan_en]
}
