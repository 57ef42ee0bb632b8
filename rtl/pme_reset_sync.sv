// Reset synchroniser: asynchronous assertion, synchronous release, then two
// plain stages so that every user sees both edges of the reset on its clock.
// rst_early_n asserts with the pin, for the gates that close the handshake
// outputs at once; no register samples it.
module pme_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic first_n;
  logic second;
  logic held_n;
  logic stage1_n;
  logic stage2_n;

  // first stage sets, so QN reads 0 in reset and 1 after release
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_async_n),
    .RESETN (1'b1),
    .QN     (first_n)
  );

  // second stage clears, so QN reads 1 in reset and 0 after release
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .SETN   (1'b1),
    .RESETN (rst_async_n),
    .QN     (second)
  );

  // scan mode takes the pin straight to the plain stages
  assign held_n = scan_mode ? rst_async_n : !second;

  // the asynchronous assertion is resampled here, never used directly
  always_ff @(posedge clk) begin
    stage1_n <= held_n;
    stage2_n <= stage1_n;
  end

  assign rst_early_n = held_n;
  assign rst_sync_n = stage2_n;

endmodule
