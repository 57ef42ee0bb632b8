// First-in first-out queue of the output merge; the writer holds credits, so it never overflows
module pme_merge_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   occupancy;
  logic [WIDTH-1:0]     entries [DEPTH];
  logic [DEPTH-1:0]     entry_clock;

  // entry storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && (write_pointer == POINTER_W'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= write_data;
    end

    assign entries[index] = stored;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      not_empty <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (read) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      occupancy <= occupancy + (POINTER_W + 1)'(write) - (POINTER_W + 1)'(read);
      not_empty <= (occupancy + (POINTER_W + 1)'(write) - (POINTER_W + 1)'(read)) != '0;
    end
  end

  assign head = entries[read_pointer];

endmodule
