// Swap sequencer: promotes one nominated slow page at a time into a fast slot.
// It reads the page's remap entry (a page already fast is skipped), lets the clock
// hand pick a victim slot and reads the victim page from the inverted table. Each
// chunk is first closed to lookups (closed_chunks); in the next cycle the requests
// still outstanding at each tier are recorded, and the chunk is requested from the
// copy engine once that many more have been accepted there. When all 4,096 lines have committed, both tables are updated with one
// read-modify-write per distinct word, and the pair's override ends when the
// lookup that was in the stage during the last write has left.
module pme_pod_sequencer
  import pme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    enable,
  input  logic                    init_done,

  // nominations from the tracker
  input  logic                    nomination_valid,
  input  logic [PAGE_W-1:0]       nomination_page,
  output logic                    nomination_ready,

  // remap table port
  output logic                    remap_access,
  output logic                    remap_write,
  output logic [8:0]              remap_word,
  output logic [WORD_W-1:0]       remap_wdata,
  input  logic [1:0][WORD_W-1:0]  remap_rdata,

  // inverted table port
  output logic                    inverted_access,
  output logic                    inverted_write,
  output logic [8:0]              inverted_word,
  output logic [WORD_W-1:0]       inverted_wdata,
  input  logic [1:0][WORD_W-1:0]  inverted_rdata,

  // victim search
  output logic                    search,
  input  logic                    victim_valid,
  input  logic [FAST_W-1:0]       victim_slot,

  // lookup pipeline
  input  logic [3:0]              credits_hbm,
  input  logic [3:0]              credits_lp,
  input  logic                    credit_hbm,
  input  logic                    credit_lp,
  input  logic                    stage_valid_next,
  input  logic                    fire,

  // copy engine
  input  logic                    cpy_grant,
  input  logic                    cpy_commit,
  output logic                    cpy_req_valid,
  output logic [CHUNK_W-1:0]      cpy_req_chunk,

  // active pair
  output logic                    pair_active,
  output logic [PAGE_W-1:0]       pair_slow_page_next,
  output logic [PAGE_W-1:0]       pair_fast_page_next,
  output logic [FAST_W-1:0]       pair_fast_slot,
  output logic [SLOW_W-1:0]       pair_slow_slot,
  output logic [LINE_W:0]         committed_lines_next,
  output logic [CHUNK_W:0]        closed_chunks_next,

  // status
  output logic                    swap_active,
  output logic [15:0]             swap_count,
  output logic [15:0]             skip_count
);

  typedef enum logic [3:0] {
    IDLE,
    READ_PAGE,
    CHECK_PAGE,
    SEARCH_VICTIM,
    READ_VICTIM,
    SET_PAIR,
    CLOSE_CHUNK,
    RECORD_CHUNK,
    DRAIN_CHUNK,
    WAIT_GRANT,
    WAIT_COMMITS,
    COMMIT_READ_FIRST,
    COMMIT_WRITE_FIRST,
    COMMIT_READ_SECOND,
    COMMIT_WRITE_SECOND,
    END_OVERRIDE
  } state_t;

  function automatic logic [ENTRY_W-1:0] select_field(input logic [WORD_W-1:0] word, input logic [3:0] field);
    logic [ENTRY_W-1:0] entry;
    entry = '0;
    for (int index = 0; index < FIELDS; index++) begin
      if (field == 4'(index)) begin
        entry = word[ENTRY_W*index +: ENTRY_W];
      end
    end
    return entry;
  endfunction

  function automatic logic [WORD_W-1:0] merge_fields(
    input logic [WORD_W-1:0]  word,
    input logic               update_first,
    input logic [3:0]         field_first,
    input logic [ENTRY_W-1:0] value_first,
    input logic               update_second,
    input logic [3:0]         field_second,
    input logic [ENTRY_W-1:0] value_second
  );
    logic [WORD_W-1:0] merged;
    merged = '0;
    for (int index = 0; index < FIELDS; index++) begin
      merged[ENTRY_W*index +: ENTRY_W] = word[ENTRY_W*index +: ENTRY_W];
      if (update_first && (field_first == 4'(index))) begin
        merged[ENTRY_W*index +: ENTRY_W] = value_first;
      end
      if (update_second && (field_second == 4'(index))) begin
        merged[ENTRY_W*index +: ENTRY_W] = value_second;
      end
    end
    return merged;
  endfunction

  state_t state;
  state_t state_next;

  logic                 take_nomination;
  logic [LOC_W-1:0]     page_location;
  logic                 page_is_slow;
  logic                 chunk_drained;
  logic [LOC_W-1:0]     slow_location;
  logic [LOC_W-1:0]     fast_location;
  logic                 remap_same_word;
  logic                 inverted_same_word;
  logic                 second_step;
  logic                 write_first;
  logic                 write_second;
  logic [3:0]           drain_hbm;
  logic [3:0]           drain_lp;
  logic                 pending_lookup;
  logic                 last_write;
  logic [LINE_W:0]      committed_lines;
  logic [CHUNK_W:0]     closed_chunks;
  logic [PAGE_W-1:0]    pair_slow_page;
  logic [PAGE_W-1:0]    pair_fast_page;

  // locations of the pair
  assign slow_location = {4'(pair_slow_slot[SLOW_W-1:9]) + 4'd1, pair_slow_slot[8:0]};
  assign fast_location = {4'd0, pair_fast_slot};

  // nominated page entry
  assign page_location = select_field(remap_rdata[pair_slow_page[8]], pair_slow_page[12:9]);
  assign page_is_slow = (page_location[12:9] != 4'd0);

  assign nomination_ready = (state == IDLE) && enable && init_done;
  assign take_nomination = nomination_ready && nomination_valid;
  assign search = (state == SEARCH_VICTIM);
  assign chunk_drained = (drain_hbm == 4'd0) && (drain_lp == 4'd0);

  // state sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take_nomination) begin
          state_next = READ_PAGE;
        end
      end
      READ_PAGE: begin
        state_next = CHECK_PAGE;
      end
      CHECK_PAGE: begin
        state_next = page_is_slow ? SEARCH_VICTIM : IDLE;
      end
      SEARCH_VICTIM: begin
        if (victim_valid) begin
          state_next = READ_VICTIM;
        end
      end
      READ_VICTIM: begin
        state_next = SET_PAIR;
      end
      SET_PAIR: begin
        state_next = CLOSE_CHUNK;
      end
      CLOSE_CHUNK: begin
        state_next = RECORD_CHUNK;
      end
      RECORD_CHUNK: begin
        state_next = DRAIN_CHUNK;
      end
      DRAIN_CHUNK: begin
        if (chunk_drained) begin
          state_next = WAIT_GRANT;
        end
      end
      WAIT_GRANT: begin
        if (cpy_grant) begin
          state_next = closed_chunks[CHUNK_W] ? WAIT_COMMITS : CLOSE_CHUNK;
        end
      end
      WAIT_COMMITS: begin
        if (committed_lines[LINE_W]) begin
          state_next = COMMIT_READ_FIRST;
        end
      end
      COMMIT_READ_FIRST: begin
        state_next = COMMIT_WRITE_FIRST;
      end
      COMMIT_WRITE_FIRST: begin
        state_next = last_write ? END_OVERRIDE : COMMIT_READ_SECOND;
      end
      COMMIT_READ_SECOND: begin
        state_next = COMMIT_WRITE_SECOND;
      end
      COMMIT_WRITE_SECOND: begin
        state_next = END_OVERRIDE;
      end
      END_OVERRIDE: begin
        if (!pending_lookup || fire) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      swap_active <= 1'b0;
    end else begin
      state <= state_next;
      swap_active <= (state_next != IDLE);
    end
  end

  // pair registers, next values for the lookup stage's registered comparisons
  assign pair_slow_page_next = take_nomination ? nomination_page : pair_slow_page;
  assign pair_fast_page_next = (state == SET_PAIR) ? inverted_rdata[pair_fast_slot[8]][ENTRY_W-1:0] : pair_fast_page;

  logic slow_page_clk;
  logic slow_slot_clk;
  logic fast_slot_clk;
  logic fast_page_clk;

  pme_clock_gate u_slow_page_gate (
    .clk         (clk),
    .enable      (take_nomination),
    .test_enable (scan_en),
    .gated_clk   (slow_page_clk)
  );

  always_ff @(posedge slow_page_clk) begin
    pair_slow_page <= pair_slow_page_next;
  end

  pme_clock_gate u_slow_slot_gate (
    .clk         (clk),
    .enable      (state == CHECK_PAGE),
    .test_enable (scan_en),
    .gated_clk   (slow_slot_clk)
  );

  always_ff @(posedge slow_slot_clk) begin
    pair_slow_slot <= {3'(page_location[12:9] - 4'd1), page_location[8:0]};
  end

  pme_clock_gate u_fast_slot_gate (
    .clk         (clk),
    .enable      (search && victim_valid),
    .test_enable (scan_en),
    .gated_clk   (fast_slot_clk)
  );

  always_ff @(posedge fast_slot_clk) begin
    pair_fast_slot <= victim_slot;
  end

  pme_clock_gate u_fast_page_gate (
    .clk         (clk),
    .enable      (state == SET_PAIR),
    .test_enable (scan_en),
    .gated_clk   (fast_page_clk)
  );

  always_ff @(posedge fast_page_clk) begin
    pair_fast_page <= pair_fast_page_next;
  end

  // line pointers, next values for the lookup stage's registered comparisons
  always_comb begin
    committed_lines_next = committed_lines;
    closed_chunks_next = closed_chunks;
    if (state == SET_PAIR) begin
      committed_lines_next = '0;
      closed_chunks_next = '0;
    end else begin
      if (pair_active && cpy_commit && !committed_lines[LINE_W]) begin
        committed_lines_next = committed_lines + 1'b1;
      end
      if (state == CLOSE_CHUNK) begin
        closed_chunks_next = closed_chunks + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_lines <= '0;
      closed_chunks <= '0;
      cpy_req_chunk <= '0;
    end else begin
      committed_lines <= committed_lines_next;
      closed_chunks <= closed_chunks_next;
      if (state == CLOSE_CHUNK) begin
        cpy_req_chunk <= closed_chunks[CHUNK_W-1:0];
      end
    end
  end

  // override of the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
    end else if (state == SET_PAIR) begin
      pair_active <= 1'b1;
    end else if ((state == END_OVERRIDE) && (!pending_lookup || fire)) begin
      pair_active <= 1'b0;
    end
  end

  // Chunk release. Requests that leave in the cycle after the close already saw it,
  // so the record takes the requests outstanding at that cycle's start, less a credit
  // that returns in it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_hbm <= '0;
      drain_lp <= '0;
      cpy_req_valid <= 1'b0;
    end else begin
      cpy_req_valid <= (state == DRAIN_CHUNK) && chunk_drained;
      if (state == RECORD_CHUNK) begin
        drain_hbm <= 4'(XLT_CREDITS) - credits_hbm - {3'd0, credit_hbm};
        drain_lp <= 4'(XLT_CREDITS) - credits_lp - {3'd0, credit_lp};
      end else begin
        if (credit_hbm && (drain_hbm != 4'd0)) begin
          drain_hbm <= drain_hbm - 4'd1;
        end
        if (credit_lp && (drain_lp != 4'd0)) begin
          drain_lp <= drain_lp - 4'd1;
        end
      end
    end
  end

  // table commit
  assign remap_same_word = (pair_slow_page[8:0] == pair_fast_page[8:0]);
  assign inverted_same_word = (pair_fast_slot == slow_location[8:0]);
  assign second_step = (state == COMMIT_READ_SECOND) || (state == COMMIT_WRITE_SECOND);
  assign write_first = (state == COMMIT_WRITE_FIRST);
  assign write_second = (state == COMMIT_WRITE_SECOND);
  assign last_write = write_second || (write_first && remap_same_word && inverted_same_word);

  assign remap_access = (state == READ_PAGE)
                     || (state == COMMIT_READ_FIRST)
                     || write_first
                     || (second_step && !remap_same_word);
  assign remap_write = write_first || write_second;
  assign remap_word = second_step ? pair_fast_page[8:0] : pair_slow_page[8:0];
  assign remap_wdata = merge_fields(remap_rdata[remap_word[8]],
                                    write_first, pair_slow_page[12:9], fast_location,
                                    write_second || (write_first && remap_same_word), pair_fast_page[12:9], slow_location);

  assign inverted_access = (state == READ_VICTIM)
                        || (state == COMMIT_READ_FIRST)
                        || write_first
                        || (second_step && !inverted_same_word);
  assign inverted_write = write_first || write_second;
  assign inverted_word = second_step ? slow_location[8:0] : pair_fast_slot;
  assign inverted_wdata = merge_fields(inverted_rdata[inverted_word[8]],
                                       write_first, 4'd0, pair_slow_page,
                                       write_second || (write_first && inverted_same_word), slow_location[12:9], pair_fast_page);

  // lookups that read before the last write keep the override
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_lookup <= 1'b0;
    end else if (last_write) begin
      pending_lookup <= stage_valid_next;
    end else if (fire) begin
      pending_lookup <= 1'b0;
    end
  end

  // status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_count <= '0;
      skip_count <= '0;
    end else begin
      if (last_write) begin
        swap_count <= swap_count + 1'b1;
      end
      if ((state == CHECK_PAGE) && !page_is_slow) begin
        skip_count <= skip_count + 1'b1;
      end
    end
  end

endmodule
