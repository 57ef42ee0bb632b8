// Copy engine: moves the lines of granted chunks between the tiers at one line per
// cycle each way. Every granted chunk takes the next 64 places of one transfer
// sequence; both tiers are read in that order into two staging rings (HBM3 to
// LPDDR5X and LPDDR5X to HBM3), drained as swap writes in that order, and each line
// commits to its owning pod once both of its swap writes have been accepted.
module pme_copy_engine
  import pme_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [10:0]                     hbm_base,
  input  logic [7:0]                      lp_base,

  input  logic [PODS-1:0]                 pod_cpy_req_valid,
  input  logic [PODS-1:0][FAST_W-1:0]     pod_cpy_req_fast_slot,
  input  logic [PODS-1:0][SLOW_W-1:0]     pod_cpy_req_slow_slot,
  input  logic [PODS-1:0][CHUNK_W-1:0]    pod_cpy_req_chunk,
  output logic [PODS-1:0]                 pod_cpy_grant,
  output logic [PODS-1:0]                 pod_cpy_commit,

  output logic                            hbm_srd_valid,
  input  logic                            hbm_srd_ready,
  output logic [ADDR_W-1:0]               hbm_srd_addr,
  input  logic                            hbm_srd_data_valid,
  input  logic [LINE_BITS-1:0]            hbm_srd_data,
  output logic                            hbm_swr_valid,
  input  logic                            hbm_swr_ready,
  output logic [ADDR_W-1:0]               hbm_swr_addr,
  output logic [LINE_BITS-1:0]            hbm_swr_data,

  output logic                            lp_srd_valid,
  input  logic                            lp_srd_ready,
  output logic [ADDR_W-1:0]               lp_srd_addr,
  input  logic                            lp_srd_data_valid,
  input  logic [LINE_BITS-1:0]            lp_srd_data,
  output logic                            lp_swr_valid,
  input  logic                            lp_swr_ready,
  output logic [ADDR_W-1:0]               lp_swr_addr,
  output logic [LINE_BITS-1:0]            lp_swr_data,

  output logic [31:0]                     drop_count,
  output logic                            copy_active
);

  // Transfer sequence numbers count lines modulo 2,048. At most eight chunks (512
  // lines) are granted and not yet committed, so every difference of two sequence
  // numbers in use stays within half that range.
  localparam int ENTRY_INDEX_W = 3;
  localparam int CHUNK_SEQ_W = 5;
  localparam int LINE_IN_CHUNK_W = LINE_W - CHUNK_W;
  localparam int SEQ_W = CHUNK_SEQ_W + LINE_IN_CHUNK_W;
  localparam int ENTRIES = 2**ENTRY_INDEX_W;
  localparam int RING_LINES = 128;
  localparam int HOLD_OFF_W = $clog2(SWAP_READ_LATENCY_MAX + 1);

  // chunk descriptors
  logic [ENTRIES-1:0][1:0]          descriptor_pod;
  logic [ENTRIES-1:0][FAST_W-1:0]   descriptor_fast_slot;
  logic [ENTRIES-1:0][SLOW_W-1:0]   descriptor_slow_slot;
  logic [ENTRIES-1:0][CHUNK_W-1:0]  descriptor_chunk;
  logic [CHUNK_SEQ_W-1:0]           grant_count;
  logic [SEQ_W-1:0]                 granted_lines;
  logic [SEQ_W-1:0]                 commit_line;

  // transfer progress
  logic [SEQ_W-1:0]                 hbm_read_accepted;
  logic [SEQ_W-1:0]                 lp_read_accepted;
  logic [SEQ_W-1:0]                 hbm_write_accepted;
  logic [SEQ_W-1:0]                 lp_write_accepted;

  // reset hold-off and drops
  logic [HOLD_OFF_W-1:0]            hold_off_count;
  logic                             issue_enable;
  logic                             hbm_drop;
  logic                             lp_drop;
  logic                             hbm_dropped;
  logic                             lp_dropped;
  logic [1:0]                       drop_increment;
  logic [16:0]                      drop_low_sum;
  logic                             drop_near_limit;

  // copy arbitration
  pme_copy_arbiter #(
    .CHUNK_SEQ_W   (CHUNK_SEQ_W),
    .ENTRY_INDEX_W (ENTRY_INDEX_W)
  ) u_arbiter (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .pod_cpy_req_valid     (pod_cpy_req_valid),
    .pod_cpy_req_fast_slot (pod_cpy_req_fast_slot),
    .pod_cpy_req_slow_slot (pod_cpy_req_slow_slot),
    .pod_cpy_req_chunk     (pod_cpy_req_chunk),
    .pod_cpy_grant         (pod_cpy_grant),
    .commit_chunk          (commit_line[SEQ_W-1:LINE_IN_CHUNK_W]),
    .grant_count           (grant_count),
    .descriptor_pod        (descriptor_pod),
    .descriptor_fast_slot  (descriptor_fast_slot),
    .descriptor_slow_slot  (descriptor_slow_slot),
    .descriptor_chunk      (descriptor_chunk)
  );

  assign granted_lines = {grant_count, {LINE_IN_CHUNK_W{1'b0}}};

  // swap reads
  pme_copy_read_issue #(
    .BASE_W        (11),
    .SLOT_W        (FAST_W),
    .SEQ_W         (SEQ_W),
    .ENTRY_INDEX_W (ENTRY_INDEX_W),
    .RING_LINES    (RING_LINES)
  ) u_hbm_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_enable     (issue_enable),
    .granted_lines    (granted_lines),
    .drained_lines    (lp_write_accepted),
    .base             (hbm_base),
    .descriptor_pod   (descriptor_pod),
    .descriptor_slot  (descriptor_fast_slot),
    .descriptor_chunk (descriptor_chunk),
    .srd_valid        (hbm_srd_valid),
    .srd_ready        (hbm_srd_ready),
    .srd_addr         (hbm_srd_addr),
    .accepted_lines   (hbm_read_accepted)
  );

  pme_copy_read_issue #(
    .BASE_W        (8),
    .SLOT_W        (SLOW_W),
    .SEQ_W         (SEQ_W),
    .ENTRY_INDEX_W (ENTRY_INDEX_W),
    .RING_LINES    (RING_LINES)
  ) u_lp_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_enable     (issue_enable),
    .granted_lines    (granted_lines),
    .drained_lines    (hbm_write_accepted),
    .base             (lp_base),
    .descriptor_pod   (descriptor_pod),
    .descriptor_slot  (descriptor_slow_slot),
    .descriptor_chunk (descriptor_chunk),
    .srd_valid        (lp_srd_valid),
    .srd_ready        (lp_srd_ready),
    .srd_addr         (lp_srd_addr),
    .accepted_lines   (lp_read_accepted)
  );

  // HBM3 to LPDDR5X
  pme_staging_ring #(
    .BASE_W        (8),
    .SLOT_W        (SLOW_W),
    .SEQ_W         (SEQ_W),
    .ENTRY_INDEX_W (ENTRY_INDEX_W),
    .RING_LINES    (RING_LINES)
  ) u_hbm_to_lp (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .read_data_valid          (hbm_srd_data_valid),
    .read_data                (hbm_srd_data),
    .read_accepted            (hbm_read_accepted),
    .write_tier_read_accepted (lp_read_accepted),
    .drop                     (hbm_drop),
    .base                     (lp_base),
    .descriptor_pod           (descriptor_pod),
    .descriptor_slot          (descriptor_slow_slot),
    .descriptor_chunk         (descriptor_chunk),
    .swr_valid                (lp_swr_valid),
    .swr_ready                (lp_swr_ready),
    .swr_addr                 (lp_swr_addr),
    .swr_data                 (lp_swr_data),
    .write_accepted           (lp_write_accepted)
  );

  // LPDDR5X to HBM3
  pme_staging_ring #(
    .BASE_W        (11),
    .SLOT_W        (FAST_W),
    .SEQ_W         (SEQ_W),
    .ENTRY_INDEX_W (ENTRY_INDEX_W),
    .RING_LINES    (RING_LINES)
  ) u_lp_to_hbm (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .read_data_valid          (lp_srd_data_valid),
    .read_data                (lp_srd_data),
    .read_accepted            (lp_read_accepted),
    .write_tier_read_accepted (hbm_read_accepted),
    .drop                     (lp_drop),
    .base                     (hbm_base),
    .descriptor_pod           (descriptor_pod),
    .descriptor_slot          (descriptor_fast_slot),
    .descriptor_chunk         (descriptor_chunk),
    .swr_valid                (hbm_swr_valid),
    .swr_ready                (hbm_swr_ready),
    .swr_addr                 (hbm_swr_addr),
    .swr_data                 (hbm_swr_data),
    .write_accepted           (hbm_write_accepted)
  );

  // line commits
  pme_copy_commit #(
    .SEQ_W         (SEQ_W),
    .ENTRY_INDEX_W (ENTRY_INDEX_W)
  ) u_commit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hbm_write_accepted (hbm_write_accepted),
    .lp_write_accepted  (lp_write_accepted),
    .descriptor_pod     (descriptor_pod),
    .grant_count        (grant_count),
    .commit_line        (commit_line),
    .pod_cpy_commit     (pod_cpy_commit),
    .copy_active        (copy_active)
  );

  // Read data of a swap read issued before a core reset can still arrive after it,
  // so no swap read leaves until the longest read latency has passed.
  pme_copy_counter #(
    .WIDTH (HOLD_OFF_W)
  ) u_hold_off (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (!issue_enable),
    .count   (hold_off_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_enable <= 1'b0;
    end else if (hold_off_count == HOLD_OFF_W'(SWAP_READ_LATENCY_MAX - 1)) begin
      issue_enable <= 1'b1;
    end
  end

  // dropped beats, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hbm_dropped <= 1'b0;
      lp_dropped <= 1'b0;
    end else begin
      hbm_dropped <= hbm_drop;
      lp_dropped <= lp_drop;
    end
  end

  // The upper half counts the lower half's carries, so no carry crosses all 32 bits
  // in one cycle. Only a count of 0xFFFF_FFFE or more can reach the limit.
  assign drop_increment = {hbm_dropped && lp_dropped, hbm_dropped ^ lp_dropped};
  assign drop_low_sum = {1'b0, drop_count[15:0]} + 17'(drop_increment);
  assign drop_near_limit = (&drop_count[31:16]) && (&drop_count[15:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count[15:0] <= '0;
    end else if (drop_near_limit) begin
      drop_count[15:0] <= {15'h7FFF, drop_count[0] || (drop_increment != 2'd0)};
    end else begin
      drop_count[15:0] <= drop_low_sum[15:0];
    end
  end

  pme_copy_counter #(
    .WIDTH (16)
  ) u_drop_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (drop_low_sum[16] && !drop_near_limit),
    .count   (drop_count[31:16])
  );

endmodule
