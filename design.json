{
 "top": "pme_top",
 "files": [
  "rtl/pme_pkg.sv",
  "rtl/pme_clock_gate.sv",
  "rtl/pme_sync.sv",
  "rtl/pme_reset_sync.sv",
  "rtl/pme_sram_256x128.sv",
  "rtl/pme_sram_64x256.sv",
  "rtl/pme_pod_request_queue.sv",
  "rtl/pme_pod_lookup.sv",
  "rtl/pme_pod_tables.sv",
  "rtl/pme_pod_reference_bits.sv",
  "rtl/pme_pod_sequencer.sv",
  "rtl/pme_pod_tracker_group.sv",
  "rtl/pme_pod_tracker_queue.sv",
  "rtl/pme_pod_tracker.sv",
  "rtl/pme_pod.sv",
  "rtl/pme_router.sv",
  "rtl/pme_merge_queue.sv",
  "rtl/pme_merge.sv",
  "rtl/pme_epoch_timer.sv",
  "rtl/pme_apb_slave.sv",
  "rtl/pme_apb_target.sv",
  "rtl/pme_registers.sv",
  "rtl/pme_copy_counter.sv",
  "rtl/pme_copy_line_address.sv",
  "rtl/pme_copy_arbiter.sv",
  "rtl/pme_copy_read_issue.sv",
  "rtl/pme_staging_ring.sv",
  "rtl/pme_copy_commit.sv",
  "rtl/pme_copy_engine.sv",
  "rtl/pme_top.sv"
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
   "tb/models/fakeram_256x128.sv",
   "tb/models/fakeram7_64x256.sv",
   "tb/pme_tb_pkg.sv",
   "tb/pme_tb_model_pkg.sv",
   "tb/pme_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=midswap",
   "+test=backpressure",
   "+test=resets",
   "+test=apb",
   "+test=window",
   "+test=tracker"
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
  "config": "flow/pme_top.mk",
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
