{
 "top": "pme_pod",
 "files": [
  "build/1ghz/src/rtl/pme_pkg.sv",
  "build/1ghz/src/rtl/pme_clock_gate.sv",
  "build/1ghz/src/rtl/pme_sram_256x128.sv",
  "build/1ghz/src/rtl/pme_pod_request_queue.sv",
  "build/1ghz/src/rtl/pme_pod_lookup.sv",
  "build/1ghz/src/rtl/pme_pod_tables.sv",
  "build/1ghz/src/rtl/pme_pod_reference_bits.sv",
  "build/1ghz/src/rtl/pme_pod_sequencer.sv",
  "build/1ghz/src/rtl/pme_pod_tracker_group.sv",
  "build/1ghz/src/rtl/pme_pod_tracker_queue.sv",
  "build/1ghz/src/rtl/pme_pod_tracker.sv",
  "build/1ghz/src/rtl/pme_pod.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pme_tb",
  "files": [
   "build/1ghz/src/rtl/pme_sync.sv",
   "build/1ghz/src/rtl/pme_reset_sync.sv",
   "build/1ghz/src/rtl/pme_sram_64x256.sv",
   "build/1ghz/src/rtl/pme_router.sv",
   "build/1ghz/src/rtl/pme_merge_queue.sv",
   "build/1ghz/src/rtl/pme_merge.sv",
   "build/1ghz/src/rtl/pme_epoch_timer.sv",
   "build/1ghz/src/rtl/pme_apb_slave.sv",
   "build/1ghz/src/rtl/pme_apb_target.sv",
   "build/1ghz/src/rtl/pme_registers.sv",
   "build/1ghz/src/rtl/pme_copy_counter.sv",
   "build/1ghz/src/rtl/pme_copy_line_address.sv",
   "build/1ghz/src/rtl/pme_copy_arbiter.sv",
   "build/1ghz/src/rtl/pme_copy_read_issue.sv",
   "build/1ghz/src/rtl/pme_staging_ring.sv",
   "build/1ghz/src/rtl/pme_copy_commit.sv",
   "build/1ghz/src/rtl/pme_copy_engine.sv",
   "build/1ghz/src/rtl/pme_top.sv",
   "build/1ghz/src/tb/models/fakeram_256x128.sv",
   "build/1ghz/src/tb/models/fakeram7_64x256.sv",
   "build/1ghz/src/tb/pme_tb_pkg.sv",
   "build/1ghz/src/tb/pme_tb_model_pkg.sv",
   "build/1ghz/src/tb/pme_tb.sv"
  ],
  "inc": [
   "build/1ghz/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_pod0",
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
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pme_pod_1ghz.mk",
  "sdc": [
   "constraints/pme_pod_1ghz_func.sdc"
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
