// APB slave on pclk. The first cycle of an access latches address, direction
// and write data and flips the request toggle towards the clk domain; the
// access phase waits until the synchronised acknowledge toggle matches, takes
// the response that the clk side holds stable, and completes one cycle later.
// While the core domain is in reset an access completes at once with PSLVERR.
module pme_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request towards the clk domain
  output logic        request_toggle,
  output logic [9:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,

  // response from the clk domain
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic handshake_rst_n;
  logic acknowledge_synced;
  logic start;
  logic waiting;
  logic answered;
  logic refused;
  logic finish;
  logic request_clock;
  logic response_clock;

  // the handshake also clears while the core domain is in reset
  assign handshake_rst_n = rst_n && core_rst_n;

  pme_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (handshake_rst_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  // access steps
  // An access starts on PSEL alone, so that one whose setup phase fell in the
  // last cycles of this domain's reset still completes.
  assign start = apb_psel && !waiting && !apb_pready;
  assign answered = waiting && core_rst_n && (acknowledge_synced == request_toggle);
  assign refused = (waiting || start) && !core_rst_n;
  assign finish = answered || refused;

  // request holding registers
  pme_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_index <= apb_paddr[11:2];
    request_write <= apb_pwrite;
    request_wdata <= apb_pwdata;
  end

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      waiting <= (waiting || start) && !finish;
      apb_pready <= finish;
    end
  end

  // response registers
  pme_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (finish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (refused) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b1;
    end else begin
      apb_prdata <= response_rdata;
      apb_pslverr <= response_error;
    end
  end

endmodule
