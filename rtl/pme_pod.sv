// Pod partition: remap and inverted tables, lookup pipeline, hot-page tracker and
// swap sequencer for 512 fast and 4,096 slow pages. Every input is captured at the
// pin and every output leaves a register. A request in the pin register is taken
// into the lookup stage with its remap read, and leaves through the output
// register one cycle later when nothing stalls.
module pme_pod
  import pme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // requests from the router
  input  logic                       req_valid,
  input  logic [PAGE_W-1:0]          req_page,
  input  logic [LINE_W-1:0]          req_line,
  input  logic [OFFSET_W-1:0]        req_offset,
  input  logic [TAG_W-1:0]           req_tag,
  input  logic                       req_write,
  output logic                       req_credit,

  // translated requests to the merge
  output logic                       xlt_valid,
  output logic                       xlt_tier,
  output logic [SLOW_W-1:0]          xlt_slot,
  output logic [LINE_W-1:0]          xlt_line,
  output logic [OFFSET_W-1:0]        xlt_offset,
  output logic [TAG_W-1:0]           xlt_tag,
  output logic                       xlt_write,
  input  logic                       xlt_credit_hbm,
  input  logic                       xlt_credit_lp,

  // copy engine
  output logic                       cpy_req_valid,
  output logic [FAST_W-1:0]          cpy_req_fast_slot,
  output logic [SLOW_W-1:0]          cpy_req_slow_slot,
  output logic [CHUNK_W-1:0]         cpy_req_chunk,
  input  logic                       cpy_grant,
  input  logic                       cpy_commit,

  // configuration
  input  logic                       cfg_epoch_end,
  input  logic                       cfg_enable,
  input  logic [COUNT_W-1:0]         cfg_threshold,

  // status
  output logic                       sts_init_done,
  output logic                       sts_swap_active,
  output logic [15:0]                sts_swap_count,
  output logic [15:0]                sts_skip_count,

  // test
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [SCAN_CHAINS_POD-1:0] scan_in,
  output logic [SCAN_CHAINS_POD-1:0] scan_out
);

  // pin registers
  logic                 rst_n_pin;
  logic                 req_valid_pin;
  logic [PAGE_W-1:0]    req_page_pin;
  logic [LINE_W-1:0]    req_line_pin;
  logic [OFFSET_W-1:0]  req_offset_pin;
  logic [TAG_W-1:0]     req_tag_pin;
  logic                 req_write_pin;
  logic                 credit_hbm_pin;
  logic                 credit_lp_pin;
  logic                 cpy_grant_pin;
  logic                 cpy_commit_pin;
  logic                 epoch_end_pin;
  logic                 enable_pin;
  logic [COUNT_W-1:0]   threshold_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      req_valid_pin <= 1'b0;
      credit_hbm_pin <= 1'b0;
      credit_lp_pin <= 1'b0;
      cpy_grant_pin <= 1'b0;
      cpy_commit_pin <= 1'b0;
      epoch_end_pin <= 1'b0;
      enable_pin <= 1'b0;
    end else begin
      req_valid_pin <= req_valid;
      credit_hbm_pin <= xlt_credit_hbm;
      credit_lp_pin <= xlt_credit_lp;
      cpy_grant_pin <= cpy_grant;
      cpy_commit_pin <= cpy_commit;
      epoch_end_pin <= cfg_epoch_end;
      enable_pin <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    req_page_pin <= req_page;
    req_line_pin <= req_line;
    req_offset_pin <= req_offset;
    req_tag_pin <= req_tag;
    req_write_pin <= req_write;
    threshold_pin <= cfg_threshold;
  end

  // request queue
  logic                 head_valid;
  logic [PAGE_W-1:0]    head_page;
  logic [LINE_W-1:0]    head_line;
  logic [OFFSET_W-1:0]  head_offset;
  logic [TAG_W-1:0]     head_tag;
  logic                 head_write;
  logic                 head_granted;
  logic                 take;

  pme_pod_request_queue u_request_queue (
    .clk         (clk),
    .rst_n       (rst_n_pin),
    .scan_en     (scan_en),
    .in_valid    (req_valid_pin),
    .in_page     (req_page_pin),
    .in_line     (req_line_pin),
    .in_offset   (req_offset_pin),
    .in_tag      (req_tag_pin),
    .in_write    (req_write_pin),
    .head_valid  (head_valid),
    .head_page   (head_page),
    .head_line   (head_line),
    .head_offset (head_offset),
    .head_tag    (head_tag),
    .head_write  (head_write),
    .take        (take)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= take;
    end
  end

  // tables
  logic                     remap_access;
  logic                     remap_write;
  logic [8:0]               remap_word;
  logic [WORD_W-1:0]        remap_wdata;
  logic                     inverted_access;
  logic                     inverted_write;
  logic [8:0]               inverted_word;
  logic [WORD_W-1:0]        inverted_wdata;
  logic [1:0][WORD_W-1:0]   remap_rdata;
  logic [1:0][WORD_W-1:0]   inverted_rdata;
  logic                     init_done;

  pme_pod_tables u_tables (
    .clk             (clk),
    .rst_n           (rst_n_pin),
    .lookup_read     (head_valid),
    .lookup_page     (head_page),
    .lookup_granted  (head_granted),
    .remap_access    (remap_access),
    .remap_write     (remap_write),
    .remap_word      (remap_word),
    .remap_wdata     (remap_wdata),
    .inverted_access (inverted_access),
    .inverted_write  (inverted_write),
    .inverted_word   (inverted_word),
    .inverted_wdata  (inverted_wdata),
    .remap_rdata     (remap_rdata),
    .inverted_rdata  (inverted_rdata),
    .init_done       (init_done)
  );

  assign sts_init_done = init_done;

  // lookup stage
  logic                 pair_active;
  logic [PAGE_W-1:0]    pair_slow_page_next;
  logic [PAGE_W-1:0]    pair_fast_page_next;
  logic [FAST_W-1:0]    pair_fast_slot;
  logic [SLOW_W-1:0]    pair_slow_slot;
  logic [LINE_W:0]      committed_lines_next;
  logic [CHUNK_W:0]     closed_chunks_next;
  logic [3:0]           credits_hbm;
  logic [3:0]           credits_lp;
  logic                 stage_valid_next;
  logic                 fire;
  logic                 access_valid;
  logic [PAGE_W-1:0]    access_page;

  pme_pod_lookup u_lookup (
    .clk                  (clk),
    .rst_n                (rst_n_pin),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_page            (head_page),
    .head_line            (head_line),
    .head_offset          (head_offset),
    .head_tag             (head_tag),
    .head_write           (head_write),
    .head_granted         (head_granted),
    .take                 (take),
    .remap_rdata          (remap_rdata),
    .pair_active          (pair_active),
    .pair_slow_page_next  (pair_slow_page_next),
    .pair_fast_page_next  (pair_fast_page_next),
    .pair_fast_slot       (pair_fast_slot),
    .pair_slow_slot       (pair_slow_slot),
    .committed_lines_next (committed_lines_next),
    .closed_chunks_next   (closed_chunks_next),
    .credit_hbm           (credit_hbm_pin),
    .credit_lp            (credit_lp_pin),
    .credits_hbm          (credits_hbm),
    .credits_lp           (credits_lp),
    .stage_valid_next     (stage_valid_next),
    .fire                 (fire),
    .access_valid         (access_valid),
    .access_page          (access_page),
    .xlt_valid            (xlt_valid),
    .xlt_tier             (xlt_tier),
    .xlt_slot             (xlt_slot),
    .xlt_line             (xlt_line),
    .xlt_offset           (xlt_offset),
    .xlt_tag              (xlt_tag),
    .xlt_write            (xlt_write)
  );

  // hot-page tracker
  logic                 nomination_valid;
  logic [PAGE_W-1:0]    nomination_page;
  logic                 nomination_ready;

  pme_pod_tracker #(
    .COUNTERS (TRACKER_COUNTERS)
  ) u_tracker (
    .clk              (clk),
    .rst_n            (rst_n_pin),
    .scan_en          (scan_en),
    .enable           (enable_pin),
    .threshold        (threshold_pin),
    .epoch_end        (epoch_end_pin),
    .access_valid     (access_valid),
    .access_page      (access_page),
    .nomination_valid (nomination_valid),
    .nomination_page  (nomination_page),
    .nomination_ready (nomination_ready)
  );

  // reference bits and clock hand
  logic                 search;
  logic                 victim_valid;
  logic [FAST_W-1:0]    victim_slot;

  pme_pod_reference_bits u_reference_bits (
    .clk             (clk),
    .rst_n           (rst_n_pin),
    .scan_en         (scan_en),
    .reference_valid (xlt_valid && !xlt_tier),
    .reference_slot  (xlt_slot[FAST_W-1:0]),
    .search          (search),
    .victim_valid    (victim_valid),
    .victim_slot     (victim_slot)
  );

  // swap sequencer
  pme_pod_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n_pin),
    .scan_en              (scan_en),
    .enable               (enable_pin),
    .init_done            (init_done),
    .nomination_valid     (nomination_valid),
    .nomination_page      (nomination_page),
    .nomination_ready     (nomination_ready),
    .remap_access         (remap_access),
    .remap_write          (remap_write),
    .remap_word           (remap_word),
    .remap_wdata          (remap_wdata),
    .remap_rdata          (remap_rdata),
    .inverted_access      (inverted_access),
    .inverted_write       (inverted_write),
    .inverted_word        (inverted_word),
    .inverted_wdata       (inverted_wdata),
    .inverted_rdata       (inverted_rdata),
    .search               (search),
    .victim_valid         (victim_valid),
    .victim_slot          (victim_slot),
    .credits_hbm          (credits_hbm),
    .credits_lp           (credits_lp),
    .credit_hbm           (credit_hbm_pin),
    .credit_lp            (credit_lp_pin),
    .stage_valid_next     (stage_valid_next),
    .fire                 (fire),
    .cpy_grant            (cpy_grant_pin),
    .cpy_commit           (cpy_commit_pin),
    .cpy_req_valid        (cpy_req_valid),
    .cpy_req_chunk        (cpy_req_chunk),
    .pair_active          (pair_active),
    .pair_slow_page_next  (pair_slow_page_next),
    .pair_fast_page_next  (pair_fast_page_next),
    .pair_fast_slot       (pair_fast_slot),
    .pair_slow_slot       (pair_slow_slot),
    .committed_lines_next (committed_lines_next),
    .closed_chunks_next   (closed_chunks_next),
    .swap_active          (sts_swap_active),
    .swap_count           (sts_swap_count),
    .skip_count           (sts_skip_count)
  );

  assign cpy_req_fast_slot = pair_fast_slot;
  assign cpy_req_slow_slot = pair_slow_slot;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
