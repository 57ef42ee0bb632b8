// Copy arbitration among the pods and the table of granted chunk descriptors.
// Each pod's chunk request is held until granted. One pending request is granted
// per cycle, round-robin after the last granted pod, while the descriptor table has
// a free entry. The grant writes {pod, fast slot, slow slot, chunk} into the entry
// of the chunk's sequence number, where it stays until the chunk's last line commits.
module pme_copy_arbiter
  import pme_pkg::*;
#(
  parameter int CHUNK_SEQ_W = 5,
  parameter int ENTRY_INDEX_W = 3
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [PODS-1:0]                         pod_cpy_req_valid,
  input  logic [PODS-1:0][FAST_W-1:0]             pod_cpy_req_fast_slot,
  input  logic [PODS-1:0][SLOW_W-1:0]             pod_cpy_req_slow_slot,
  input  logic [PODS-1:0][CHUNK_W-1:0]            pod_cpy_req_chunk,
  output logic [PODS-1:0]                         pod_cpy_grant,

  input  logic [CHUNK_SEQ_W-1:0]                  commit_chunk,
  output logic [CHUNK_SEQ_W-1:0]                  grant_count,

  output logic [2**ENTRY_INDEX_W-1:0][1:0]        descriptor_pod,
  output logic [2**ENTRY_INDEX_W-1:0][FAST_W-1:0] descriptor_fast_slot,
  output logic [2**ENTRY_INDEX_W-1:0][SLOW_W-1:0] descriptor_slow_slot,
  output logic [2**ENTRY_INDEX_W-1:0][CHUNK_W-1:0] descriptor_chunk
);

  localparam int ENTRIES = 2**ENTRY_INDEX_W;

  // pending requests
  logic [PODS-1:0]               pending;
  logic [PODS-1:0][FAST_W-1:0]   pending_fast_slot;
  logic [PODS-1:0][SLOW_W-1:0]   pending_slow_slot;
  logic [PODS-1:0][CHUNK_W-1:0]  pending_chunk;
  logic [PODS-1:0]               pending_clock;

  // arbitration
  logic [1:0]                    last_pod;
  logic [1:0]                    winner;
  logic                          winner_found;
  logic [CHUNK_SEQ_W-1:0]        chunks_in_use;
  logic                          table_room;
  logic                          grant_fire;
  logic [ENTRY_INDEX_W-1:0]      grant_index;

  // descriptor table
  logic [ENTRIES-1:0]            entry_write;
  logic [ENTRIES-1:0]            entry_clock;

  // request capture
  for (genvar pod = 0; pod < PODS; pod++) begin : g_pending
    pme_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pod_cpy_req_valid[pod]),
      .test_enable (scan_en),
      .gated_clk   (pending_clock[pod])
    );

    logic [FAST_W-1:0]  fast_slot;
    logic [SLOW_W-1:0]  slow_slot;
    logic [CHUNK_W-1:0] chunk;

    always_ff @(posedge pending_clock[pod]) begin
      fast_slot <= pod_cpy_req_fast_slot[pod];
      slow_slot <= pod_cpy_req_slow_slot[pod];
      chunk <= pod_cpy_req_chunk[pod];
    end

    assign pending_fast_slot[pod] = fast_slot;
    assign pending_slow_slot[pod] = slow_slot;
    assign pending_chunk[pod] = chunk;

    // A new request wins over the grant of the previous one
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[pod] <= 1'b0;
      end else if (pod_cpy_req_valid[pod]) begin
        pending[pod] <= 1'b1;
      end else if (grant_fire && winner == pod) begin
        pending[pod] <= 1'b0;
      end
    end
  end

  // round-robin choice
  always_comb begin
    winner = last_pod;
    winner_found = 1'b0;
    for (int step = 1; step <= PODS; step++) begin
      if (!winner_found && pending[2'(last_pod + step)]) begin
        winner = 2'(last_pod + step);
        winner_found = 1'b1;
      end
    end
  end

  assign chunks_in_use = grant_count - commit_chunk;
  assign table_room = (chunks_in_use < CHUNK_SEQ_W'(ENTRIES));
  assign grant_fire = winner_found && table_room;
  assign grant_index = grant_count[ENTRY_INDEX_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pod <= 2'd3;
      pod_cpy_grant <= '0;
    end else begin
      pod_cpy_grant <= '0;
      if (grant_fire) begin
        last_pod <= winner;
        pod_cpy_grant[winner] <= 1'b1;
      end
    end
  end

  pme_copy_counter #(
    .WIDTH (CHUNK_SEQ_W)
  ) u_grant_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (grant_fire),
    .count   (grant_count)
  );

  // descriptor entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign entry_write[entry] = grant_fire && (grant_index == ENTRY_INDEX_W'(entry));

    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [1:0]         pod;
    logic [FAST_W-1:0]  fast_slot;
    logic [SLOW_W-1:0]  slow_slot;
    logic [CHUNK_W-1:0] chunk;

    always_ff @(posedge entry_clock[entry]) begin
      pod <= winner;
      fast_slot <= pending_fast_slot[winner];
      slow_slot <= pending_slow_slot[winner];
      chunk <= pending_chunk[winner];
    end

    assign descriptor_pod[entry] = pod;
    assign descriptor_fast_slot[entry] = fast_slot;
    assign descriptor_slow_slot[entry] = slow_slot;
    assign descriptor_chunk[entry] = chunk;
  end

endmodule
