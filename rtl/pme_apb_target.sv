// Far side of the APB handshake on clk. A request toggle that differs from the
// acknowledge toggle marks a waiting access: its fields, held stable by the
// pclk side, are copied in one cycle and carried out on the registers in the
// next, which also latches the response and flips the acknowledge toggle.
module pme_apb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the pclk domain
  input  logic        request_toggle,
  input  logic [9:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,

  // response towards the pclk domain
  output logic        acknowledge_toggle,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // register access, one cycle long
  output logic        access_valid,
  output logic [9:0]  access_index,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_synced;
  logic pending;
  logic loaded;
  logic command_clock;
  logic response_clock;

  pme_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign pending = request_synced != acknowledge_toggle;

  // copy the held request
  pme_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (pending && !loaded),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    access_index <= request_index;
    access_write <= request_write;
    access_wdata <= request_wdata;
  end

  // carry out and answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      loaded <= pending && !loaded;
      if (loaded) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  assign access_valid = loaded;

  // response held until the next access
  pme_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (loaded),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

endmodule
