// Scan shift through every chain of the stitched pme_top netlist
//
// The top with its partitions, or a partition alone (POD_ONLY = 1). A pseudo-random pattern
// is shifted into every chain at once with scan_en = 1 and
// scan_mode = 1. Every flop starts unknown, so a chain's length is the first cycle in which
// its scan_out is known. From then on scan_out must repeat the input of that many cycles
// before. The kit's scan flop has only QN, so each flop inverts: the output equals the input
// when the length is even, and its complement when it is odd.
`timescale 1ps/1ps

module scan_shift_tb;

  parameter bit POD_ONLY = 1'b0;
  // longest chain expected, at most the specification's 1,600 flops
  parameter int LONGEST = 1600;
  localparam int CHAINS = POD_ONLY ? 4 : 24;
  localparam int PERIOD = 10000;
  localparam int CYCLES = LONGEST + 100;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  // unknown until the pattern starts, so that no known value enters a chain early
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] pattern = 32'h1F2E_3D4C;

  if (POD_ONLY) begin : g_pod
    pme_pod dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .scan_en   (1'b1),
      .scan_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : g_top
    pme_top dut (
      .clk       (clk),
      .pclk      (pclk),
      .rst_n     (1'b1),
      .presetn   (1'b1),
      .scan_en   (1'b1),
      .scan_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // both clocks from the tester, in phase
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) pclk = !pclk;

  initial begin
    int length;
    int errors;
    logic [CHAINS-1:0] sample;
    logic expected;
    int failed;
    int total;

    // shift: sample the outputs, then apply the next inputs, on each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        scan_in[bit_index] = pattern[0];
      end
      applied[cycle] = scan_in;
    end

    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // a value applied on falling edge k is at scan_out on falling edge k + length
      length = 0;
      sample = seen[0];
      while (length < CYCLES - 1 && sample[chain] !== 1'b0 && sample[chain] !== 1'b1) begin
        length++;
        sample = seen[length];
      end
      errors = 0;
      if (length == 0 || length > LONGEST || length > 1600) begin
        $display("CHAIN %0d FAIL: first known output after %0d cycles, expected 1 to %0d", chain, length, LONGEST);
        failed++;
      end else begin
        for (int cycle = 0; cycle + length < CYCLES; cycle++) begin
          sample = applied[cycle];
          expected = sample[chain] ^ length[0];
          sample = seen[cycle + length];
          if (sample[chain] !== expected) begin
            errors++;
          end
        end
        if (errors == 0) begin
          $display("CHAIN %0d length %0d PASS", chain, length);
          total += length;
        end else begin
          $display("CHAIN %0d length %0d FAIL: %0d of %0d outputs differ", chain, length, errors, CYCLES - length);
          failed++;
        end
      end
    end

    $display("FIGURE scan_flops_shifted %0d", total);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
