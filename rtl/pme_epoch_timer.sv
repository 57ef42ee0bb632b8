// Epoch timer: a pulse every epoch_cycles clk cycles, none while epoch_cycles is 0.
// A write of the length (restart) starts a new epoch of the new length.
module pme_epoch_timer #(
  parameter logic [31:0] RESET_CYCLES = 32'h0010_0000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] epoch_cycles,
  input  logic        restart,
  output logic        epoch_end
);

  logic [31:0] length;
  logic        running;
  logic        restart_late;
  logic [15:0] remaining_low;
  logic [15:0] remaining_high;
  logic        low_zero;
  logic        low_one;
  logic        high_zero;
  logic        last_cycle;

  // length and run flag, a cycle behind the register; the restart waits a
  // cycle as well so that it loads the new length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= RESET_CYCLES;
      running <= RESET_CYCLES != '0;
      restart_late <= 1'b0;
    end else begin
      length <= epoch_cycles;
      running <= epoch_cycles != '0;
      restart_late <= restart;
    end
  end

  // cycles left in the epoch, counting down to 1, in two halves with
  // registered flags, so that no 32-bit borrow chain sits in the loop
  assign last_cycle = running && low_one && high_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_low <= RESET_CYCLES[15:0];
      remaining_high <= RESET_CYCLES[31:16];
      low_zero <= RESET_CYCLES[15:0] == 16'd0;
      low_one <= RESET_CYCLES[15:0] == 16'd1;
      high_zero <= RESET_CYCLES[31:16] == 16'd0;
    end else if (restart_late || last_cycle) begin
      remaining_low <= length[15:0];
      remaining_high <= length[31:16];
      low_zero <= length[15:0] == 16'd0;
      low_one <= length[15:0] == 16'd1;
      high_zero <= length[31:16] == 16'd0;
    end else if (running) begin
      remaining_low <= remaining_low - 16'd1;
      low_zero <= remaining_low == 16'd1;
      low_one <= remaining_low == 16'd2;
      if (low_zero) begin
        remaining_high <= remaining_high - 16'd1;
        high_zero <= remaining_high == 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_end <= 1'b0;
    end else begin
      epoch_end <= last_cycle && !restart_late;
    end
  end

endmodule
