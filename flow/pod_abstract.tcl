# Partition views for the top: LEF abstract and slow-corner timing model of the placed pod

source $::env(FLOW_DIR)/common.tcl
open_stage 9_detail_place

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $level_dir/pme_pod.lef
write_timing_model -library_name pme_pod_slow $level_dir/pme_pod_slow.lib
save_stage 10_abstract
