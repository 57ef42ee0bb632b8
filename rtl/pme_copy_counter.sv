// Counter of the copy engine, clocked through a clock gate
module pme_copy_counter #(
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  output logic [WIDTH-1:0] count
);

  logic count_clock;

  // The gate stays open in reset so that the synchronous reset reaches the register.
  // The increment then sees only the register, and a late advance reaches only the
  // gate's enable.
  pme_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
