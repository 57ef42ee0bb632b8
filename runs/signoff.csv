name,figure,value
pme_pod,bench_copy_bytes_per_kcycle,64000
pme_pod,bench_lookup_latency_cycles,7
pme_pod,bench_lookup_per_kcycle,1000
pme_pod,cell_area_um2,4065.2
pme_pod,core_area_um2,17986.2
pme_pod,die_area_um2,18613
pme_pod,excepted_endpoints,0
pme_pod,exceptions,4
pme_pod,hold_slack_ns,0.017339
pme_pod,period_ns,1.111
pme_pod,power_mw,17.5626
pme_pod,setup_slack_ns,0.103273
pme_pod,synth_cells,23772
pme_pod,timed_endpoints,20030
pme_pod,wire_length_um,166293
pme_top,bench_copy_bytes_per_kcycle,64000
pme_top,bench_lookup_latency_cycles,7
pme_top,bench_lookup_per_kcycle,1000
pme_top,cell_area_um2,5447.06
pme_top,core_area_um2,111187
pme_top,die_area_um2,112662
pme_top,excepted_endpoints,416
pme_top,exceptions,24
pme_top,hold_slack_ns,0.008664
pme_top,max_delays_ns,11.605
pme_top,period_ns,1.111
pme_top,power_mw,124.195
pme_top,setup_slack_ns,0.061939
pme_top,synth_cells,17021
pme_top,timed_endpoints,37848
pme_top,wire_length_um,853704
