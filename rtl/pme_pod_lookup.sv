// Lookup stage, mid-swap check and the translated-request output register.
// A request taken from the queue has its remap word read at the same edge; in the
// next cycle the entry is selected from the word, the active swap pair overrides it
// (new location below the committed line count, wait between the committed and the
// closed line counts, old location from the closed count up), and the request
// leaves through the output register when the pod holds a credit for its tier.
// A request that cannot leave stays in the stage with its entry kept in a register,
// so the table SRAMs stay free for other reads while the pipeline stalls.
module pme_pod_lookup
  import pme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // oldest queued request
  input  logic                    head_valid,
  input  logic [PAGE_W-1:0]       head_page,
  input  logic [LINE_W-1:0]       head_line,
  input  logic [OFFSET_W-1:0]     head_offset,
  input  logic [TAG_W-1:0]        head_tag,
  input  logic                    head_write,
  input  logic                    head_granted,
  output logic                    take,

  // remap words read at the previous edge
  input  logic [1:0][WORD_W-1:0]  remap_rdata,

  // active swap pair
  input  logic                    pair_active,
  input  logic [PAGE_W-1:0]       pair_slow_page_next,
  input  logic [PAGE_W-1:0]       pair_fast_page_next,
  input  logic [FAST_W-1:0]       pair_fast_slot,
  input  logic [SLOW_W-1:0]       pair_slow_slot,
  input  logic [LINE_W:0]         committed_lines_next,
  input  logic [CHUNK_W:0]        closed_chunks_next,

  // tier credits from the pin registers
  input  logic                    credit_hbm,
  input  logic                    credit_lp,
  output logic [3:0]              credits_hbm,
  output logic [3:0]              credits_lp,

  // stage occupancy for the end of the override
  output logic                    stage_valid_next,
  output logic                    fire,

  // tracker feed, slow locations only
  output logic                    access_valid,
  output logic [PAGE_W-1:0]       access_page,

  // translated request
  output logic                    xlt_valid,
  output logic                    xlt_tier,
  output logic [SLOW_W-1:0]       xlt_slot,
  output logic [LINE_W-1:0]       xlt_line,
  output logic [OFFSET_W-1:0]     xlt_offset,
  output logic [TAG_W-1:0]        xlt_tag,
  output logic                    xlt_write
);

  localparam int OUTPUT_BITS = 1 + SLOW_W + LINE_W + OFFSET_W + TAG_W + 1;

  logic                  stage_valid;
  logic                  stage_held;
  logic [PAGE_W-1:0]     stage_page;
  logic [LINE_W-1:0]     stage_line;
  logic [OFFSET_W-1:0]   stage_offset;
  logic [TAG_W-1:0]      stage_tag;
  logic                  stage_write;
  logic [1:0][FIELDS-1:0] stage_select;
  logic [LOC_W-1:0]      held_location;

  logic [1:0][FIELDS-1:0] head_select;
  logic [LOC_W-1:0]      read_location;
  logic                  read_tier;
  logic [LOC_W-1:0]      table_location;
  logic                  table_tier;
  logic [SLOW_W-1:0]     table_slot;

  logic                  is_slow_page;
  logic                  is_fast_page;
  logic                  override;
  logic                  below_committed;
  logic                  below_closed;
  logic                  wait_for_copy;
  logic                  override_tier;
  logic [SLOW_W-1:0]     override_slot;
  logic                  result_tier;
  logic [SLOW_W-1:0]     result_slot;

  logic [3:0]            credits_hbm_next;
  logic [3:0]            credits_lp_next;
  logic                  credit_ok;
  logic                  stage_free;

  // stage control
  assign stage_free = !stage_valid || fire;
  assign take = head_valid && head_granted && stage_free;
  assign stage_valid_next = take || (stage_valid && !fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_held <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      stage_held <= stage_valid && !fire;
    end
  end

  // stage registers
  logic stage_clk;

  pme_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // one-hot entry select, decoded ahead of the SRAM read
  for (genvar half = 0; half < 2; half++) begin : g_head_half
    for (genvar field = 0; field < FIELDS; field++) begin : g_head_field
      assign head_select[half][field] = (head_page[8] == 1'(half)) && (head_page[12:9] == 4'(field));
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_select <= head_select;
    stage_page <= head_page;
    stage_line <= head_line;
    stage_offset <= head_offset;
    stage_tag <= head_tag;
    stage_write <= head_write;
  end

  // entry select; the tier is taken per field so that it needs no wide mux first
  always_comb begin
    read_location = '0;
    read_tier = 1'b0;
    for (int half = 0; half < 2; half++) begin
      for (int field = 0; field < FIELDS; field++) begin
        if (stage_select[half][field]) begin
          read_location = read_location | remap_rdata[half][ENTRY_W*field +: ENTRY_W];
          read_tier = read_tier | (remap_rdata[half][ENTRY_W*field+9 +: 4] != 4'd0);
        end
      end
    end
  end

  assign table_location = stage_held ? held_location : read_location;
  assign table_tier = stage_held ? (held_location[12:9] != 4'd0) : read_tier;
  assign table_slot = table_tier ? {3'(table_location[12:9] - 4'd1), table_location[8:0]} : {3'd0, table_location[8:0]};

  // keep the entry while stalled
  logic held_clk;

  pme_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (stage_valid && !stage_held),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_location <= read_location;
  end

  // Mid-swap check. Every comparison is registered for both the head and the stage,
  // against the next values of the pair pages and pointers, and stage_held picks the
  // one that belongs to the request now in the stage, so no late signal reaches them.
  logic head_slow_q;
  logic head_fast_q;
  logic stage_slow_q;
  logic stage_fast_q;
  logic head_below_committed_q;
  logic head_below_closed_q;
  logic stage_below_committed_q;
  logic stage_below_closed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slow_q <= 1'b0;
      head_fast_q <= 1'b0;
      stage_slow_q <= 1'b0;
      stage_fast_q <= 1'b0;
      head_below_committed_q <= 1'b0;
      head_below_closed_q <= 1'b0;
      stage_below_committed_q <= 1'b0;
      stage_below_closed_q <= 1'b0;
    end else begin
      head_slow_q <= (head_page == pair_slow_page_next);
      head_fast_q <= (head_page == pair_fast_page_next);
      stage_slow_q <= (stage_page == pair_slow_page_next);
      stage_fast_q <= (stage_page == pair_fast_page_next);
      head_below_committed_q <= ({1'b0, head_line} < committed_lines_next);
      head_below_closed_q <= ({1'b0, head_line[LINE_W-1:6]} < closed_chunks_next);
      stage_below_committed_q <= ({1'b0, stage_line} < committed_lines_next);
      stage_below_closed_q <= ({1'b0, stage_line[LINE_W-1:6]} < closed_chunks_next);
    end
  end

  assign is_slow_page = pair_active && (stage_held ? stage_slow_q : head_slow_q);
  assign is_fast_page = pair_active && (stage_held ? stage_fast_q : head_fast_q);
  assign override = is_slow_page || is_fast_page;
  assign below_committed = stage_held ? stage_below_committed_q : head_below_committed_q;
  assign below_closed = stage_held ? stage_below_closed_q : head_below_closed_q;

  assign wait_for_copy = override && !below_committed && below_closed;

  // slow page: new is the fast slot; fast page: new is the slow slot
  assign override_tier = is_slow_page ? !below_committed : below_committed;
  assign override_slot = override_tier ? pair_slow_slot : {3'd0, pair_fast_slot};

  assign result_tier = override ? override_tier : table_tier;
  assign result_slot = override ? override_slot : table_slot;

  // tier credits
  assign credit_ok = result_tier ? (credits_lp != 4'd0) : (credits_hbm != 4'd0);
  assign fire = stage_valid && !wait_for_copy && credit_ok;

  // counters select among precomputed values, so that fire arrives last
  logic [3:0] credits_hbm_returned;
  logic [3:0] credits_hbm_used;
  logic [3:0] credits_lp_returned;
  logic [3:0] credits_lp_used;

  assign credits_hbm_returned = credit_hbm ? credits_hbm + 4'd1 : credits_hbm;
  assign credits_hbm_used = credit_hbm ? credits_hbm : credits_hbm - 4'd1;
  assign credits_lp_returned = credit_lp ? credits_lp + 4'd1 : credits_lp;
  assign credits_lp_used = credit_lp ? credits_lp : credits_lp - 4'd1;
  assign credits_hbm_next = (fire && !result_tier) ? credits_hbm_used : credits_hbm_returned;
  assign credits_lp_next = (fire && result_tier) ? credits_lp_used : credits_lp_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_hbm <= 4'(XLT_CREDITS);
      credits_lp <= 4'(XLT_CREDITS);
    end else begin
      credits_hbm <= credits_hbm_next;
      credits_lp <= credits_lp_next;
    end
  end

  // tracker feed
  assign access_valid = fire && result_tier;
  assign access_page = stage_page;

  // output register
  logic output_clk;
  logic [OUTPUT_BITS-1:0] output_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlt_valid <= 1'b0;
    end else begin
      xlt_valid <= fire;
    end
  end

  pme_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= {result_tier, result_slot, stage_line, stage_offset, stage_tag, stage_write};
  end

  assign xlt_tier = output_data[OUTPUT_BITS-1];
  assign xlt_slot = output_data[OUTPUT_BITS-2 -: SLOW_W];
  assign xlt_line = output_data[OUTPUT_BITS-2-SLOW_W -: LINE_W];
  assign xlt_offset = output_data[OUTPUT_BITS-2-SLOW_W-LINE_W -: OFFSET_W];
  assign xlt_tag = output_data[TAG_W:1];
  assign xlt_write = output_data[0];

endmodule
