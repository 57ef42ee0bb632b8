name,figure,value
pme_pod,bench_copy_bytes_per_kcycle,64000
pme_pod,bench_lookup_latency_cycles,7
pme_pod,bench_lookup_per_kcycle,1000
pme_pod,cell_area_um2,4067.59
pme_pod,core_area_um2,17986.2
pme_pod,die_area_um2,18613
pme_pod,excepted_endpoints,0
pme_pod,exceptions,4
pme_pod,hold_slack_ns,0.015272
pme_pod,period_ns,1.111
pme_pod,power_mw,17.5616
pme_pod,setup_slack_ns,0.099659
pme_pod,synth_cells,23772
pme_pod,timed_endpoints,20030
pme_pod,wire_length_um,167010
pme_pod_1ghz,bench_copy_bytes_per_kcycle,64000
pme_pod_1ghz,bench_lookup_latency_cycles,7
pme_pod_1ghz,bench_lookup_per_kcycle,1000
pme_pod_1ghz,cell_area_um2,4079.41
pme_pod_1ghz,core_area_um2,17986.2
pme_pod_1ghz,die_area_um2,18613
pme_pod_1ghz,excepted_endpoints,0
pme_pod_1ghz,exceptions,4
pme_pod_1ghz,hold_slack_ns,0.016389
pme_pod_1ghz,period_ns,1
pme_pod_1ghz,power_mw,19.4714
pme_pod_1ghz,setup_slack_ns,0.105842
pme_pod_1ghz,synth_cells,23837
pme_pod_1ghz,timed_endpoints,20030
pme_pod_1ghz,wire_length_um,170428
pme_pod_t128,bench_copy_bytes_per_kcycle,64000
pme_pod_t128,bench_lookup_latency_cycles,7
pme_pod_t128,bench_lookup_per_kcycle,1000
pme_pod_t128,cell_area_um2,4531
pme_pod_t128,core_area_um2,18820.4
pme_pod_t128,die_area_um2,19461.4
pme_pod_t128,excepted_endpoints,0
pme_pod_t128,exceptions,4
pme_pod_t128,hold_slack_ns,0.017723
pme_pod_t128,period_ns,1.111
pme_pod_t128,power_mw,17.6179
pme_pod_t128,setup_slack_ns,0.110636
pme_pod_t128,synth_cells,26697
pme_pod_t128,timed_endpoints,21994
pme_pod_t128,wire_length_um,177839
pme_top,bench_copy_bytes_per_kcycle,64000
pme_top,bench_lookup_latency_cycles,7
pme_top,bench_lookup_per_kcycle,1000
pme_top,cell_area_um2,5296.91
pme_top,core_area_um2,111187
pme_top,die_area_um2,112662
pme_top,excepted_endpoints,416
pme_top,exceptions,24
pme_top,hold_slack_ns,0.007453
pme_top,max_delays_ns,11.605
pme_top,period_ns,1.111
pme_top,power_mw,123.781
pme_top,setup_slack_ns,0.071098
pme_top,synth_cells,17021
pme_top,timed_endpoints,37848
pme_top,wire_length_um,815422
pme_top_1ghz,bench_copy_bytes_per_kcycle,64000
pme_top_1ghz,bench_lookup_latency_cycles,7
pme_top_1ghz,bench_lookup_per_kcycle,1000
pme_top_1ghz,cell_area_um2,5400.27
pme_top_1ghz,core_area_um2,111187
pme_top_1ghz,die_area_um2,112662
pme_top_1ghz,excepted_endpoints,416
pme_top_1ghz,exceptions,24
pme_top_1ghz,hold_slack_ns,0.008982
pme_top_1ghz,max_delays_ns,11.44
pme_top_1ghz,period_ns,1
pme_top_1ghz,power_mw,137.893
pme_top_1ghz,setup_slack_ns,0.047326
pme_top_1ghz,synth_cells,17350
pme_top_1ghz,timed_endpoints,38116
pme_top_1ghz,wire_length_um,821072
pme_top_eco,bench_copy_bytes_per_kcycle,64000
pme_top_eco,bench_lookup_latency_cycles,7
pme_top_eco,bench_lookup_per_kcycle,1000
pme_top_eco,cell_area_um2,5353.27
pme_top_eco,core_area_um2,111187
pme_top_eco,die_area_um2,112662
pme_top_eco,excepted_endpoints,416
pme_top_eco,exceptions,24
pme_top_eco,hold_slack_ns,0.00745
pme_top_eco,max_delays_ns,11.605
pme_top_eco,period_ns,1.111
pme_top_eco,power_mw,123.819
pme_top_eco,setup_slack_ns,0.010642
pme_top_eco,synth_cells,17287
pme_top_eco,timed_endpoints,38116
pme_top_eco,wire_length_um,824879
pme_top_t128,bench_copy_bytes_per_kcycle,64000
pme_top_t128,bench_lookup_latency_cycles,7
pme_top_t128,bench_lookup_per_kcycle,1000
pme_top_t128,cell_area_um2,5406.69
pme_top_t128,core_area_um2,115372
pme_top_t128,die_area_um2,116874
pme_top_t128,excepted_endpoints,416
pme_top_t128,exceptions,24
pme_top_t128,hold_slack_ns,0.009446
pme_top_t128,max_delays_ns,11.605
pme_top_t128,period_ns,1.111
pme_top_t128,power_mw,124.257
pme_top_t128,setup_slack_ns,0.088129
pme_top_t128,synth_cells,17287
pme_top_t128,timed_endpoints,38116
pme_top_t128,wire_length_um,870304
