# pme_pod of the 128-counter derivative, functional mode (ps, fF). The first full pass keeps
# release 1.2's split of every crossing; budgets by port group follow from the derivative's
# own layouts.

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
# register-to-register path shared between the levels. An input leaves the top its
# register's clock-to-output, the wire across the band and its repeaters: 60% (667 ps),
# and the pod 414 ps after uncertainty for its input buffer and the wire to the pin
# register. An output leaves the top 50% (555 ps) for the wire and the merge logic ahead of
# its registers, and the pod 526 ps for clock-to-output and the drive to the pin. rst_n is
# the top's synchronised reset, registered at the pin like any other input.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 667 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 555 $outputs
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
