{
 "top": "pme_top",
 "files": [
  "build/t128/src/rtl/pme_pkg.sv",
  "build/t128/src/rtl/pme_clock_gate.sv",
  "build/t128/src/rtl/pme_sync.sv",
  "build/t128/src/rtl/pme_reset_sync.sv",
  "build/t128/src/rtl/pme_sram_256x128.sv",
  "build/t128/src/rtl/pme_sram_64x256.sv",
  "build/t128/src/rtl/pme_pod_request_queue.sv",
  "build/t128/src/rtl/pme_pod_lookup.sv",
  "build/t128/src/rtl/pme_pod_tables.sv",
  "build/t128/src/rtl/pme_pod_reference_bits.sv",
  "build/t128/src/rtl/pme_pod_sequencer.sv",
  "build/t128/src/rtl/pme_pod_tracker_group.sv",
  "build/t128/src/rtl/pme_pod_tracker_queue.sv",
  "build/t128/src/rtl/pme_pod_tracker.sv",
  "build/t128/src/rtl/pme_pod.sv",
  "build/t128/src/rtl/pme_router.sv",
  "build/t128/src/rtl/pme_merge_queue.sv",
  "build/t128/src/rtl/pme_merge.sv",
  "build/t128/src/rtl/pme_epoch_timer.sv",
  "build/t128/src/rtl/pme_apb_slave.sv",
  "build/t128/src/rtl/pme_apb_target.sv",
  "build/t128/src/rtl/pme_registers.sv",
  "build/t128/src/rtl/pme_copy_counter.sv",
  "build/t128/src/rtl/pme_copy_line_address.sv",
  "build/t128/src/rtl/pme_copy_arbiter.sv",
  "build/t128/src/rtl/pme_copy_read_issue.sv",
  "build/t128/src/rtl/pme_staging_ring.sv",
  "build/t128/src/rtl/pme_copy_commit.sv",
  "build/t128/src/rtl/pme_copy_engine.sv",
  "build/t128/src/rtl/pme_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pme_tb",
  "files": [
   "build/t128/src/tb/models/fakeram_256x128.sv",
   "build/t128/src/tb/models/fakeram7_64x256.sv",
   "build/t128/src/tb/pme_tb_pkg.sv",
   "build/t128/src/tb/pme_tb_model_pkg.sv",
   "build/t128/src/tb/pme_tb.sv"
  ],
  "inc": [
   "build/t128/src/tb"
  ],
  "data": [],
  "seconds": 60,
  "plusargs": [
   "+test=workload",
   "+test=midswap",
   "+test=backpressure",
   "+test=resets",
   "+test=apb",
   "+test=window",
   "+test=tracker",
   "+test=tracker_groups"
  ]
 },
 "spec": "doc/specification.rst",
 "model": null,
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "pme_pod"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pme_top_t128.mk",
  "sdc": [
   "constraints/pme_top_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
