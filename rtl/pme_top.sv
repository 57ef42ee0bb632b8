// Swallowtail-PME top level: the address router, four pods, the output merge
// of each tier, the copy engine with its staging buffer, the epoch timer and
// the registers behind the APB slave. The synchronised core reset reaches the
// pods and the top's own logic through two register stages each, so that all
// core logic enters and leaves reset on one edge.
module pme_top
  import pme_pkg::*;
(
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // fabric
  input  logic                   fab_req_valid,
  output logic                   fab_req_ready,
  input  logic [ADDR_W-1:0]      fab_req_addr,
  input  logic [TAG_W-1:0]       fab_req_tag,
  input  logic                   fab_req_write,

  // HBM3 controller
  output logic                   hbm_req_valid,
  input  logic                   hbm_req_ready,
  output logic [ADDR_W-1:0]      hbm_req_addr,
  output logic [TAG_W-1:0]       hbm_req_tag,
  output logic                   hbm_req_write,
  output logic                   hbm_srd_valid,
  input  logic                   hbm_srd_ready,
  output logic [ADDR_W-1:0]      hbm_srd_addr,
  input  logic                   hbm_srd_data_valid,
  input  logic [LINE_BITS-1:0]   hbm_srd_data,
  output logic                   hbm_swr_valid,
  input  logic                   hbm_swr_ready,
  output logic [ADDR_W-1:0]      hbm_swr_addr,
  output logic [LINE_BITS-1:0]   hbm_swr_data,

  // LPDDR5X controller
  output logic                   lp_req_valid,
  input  logic                   lp_req_ready,
  output logic [ADDR_W-1:0]      lp_req_addr,
  output logic [TAG_W-1:0]       lp_req_tag,
  output logic                   lp_req_write,
  output logic                   lp_req_error,
  output logic                   lp_srd_valid,
  input  logic                   lp_srd_ready,
  output logic [ADDR_W-1:0]      lp_srd_addr,
  input  logic                   lp_srd_data_valid,
  input  logic [LINE_BITS-1:0]   lp_srd_data,
  output logic                   lp_swr_valid,
  input  logic                   lp_swr_ready,
  output logic [ADDR_W-1:0]      lp_swr_addr,
  output logic [LINE_BITS-1:0]   lp_swr_data,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam logic [31:0] EPOCH_CYCLES_RESET = 32'h0010_0000;
  localparam int OOW_DEPTH = 4;

  // resets
  logic core_sync_n;
  logic core_in_pclk_n;
  logic apb_sync_n;
  logic apb_in_clk_n;
  logic top_stage_a_n;
  logic top_rst_n;
  logic [PODS-1:0] pod_rst_n;
  logic target_rst_n;

  // router to pods and merge
  logic [PODS-1:0]          pod_req_valid;
  logic [PAGE_W-1:0]        pod_req_page;
  logic [LINE_W-1:0]        pod_req_line;
  logic [OFFSET_W-1:0]      pod_req_offset;
  logic [TAG_W-1:0]         pod_req_tag;
  logic                     pod_req_write;
  logic [PODS-1:0]          pod_req_credit;
  logic                     oow_valid;
  logic [ADDR_W-1:0]        oow_addr;
  logic [TAG_W-1:0]         oow_tag;
  logic                     oow_write;
  logic                     oow_credit;
  logic [31:0]              oow_count;
  logic [ADDR_W-1:0]        oow_first_addr;
  logic                     oow_first_valid;

  // pod outputs
  logic [PODS-1:0]                 xlt_valid;
  logic [PODS-1:0]                 xlt_tier;
  logic [PODS-1:0][SLOW_W-1:0]     xlt_slot;
  logic [PODS-1:0][LINE_W-1:0]     xlt_line;
  logic [PODS-1:0][OFFSET_W-1:0]   xlt_offset;
  logic [PODS-1:0][TAG_W-1:0]      xlt_tag;
  logic [PODS-1:0]                 xlt_write;
  logic [PODS-1:0]                 hbm_xlt_valid;
  logic [PODS-1:0]                 lp_xlt_valid;
  logic [PODS-1:0][FAST_W-1:0]     hbm_xlt_slot;
  logic [PODS-1:0]                 xlt_credit_hbm;
  logic [PODS-1:0]                 xlt_credit_lp;
  logic [PODS-1:0]                 cpy_req_valid;
  logic [PODS-1:0][FAST_W-1:0]     cpy_req_fast_slot;
  logic [PODS-1:0][SLOW_W-1:0]     cpy_req_slow_slot;
  logic [PODS-1:0][CHUNK_W-1:0]    cpy_req_chunk;
  logic [PODS-1:0]                 cpy_grant;
  logic [PODS-1:0]                 cpy_commit;
  logic [PODS-1:0]                 sts_init_done;
  logic [PODS-1:0]                 sts_swap_active;
  logic [PODS-1:0][15:0]           sts_swap_count;
  logic [PODS-1:0][15:0]           sts_skip_count;
  logic [PODS-1:0][SCAN_CHAINS_POD-1:0] pod_scan_out;

  // configuration and status
  logic                     all_init_done;
  logic                     ctrl_enable;
  logic [10:0]              window_base;
  logic [10:0]              hbm_base;
  logic [7:0]               lp_base;
  logic [31:0]              epoch_cycles;
  logic                     epoch_restart;
  logic [COUNT_W-1:0]       threshold;
  logic                     epoch_end;
  logic [31:0]              drop_count;
  logic                     copy_active;

  // APB handshake
  logic                     request_toggle;
  logic [9:0]               request_index;
  logic                     request_write;
  logic [31:0]              request_wdata;
  logic                     acknowledge_toggle;
  logic [31:0]              response_rdata;
  logic                     response_error;
  logic                     access_valid;
  logic [9:0]               access_index;
  logic                     access_write;
  logic [31:0]              access_wdata;
  logic [31:0]              access_rdata;
  logic                     access_error;

  // handshake outputs, closed at once by a reset
  logic                     core_early_n;
  logic                     apb_early_n;
  logic                     router_ready;
  logic                     hbm_req_open;
  logic                     lp_req_open;
  logic                     hbm_srd_open;
  logic                     hbm_swr_open;
  logic                     lp_srd_open;
  logic                     lp_swr_open;
  logic                     apb_ready_open;

  // reset synchronisers, one per reset and clock
  pme_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_early_n (core_early_n),
    .rst_sync_n  (core_sync_n)
  );

  pme_reset_sync u_core_reset_pclk_sync (
    .clk         (pclk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_early_n (),
    .rst_sync_n  (core_in_pclk_n)
  );

  pme_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (scan_mode),
    .rst_early_n (apb_early_n),
    .rst_sync_n  (apb_sync_n)
  );

  pme_reset_sync u_apb_reset_clk_sync (
    .clk         (clk),
    .rst_async_n (presetn),
    .scan_mode   (scan_mode),
    .rst_early_n (),
    .rst_sync_n  (apb_in_clk_n)
  );

  // two equal stages to the top logic and to each pod's logic; the pod's
  // second stage is its own pin register
  always_ff @(posedge clk) begin
    top_stage_a_n <= core_sync_n;
    top_rst_n <= top_stage_a_n;
    pod_rst_n <= {PODS{core_sync_n}};
  end

  assign target_rst_n = top_rst_n && apb_in_clk_n;

  // address router
  pme_router #(
    .OOW_DEPTH (OOW_DEPTH)
  ) u_router (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .rst_early_n     (top_stage_a_n),
    .scan_en         (scan_en),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (router_ready),
    .fab_req_addr    (fab_req_addr),
    .fab_req_tag     (fab_req_tag),
    .fab_req_write   (fab_req_write),
    .window_base     (window_base),
    .all_init_done   (all_init_done),
    .pod_req_valid   (pod_req_valid),
    .pod_req_page    (pod_req_page),
    .pod_req_line    (pod_req_line),
    .pod_req_offset  (pod_req_offset),
    .pod_req_tag     (pod_req_tag),
    .pod_req_write   (pod_req_write),
    .pod_req_credit  (pod_req_credit),
    .oow_valid       (oow_valid),
    .oow_addr        (oow_addr),
    .oow_tag         (oow_tag),
    .oow_write       (oow_write),
    .oow_credit      (oow_credit),
    .oow_count       (oow_count),
    .oow_first_addr  (oow_first_addr),
    .oow_first_valid (oow_first_valid)
  );

  // pods, one instance per partition
  pme_pod u_pod0 (
    .clk               (clk),
    .rst_n             (pod_rst_n[0]),
    .req_valid         (pod_req_valid[0]),
    .req_page          (pod_req_page),
    .req_line          (pod_req_line),
    .req_offset        (pod_req_offset),
    .req_tag           (pod_req_tag),
    .req_write         (pod_req_write),
    .req_credit        (pod_req_credit[0]),
    .xlt_valid         (xlt_valid[0]),
    .xlt_tier          (xlt_tier[0]),
    .xlt_slot          (xlt_slot[0]),
    .xlt_line          (xlt_line[0]),
    .xlt_offset        (xlt_offset[0]),
    .xlt_tag           (xlt_tag[0]),
    .xlt_write         (xlt_write[0]),
    .xlt_credit_hbm    (xlt_credit_hbm[0]),
    .xlt_credit_lp     (xlt_credit_lp[0]),
    .cpy_req_valid     (cpy_req_valid[0]),
    .cpy_req_fast_slot (cpy_req_fast_slot[0]),
    .cpy_req_slow_slot (cpy_req_slow_slot[0]),
    .cpy_req_chunk     (cpy_req_chunk[0]),
    .cpy_grant         (cpy_grant[0]),
    .cpy_commit        (cpy_commit[0]),
    .cfg_epoch_end     (epoch_end),
    .cfg_enable        (ctrl_enable),
    .cfg_threshold     (threshold),
    .sts_init_done     (sts_init_done[0]),
    .sts_swap_active   (sts_swap_active[0]),
    .sts_swap_count    (sts_swap_count[0]),
    .sts_skip_count    (sts_skip_count[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (pod_scan_out[0])
  );

  pme_pod u_pod1 (
    .clk               (clk),
    .rst_n             (pod_rst_n[1]),
    .req_valid         (pod_req_valid[1]),
    .req_page          (pod_req_page),
    .req_line          (pod_req_line),
    .req_offset        (pod_req_offset),
    .req_tag           (pod_req_tag),
    .req_write         (pod_req_write),
    .req_credit        (pod_req_credit[1]),
    .xlt_valid         (xlt_valid[1]),
    .xlt_tier          (xlt_tier[1]),
    .xlt_slot          (xlt_slot[1]),
    .xlt_line          (xlt_line[1]),
    .xlt_offset        (xlt_offset[1]),
    .xlt_tag           (xlt_tag[1]),
    .xlt_write         (xlt_write[1]),
    .xlt_credit_hbm    (xlt_credit_hbm[1]),
    .xlt_credit_lp     (xlt_credit_lp[1]),
    .cpy_req_valid     (cpy_req_valid[1]),
    .cpy_req_fast_slot (cpy_req_fast_slot[1]),
    .cpy_req_slow_slot (cpy_req_slow_slot[1]),
    .cpy_req_chunk     (cpy_req_chunk[1]),
    .cpy_grant         (cpy_grant[1]),
    .cpy_commit        (cpy_commit[1]),
    .cfg_epoch_end     (epoch_end),
    .cfg_enable        (ctrl_enable),
    .cfg_threshold     (threshold),
    .sts_init_done     (sts_init_done[1]),
    .sts_swap_active   (sts_swap_active[1]),
    .sts_swap_count    (sts_swap_count[1]),
    .sts_skip_count    (sts_skip_count[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (pod_scan_out[1])
  );

  pme_pod u_pod2 (
    .clk               (clk),
    .rst_n             (pod_rst_n[2]),
    .req_valid         (pod_req_valid[2]),
    .req_page          (pod_req_page),
    .req_line          (pod_req_line),
    .req_offset        (pod_req_offset),
    .req_tag           (pod_req_tag),
    .req_write         (pod_req_write),
    .req_credit        (pod_req_credit[2]),
    .xlt_valid         (xlt_valid[2]),
    .xlt_tier          (xlt_tier[2]),
    .xlt_slot          (xlt_slot[2]),
    .xlt_line          (xlt_line[2]),
    .xlt_offset        (xlt_offset[2]),
    .xlt_tag           (xlt_tag[2]),
    .xlt_write         (xlt_write[2]),
    .xlt_credit_hbm    (xlt_credit_hbm[2]),
    .xlt_credit_lp     (xlt_credit_lp[2]),
    .cpy_req_valid     (cpy_req_valid[2]),
    .cpy_req_fast_slot (cpy_req_fast_slot[2]),
    .cpy_req_slow_slot (cpy_req_slow_slot[2]),
    .cpy_req_chunk     (cpy_req_chunk[2]),
    .cpy_grant         (cpy_grant[2]),
    .cpy_commit        (cpy_commit[2]),
    .cfg_epoch_end     (epoch_end),
    .cfg_enable        (ctrl_enable),
    .cfg_threshold     (threshold),
    .sts_init_done     (sts_init_done[2]),
    .sts_swap_active   (sts_swap_active[2]),
    .sts_swap_count    (sts_swap_count[2]),
    .sts_skip_count    (sts_skip_count[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (pod_scan_out[2])
  );

  pme_pod u_pod3 (
    .clk               (clk),
    .rst_n             (pod_rst_n[3]),
    .req_valid         (pod_req_valid[3]),
    .req_page          (pod_req_page),
    .req_line          (pod_req_line),
    .req_offset        (pod_req_offset),
    .req_tag           (pod_req_tag),
    .req_write         (pod_req_write),
    .req_credit        (pod_req_credit[3]),
    .xlt_valid         (xlt_valid[3]),
    .xlt_tier          (xlt_tier[3]),
    .xlt_slot          (xlt_slot[3]),
    .xlt_line          (xlt_line[3]),
    .xlt_offset        (xlt_offset[3]),
    .xlt_tag           (xlt_tag[3]),
    .xlt_write         (xlt_write[3]),
    .xlt_credit_hbm    (xlt_credit_hbm[3]),
    .xlt_credit_lp     (xlt_credit_lp[3]),
    .cpy_req_valid     (cpy_req_valid[3]),
    .cpy_req_fast_slot (cpy_req_fast_slot[3]),
    .cpy_req_slow_slot (cpy_req_slow_slot[3]),
    .cpy_req_chunk     (cpy_req_chunk[3]),
    .cpy_grant         (cpy_grant[3]),
    .cpy_commit        (cpy_commit[3]),
    .cfg_epoch_end     (epoch_end),
    .cfg_enable        (ctrl_enable),
    .cfg_threshold     (threshold),
    .sts_init_done     (sts_init_done[3]),
    .sts_swap_active   (sts_swap_active[3]),
    .sts_swap_count    (sts_swap_count[3]),
    .sts_skip_count    (sts_skip_count[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (pod_scan_out[3])
  );

  // tier split of the translated requests
  for (genvar pod = 0; pod < PODS; pod++) begin : g_tier_split
    assign hbm_xlt_valid[pod] = xlt_valid[pod] && !xlt_tier[pod];
    assign lp_xlt_valid[pod] = xlt_valid[pod] && xlt_tier[pod];
    assign hbm_xlt_slot[pod] = xlt_slot[pod][FAST_W-1:0];
  end

  // chains are stitched after placement; the top's own chains start unconnected
  assign scan_out = {{(SCAN_CHAINS_TOP - PODS * SCAN_CHAINS_POD){1'b0}}, pod_scan_out};

  // output merge per tier
  pme_merge #(
    .SLOT_W (FAST_W),
    .BASE_W (11),
    .DIRECT (0)
  ) u_hbm_merge (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .base          (hbm_base),
    .pod_valid     (hbm_xlt_valid),
    .pod_slot      (hbm_xlt_slot),
    .pod_line      (xlt_line),
    .pod_offset    (xlt_offset),
    .pod_tag       (xlt_tag),
    .pod_write     (xlt_write),
    .pod_credit    (xlt_credit_hbm),
    .direct_valid  (1'b0),
    .direct_addr   ('0),
    .direct_tag    ('0),
    .direct_write  (1'b0),
    .direct_credit (),
    .req_valid     (hbm_req_open),
    .req_ready     (hbm_req_ready),
    .req_addr      (hbm_req_addr),
    .req_tag       (hbm_req_tag),
    .req_write     (hbm_req_write),
    .req_error     ()
  );

  pme_merge #(
    .SLOT_W       (SLOW_W),
    .BASE_W       (8),
    .DIRECT       (1),
    .DIRECT_DEPTH (OOW_DEPTH)
  ) u_lp_merge (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .base          (lp_base),
    .pod_valid     (lp_xlt_valid),
    .pod_slot      (xlt_slot),
    .pod_line      (xlt_line),
    .pod_offset    (xlt_offset),
    .pod_tag       (xlt_tag),
    .pod_write     (xlt_write),
    .pod_credit    (xlt_credit_lp),
    .direct_valid  (oow_valid),
    .direct_addr   (oow_addr),
    .direct_tag    (oow_tag),
    .direct_write  (oow_write),
    .direct_credit (oow_credit),
    .req_valid     (lp_req_open),
    .req_ready     (lp_req_ready),
    .req_addr      (lp_req_addr),
    .req_tag       (lp_req_tag),
    .req_write     (lp_req_write),
    .req_error     (lp_req_error)
  );

  // A reset closes every handshake output in the cycle that it asserts, so no
  // transfer is offered or accepted while the synchronised reset is on its way.
  assign fab_req_ready = router_ready && core_early_n;
  assign hbm_req_valid = hbm_req_open && core_early_n;
  assign lp_req_valid = lp_req_open && core_early_n;
  assign hbm_srd_valid = hbm_srd_open && core_early_n;
  assign hbm_swr_valid = hbm_swr_open && core_early_n;
  assign lp_srd_valid = lp_srd_open && core_early_n;
  assign lp_swr_valid = lp_swr_open && core_early_n;
  assign apb_pready = apb_ready_open && apb_early_n;

  // copy engine and staging buffer
  pme_copy_engine u_copy (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .scan_en               (scan_en),
    .hbm_base              (hbm_base),
    .lp_base               (lp_base),
    .pod_cpy_req_valid     (cpy_req_valid),
    .pod_cpy_req_fast_slot (cpy_req_fast_slot),
    .pod_cpy_req_slow_slot (cpy_req_slow_slot),
    .pod_cpy_req_chunk     (cpy_req_chunk),
    .pod_cpy_grant         (cpy_grant),
    .pod_cpy_commit        (cpy_commit),
    .hbm_srd_valid         (hbm_srd_open),
    .hbm_srd_ready         (hbm_srd_ready),
    .hbm_srd_addr          (hbm_srd_addr),
    .hbm_srd_data_valid    (hbm_srd_data_valid),
    .hbm_srd_data          (hbm_srd_data),
    .hbm_swr_valid         (hbm_swr_open),
    .hbm_swr_ready         (hbm_swr_ready),
    .hbm_swr_addr          (hbm_swr_addr),
    .hbm_swr_data          (hbm_swr_data),
    .lp_srd_valid          (lp_srd_open),
    .lp_srd_ready          (lp_srd_ready),
    .lp_srd_addr           (lp_srd_addr),
    .lp_srd_data_valid     (lp_srd_data_valid),
    .lp_srd_data           (lp_srd_data),
    .lp_swr_valid          (lp_swr_open),
    .lp_swr_ready          (lp_swr_ready),
    .lp_swr_addr           (lp_swr_addr),
    .lp_swr_data           (lp_swr_data),
    .drop_count            (drop_count),
    .copy_active           (copy_active)
  );

  // epoch timer
  pme_epoch_timer #(
    .RESET_CYCLES (EPOCH_CYCLES_RESET)
  ) u_epoch_timer (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .epoch_cycles (epoch_cycles),
    .restart      (epoch_restart),
    .epoch_end    (epoch_end)
  );

  // APB slave on pclk
  pme_apb_slave u_apb_slave (
    .pclk               (pclk),
    .rst_n              (apb_sync_n),
    .core_rst_n         (core_in_pclk_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_ready_open),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

  // far side of the handshake on clk
  pme_apb_target u_apb_target (
    .clk                (clk),
    .rst_n              (target_rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .access_valid       (access_valid),
    .access_index       (access_index),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error)
  );

  // registers on clk
  pme_registers #(
    .EPOCH_RESET (EPOCH_CYCLES_RESET)
  ) u_registers (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_index    (access_index),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .pod_init_done   (sts_init_done),
    .pod_swap_active (sts_swap_active),
    .pod_swap_count  (sts_swap_count),
    .pod_skip_count  (sts_skip_count),
    .copy_active     (copy_active),
    .oow_count       (oow_count),
    .oow_first_addr  (oow_first_addr),
    .oow_first_valid (oow_first_valid),
    .drop_count      (drop_count),
    .all_init_done   (all_init_done),
    .ctrl_enable     (ctrl_enable),
    .window_base     (window_base),
    .hbm_base        (hbm_base),
    .lp_base         (lp_base),
    .epoch_cycles    (epoch_cycles),
    .epoch_restart   (epoch_restart),
    .threshold       (threshold)
  );

endmodule
