// Swap-read commands to one tier, one line per cycle in transfer order.
// A line's read is loaded into the output register once its chunk is granted and
// its slot in the receiving ring has been drained, that is once the line 128 places
// earlier has been accepted as a swap write. The count of accepted reads tells the
// ring which data beats are expected and gates the opposite direction's writes.
module pme_copy_read_issue
  import pme_pkg::*;
#(
  parameter int BASE_W = 11,
  parameter int SLOT_W = 9,
  parameter int SEQ_W = 11,
  parameter int ENTRY_INDEX_W = 3,
  parameter int RING_LINES = 128
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        issue_enable,
  input  logic [SEQ_W-1:0]                            granted_lines,
  input  logic [SEQ_W-1:0]                            drained_lines,

  input  logic [BASE_W-1:0]                           base,
  input  logic [2**ENTRY_INDEX_W-1:0][1:0]            descriptor_pod,
  input  logic [2**ENTRY_INDEX_W-1:0][SLOT_W-1:0]     descriptor_slot,
  input  logic [2**ENTRY_INDEX_W-1:0][CHUNK_W-1:0]    descriptor_chunk,

  output logic                                        srd_valid,
  input  logic                                        srd_ready,
  output logic [ADDR_W-1:0]                           srd_addr,

  output logic [SEQ_W-1:0]                            accepted_lines
);

  logic [SEQ_W-1:0]  issue_line;
  logic [SEQ_W-1:0]  lines_ahead;
  logic [SEQ_W-1:0]  lines_in_ring;
  logic              line_granted;
  logic              slot_free;
  logic              output_free;
  logic              load;
  logic [ADDR_W-1:0] next_address;
  logic              address_clock;

  // issue conditions
  assign lines_ahead = granted_lines - issue_line;
  assign lines_in_ring = issue_line - drained_lines;
  assign line_granted = (lines_ahead != '0);
  assign slot_free = (lines_in_ring < SEQ_W'(RING_LINES));
  assign output_free = !srd_valid || srd_ready;
  assign load = output_free && issue_enable && line_granted && slot_free;

  // address of the next line
  pme_copy_line_address #(
    .BASE_W        (BASE_W),
    .SLOT_W        (SLOT_W),
    .SEQ_W         (SEQ_W),
    .ENTRY_INDEX_W (ENTRY_INDEX_W)
  ) u_address (
    .base             (base),
    .descriptor_pod   (descriptor_pod),
    .descriptor_slot  (descriptor_slot),
    .descriptor_chunk (descriptor_chunk),
    .line_sequence    (issue_line),
    .address          (next_address)
  );

  // output register
  pme_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    srd_addr <= next_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srd_valid <= 1'b0;
    end else if (output_free) begin
      srd_valid <= load;
    end
  end

  // line counters
  pme_copy_counter #(
    .WIDTH (SEQ_W)
  ) u_issue_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (load),
    .count   (issue_line)
  );

  pme_copy_counter #(
    .WIDTH (SEQ_W)
  ) u_accepted_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (srd_valid && srd_ready),
    .count   (accepted_lines)
  );

endmodule
