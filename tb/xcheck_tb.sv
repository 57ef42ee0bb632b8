// Four-state check of pme_top: no control output is unknown once a reset has acted
`timescale 1ns/1ps

module xcheck_tb;
  import pme_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  // minimum reset length: 8 cycles of each clock (specification, section "Resets")
  localparam real RESET_NS = 80.0;
  localparam int SWAP_READ_CYCLES = 6;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   fab_req_valid = 1'b0;
  logic                   fab_req_ready;
  logic [ADDR_W-1:0]      fab_req_addr = '0;
  logic [TAG_W-1:0]       fab_req_tag = '0;
  logic                   fab_req_write = 1'b0;
  logic                   hbm_req_valid;
  logic                   hbm_req_ready = 1'b1;
  logic [ADDR_W-1:0]      hbm_req_addr;
  logic [TAG_W-1:0]       hbm_req_tag;
  logic                   hbm_req_write;
  logic                   hbm_srd_valid;
  logic                   hbm_srd_ready = 1'b1;
  logic [ADDR_W-1:0]      hbm_srd_addr;
  logic                   hbm_srd_data_valid = 1'b0;
  logic [LINE_BITS-1:0]   hbm_srd_data = '0;
  logic                   hbm_swr_valid;
  logic                   hbm_swr_ready = 1'b1;
  logic [ADDR_W-1:0]      hbm_swr_addr;
  logic [LINE_BITS-1:0]   hbm_swr_data;
  logic                   lp_req_valid;
  logic                   lp_req_ready = 1'b1;
  logic [ADDR_W-1:0]      lp_req_addr;
  logic [TAG_W-1:0]       lp_req_tag;
  logic                   lp_req_write;
  logic                   lp_req_error;
  logic                   lp_srd_valid;
  logic                   lp_srd_ready = 1'b1;
  logic [ADDR_W-1:0]      lp_srd_addr;
  logic                   lp_srd_data_valid = 1'b0;
  logic [LINE_BITS-1:0]   lp_srd_data = '0;
  logic                   lp_swr_valid;
  logic                   lp_swr_ready = 1'b1;
  logic [ADDR_W-1:0]      lp_swr_addr;
  logic [LINE_BITS-1:0]   lp_swr_data;
  logic                   pclk = 1'b0;
  logic                   presetn = 1'b0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS_TOP-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  pme_top dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // checks
  bit checking = 1'b0;
  int checks = 0;
  int misses = 0;
  int swap_writes = 0;
  int tier_requests = 0;

  task automatic expect_known(string name, logic [LINE_BITS-1:0] value);
    checks++;
    if ($isunknown(value)) begin
      misses++;
      if (misses <= 20) begin
        $error("XCHECK %s is unknown (%b) at %0t", name, value[0], $time);
      end
    end
  endtask

  // clk-domain outputs, and their payload while valid
  always @(negedge clk) begin
    if (checking) begin
      expect_known("fab_req_ready", fab_req_ready);
      expect_known("hbm_req_valid", hbm_req_valid);
      expect_known("hbm_srd_valid", hbm_srd_valid);
      expect_known("hbm_swr_valid", hbm_swr_valid);
      expect_known("lp_req_valid", lp_req_valid);
      expect_known("lp_req_error", lp_req_error);
      expect_known("lp_srd_valid", lp_srd_valid);
      expect_known("lp_swr_valid", lp_swr_valid);
      expect_known("scan_out", scan_out);
      swap_writes += (hbm_swr_valid === 1'b1 && hbm_swr_ready) + (lp_swr_valid === 1'b1 && lp_swr_ready);
      tier_requests += (hbm_req_valid === 1'b1 && hbm_req_ready) + (lp_req_valid === 1'b1 && lp_req_ready);
      if (hbm_req_valid === 1'b1) begin
        expect_known("hbm_req_addr", hbm_req_addr);
        expect_known("hbm_req_tag", hbm_req_tag);
        expect_known("hbm_req_write", hbm_req_write);
      end
      if (lp_req_valid === 1'b1) begin
        expect_known("lp_req_addr", lp_req_addr);
        expect_known("lp_req_tag", lp_req_tag);
        expect_known("lp_req_write", lp_req_write);
      end
      if (hbm_srd_valid === 1'b1) begin
        expect_known("hbm_srd_addr", hbm_srd_addr);
      end
      if (lp_srd_valid === 1'b1) begin
        expect_known("lp_srd_addr", lp_srd_addr);
      end
      if (hbm_swr_valid === 1'b1) begin
        expect_known("hbm_swr_addr", hbm_swr_addr);
        expect_known("hbm_swr_data", hbm_swr_data);
      end
      if (lp_swr_valid === 1'b1) begin
        expect_known("lp_swr_addr", lp_swr_addr);
        expect_known("lp_swr_data", lp_swr_data);
      end
    end
  end

  // pclk-domain outputs; read data counts when an access completes
  always @(negedge pclk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite) begin
        expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  // tier model: ready pattern and swap read data after a fixed latency
  logic [15:0] ready_pattern = 16'hACE1;
  logic [SWAP_READ_CYCLES-1:0] hbm_reads = '0;
  logic [SWAP_READ_CYCLES-1:0] lp_reads = '0;

  always @(posedge clk) begin
    ready_pattern <= {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
    hbm_req_ready <= ready_pattern[3] || ready_pattern[7];
    lp_req_ready <= ready_pattern[5] || ready_pattern[9];
    hbm_swr_ready <= ready_pattern[1] || ready_pattern[11];
    lp_swr_ready <= ready_pattern[2] || ready_pattern[14];
    hbm_reads <= {hbm_reads[SWAP_READ_CYCLES-2:0], hbm_srd_valid === 1'b1 && hbm_srd_ready};
    lp_reads <= {lp_reads[SWAP_READ_CYCLES-2:0], lp_srd_valid === 1'b1 && lp_srd_ready};
    hbm_srd_data_valid <= hbm_reads[SWAP_READ_CYCLES-1];
    lp_srd_data_valid <= lp_reads[SWAP_READ_CYCLES-1];
    hbm_srd_data <= {16{ready_pattern, 16'h1234}};
    lp_srd_data <= {16{16'h5678, ready_pattern}};
  end

  // APB access, driven on the falling edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // fabric requests; a request waits while ready is low
  task automatic fabric_request(input logic [ADDR_W-1:0] address, input logic write);
    int waited;
    @(negedge clk);
    fab_req_valid = 1'b1;
    fab_req_addr = address;
    fab_req_write = write;
    fab_req_tag = fab_req_tag + 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (fab_req_ready !== 1'b1 && waited < 2000);
    @(negedge clk);
    fab_req_valid = 1'b0;
  endtask

  // window address of pod, page unit and page within the unit, line
  function automatic logic [ADDR_W-1:0] address_of(int pod, int unit, int page, int line);
    return {11'(unit), 9'(page), 2'(pod), 12'(line), 6'd0};
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic traffic(int count, int seed);
    for (int index = 0; index < count; index++) begin
      fabric_request(address_of((index + seed) % 4, 1 + (index % 3), (seed * 7 + index) % 5, index), index[0]);
    end
  endtask

  initial begin
    // both resets together from an unknown start, at the minimum length
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // a request in the first cycle after the reset, then the tables' initialisation
    $display("step: first request at %0t", $time);
    fabric_request(address_of(0, 0, 3, 1), 1'b0);
    wait (fab_req_ready === 1'b1);

    $display("step: configuration at %0t", $time);

    // configuration: short epochs and a low threshold, so that a swap starts
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b1, 12'h014, 32'd400);
    apb_access(1'b1, 12'h018, 32'd2);
    apb_access(1'b0, 12'h0FC, '0);
    apb_access(1'b1, 12'h000, 32'd1);

    $display("step: traffic at %0t", $time);

    // hot slow pages in every pod, and traffic around them
    for (int round = 0; round < 6; round++) begin
      for (int pod = 0; pod < 4; pod++) begin
        fabric_request(address_of(pod, 2, 9, round), 1'b1);
      end
    end
    traffic(40, 1);
    fabric_request(40'hFF_0000_0040, 1'b0);
    wait_clk(1500);
    apb_access(1'b0, 12'h004, '0);
    traffic(20, 2);

    $display("step: core reset at %0t", $time);

    // core reset alone, in mid-traffic and mid-swap
    fork
      traffic(30, 3);
      begin
        wait_clk(7);
        @(negedge clk);
        rst_n = 1'b0;
        #(RESET_NS);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    apb_access(1'b0, 12'h004, '0);
    wait (fab_req_ready === 1'b1);
    apb_access(1'b1, 12'h014, 32'd300);
    apb_access(1'b1, 12'h018, 32'd2);
    apb_access(1'b1, 12'h000, 32'd1);
    for (int round = 0; round < 4; round++) begin
      fabric_request(address_of(round, 3, 1, round), 1'b0);
      fabric_request(address_of(round, 3, 1, round + 1), 1'b0);
      fabric_request(address_of(round, 3, 1, round + 2), 1'b0);
    end
    wait_clk(800);

    $display("step: APB reset at %0t", $time);

    // APB reset alone, in the middle of an access, which the bus master abandons with it
    fork
      apb_access(1'b0, 12'h01C, '0);
      begin
        @(negedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(RESET_NS);
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, 12'h004, '0);

    $display("step: both resets at %0t", $time);

    // both resets together, then an access in the first cycle after them
    traffic(10, 4);
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      apb_access(1'b0, 12'h000, '0);
      fabric_request(address_of(1, 1, 1, 1), 1'b1);
    join
    wait (fab_req_ready === 1'b1);
    traffic(20, 5);
    wait_clk(200);

    if (misses == 0 && checks > 0) begin
      $display("FIGURE xcheck_samples %0d", checks);
      $display("FIGURE xcheck_tier_requests %0d", tier_requests);
      $display("FIGURE xcheck_swap_writes %0d", swap_writes);
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d of %0d samples unknown", misses, checks);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(400_000);
    $error("XCHECK FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
