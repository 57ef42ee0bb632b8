// Self-checking top-level testbench of pme_top
`timescale 1ns / 1ps

module pme_tb;

  import pme_pkg::*;
  import pme_tb_pkg::*;
  import pme_tb_model_pkg::*;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  realtime clk_half_period;
  realtime pclk_half_period;

  // fabric
  logic fab_req_valid;
  logic fab_req_ready;
  logic [ADDR_W-1:0] fab_req_addr;
  logic [TAG_W-1:0] fab_req_tag;
  logic fab_req_write;

  // HBM3 controller
  logic hbm_req_valid;
  logic hbm_req_ready;
  logic [ADDR_W-1:0] hbm_req_addr;
  logic [TAG_W-1:0] hbm_req_tag;
  logic hbm_req_write;
  logic hbm_srd_valid;
  logic hbm_srd_ready;
  logic [ADDR_W-1:0] hbm_srd_addr;
  logic hbm_srd_data_valid;
  logic [LINE_BITS-1:0] hbm_srd_data;
  logic hbm_swr_valid;
  logic hbm_swr_ready;
  logic [ADDR_W-1:0] hbm_swr_addr;
  logic [LINE_BITS-1:0] hbm_swr_data;

  // LPDDR5X controller
  logic lp_req_valid;
  logic lp_req_ready;
  logic [ADDR_W-1:0] lp_req_addr;
  logic [TAG_W-1:0] lp_req_tag;
  logic lp_req_write;
  logic lp_req_error;
  logic lp_srd_valid;
  logic lp_srd_ready;
  logic [ADDR_W-1:0] lp_srd_addr;
  logic lp_srd_data_valid;
  logic [LINE_BITS-1:0] lp_srd_data;
  logic lp_swr_valid;
  logic lp_swr_ready;
  logic [ADDR_W-1:0] lp_swr_addr;
  logic [LINE_BITS-1:0] lp_swr_data;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // test
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS_TOP-1:0] scan_in;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  pme_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .fab_req_valid      (fab_req_valid),
    .fab_req_ready      (fab_req_ready),
    .fab_req_addr       (fab_req_addr),
    .fab_req_tag        (fab_req_tag),
    .fab_req_write      (fab_req_write),
    .hbm_req_valid      (hbm_req_valid),
    .hbm_req_ready      (hbm_req_ready),
    .hbm_req_addr       (hbm_req_addr),
    .hbm_req_tag        (hbm_req_tag),
    .hbm_req_write      (hbm_req_write),
    .hbm_srd_valid      (hbm_srd_valid),
    .hbm_srd_ready      (hbm_srd_ready),
    .hbm_srd_addr       (hbm_srd_addr),
    .hbm_srd_data_valid (hbm_srd_data_valid),
    .hbm_srd_data       (hbm_srd_data),
    .hbm_swr_valid      (hbm_swr_valid),
    .hbm_swr_ready      (hbm_swr_ready),
    .hbm_swr_addr       (hbm_swr_addr),
    .hbm_swr_data       (hbm_swr_data),
    .lp_req_valid       (lp_req_valid),
    .lp_req_ready       (lp_req_ready),
    .lp_req_addr        (lp_req_addr),
    .lp_req_tag         (lp_req_tag),
    .lp_req_write       (lp_req_write),
    .lp_req_error       (lp_req_error),
    .lp_srd_valid       (lp_srd_valid),
    .lp_srd_ready       (lp_srd_ready),
    .lp_srd_addr        (lp_srd_addr),
    .lp_srd_data_valid  (lp_srd_data_valid),
    .lp_srd_data        (lp_srd_data),
    .lp_swr_valid       (lp_swr_valid),
    .lp_swr_ready       (lp_swr_ready),
    .lp_swr_addr        (lp_swr_addr),
    .lp_swr_data        (lp_swr_data),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // bench state
  pme_scoreboard board;
  string test_name;
  longint cycle;

  // fabric request queue
  typedef struct {
    bit [ADDR_W-1:0] address;
    bit write;
    bit uncontended;
  } fabric_entry_t;
  fabric_entry_t fabric_queue[$];
  bit fabric_head_tagged;
  int fabric_head_tag;
  int next_tag;
  longint handshake_cycles[$];
  bit record_handshakes;

  // background traffic
  int background_load;
  int background_fast_low;
  int background_write_percent;
  int background_slow_percent;
  longint burst_done_cycle;
  bit reserved_page[int];

  // tier port behaviour: ready percentage per port, and holds that force ready low
  int req_ready_percent[2];
  int srd_ready_percent[2];
  int swr_ready_percent[2];
  bit req_hold[2];
  bit srd_hold[2];
  bit swr_hold[2];
  int swap_read_latency;

  // swap read data returning in order
  typedef struct {
    longint due;
    line_t data;
  } return_t;
  return_t hbm_returns[$];
  return_t lp_returns[$];
  longint hbm_last_due;
  longint lp_last_due;
  int beats_after_release;
  int beats_early[16];
  bit ready_seen_after_release;
  bit ready_in_reset_reported;
  bit powered_on;

  // reset observation
  int core_reset_low_cycles;
  longint core_release_cycle;
  longint first_accept_after_release;

  // port protocol: payload held while valid waits for ready
  bit hbm_req_waiting;
  bit lp_req_waiting;
  bit [ADDR_W+TAG_W:0] hbm_req_held;
  bit [ADDR_W+TAG_W+1:0] lp_req_held;
  bit hbm_srd_waiting;
  bit lp_srd_waiting;
  bit [ADDR_W-1:0] hbm_srd_held;
  bit [ADDR_W-1:0] lp_srd_held;
  bit hbm_swr_waiting;
  bit lp_swr_waiting;
  bit [ADDR_W+LINE_BITS-1:0] hbm_swr_held;
  bit [ADDR_W+LINE_BITS-1:0] lp_swr_held;

  // clocks; the core period comes from +period_ns, the APB clock is asynchronous at 100 MHz
  initial begin
    real period;
    clk = 0;
    pclk = 0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.111;
    end
    clk_half_period = period / 2.0;
    pclk_half_period = 5.0;
    fork
      forever begin
        #(clk_half_period) clk = ~clk;
      end
      begin
        #(0.377);
        forever begin
          #(pclk_half_period) pclk = ~pclk;
        end
      end
    join_none
  end

  // draws a ready for the next cycle
  function automatic logic draw_ready(int percent, bit hold);
    if (hold) begin
      return 1'b0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return ($urandom_range(0, 99) < percent) ? 1'b1 : 1'b0;
  endfunction

  // next free tag
  function automatic int allocate_tag();
    int tag;
    tag = next_tag;
    for (int step = 0; step < (1 << TAG_W); step++) begin
      if (!board.outstanding.exists(tag)) begin
        break;
      end
      tag = (tag + 1) % (1 << TAG_W);
    end
    next_tag = (tag + 1) % (1 << TAG_W);
    return tag;
  endfunction

  function automatic void fabric_push(bit [ADDR_W-1:0] address, bit write, bit uncontended = 0);
    fabric_entry_t entry;
    entry.address = address;
    entry.write = write;
    entry.uncontended = uncontended;
    fabric_queue.push_back(entry);
  endfunction

  function automatic void page_push(int pod, int page, int line, bit write, bit uncontended = 0);
    fabric_push(fabric_address(board.window_base, pod, page, line, $urandom_range(0, 63)), write, uncontended);
  endfunction

  // background request drawn from the current mapping: fast pages above
  // background_fast_low, so the clock hand's path stays untouched, and cold slow pages
  function automatic void background_push();
    int pod;
    int page;
    int location;
    bit write;
    pod = $urandom_range(0, PODS - 1);
    write = ($urandom_range(0, 99) < background_write_percent);
    for (int attempt = 0; attempt < 8; attempt++) begin
      if ($urandom_range(0, 99) >= background_slow_percent) begin
        location = $urandom_range(background_fast_low, FAST_SLOTS - 1);
      end else begin
        location = $urandom_range(FAST_SLOTS, PAGES_PER_POD - 1);
      end
      page = board.inverted[pod][location];
      if (!reserved_page.exists(page_key(pod, page))) begin
        page_push(pod, page, $urandom_range(0, LINES_PER_PAGE - 1), write);
        return;
      end
    end
  endfunction

  // monitor, scoreboard calls and port drivers, once per core clock
  always @(posedge clk) begin
    bit all_ready;
    line_t data;
    return_t item;

    board.cycle = cycle;

    // core reset pin
    if (!rst_n) begin
      core_reset_low_cycles++;
      if (!board.reset_active) begin
        board.reset_assert();
      end
    end else begin
      if (board.reset_active) begin
        board.reset_release();
        core_release_cycle = cycle;
        powered_on = 1;
        first_accept_after_release = -1;
        beats_after_release = 0;
        ready_seen_after_release = 0;
        for (int edge_index = 0; edge_index < 16; edge_index++) begin
          beats_early[edge_index] = 0;
        end
      end
      core_reset_low_cycles = 0;
    end

    // The fabric port refuses from the first cycle of a core reset; the tier
    // ports fall silent once the logic takes the reset on the fifth edge.
    // outputs are judged only after the power-on reset has acted
    if (core_reset_low_cycles >= 1 && fab_req_ready && !ready_in_reset_reported && powered_on) begin
      board.fail($sformatf("fab_req_ready is 1 in cycle %0d of a core reset%s", core_reset_low_cycles,
                           (fab_req_valid) ? ", and a request is accepted" : ""));
      ready_in_reset_reported = 1;
    end
    if (core_reset_low_cycles == 0) begin
      ready_in_reset_reported = 0;
    end
    if (core_reset_low_cycles >= 6) begin
      if (hbm_req_valid || lp_req_valid || hbm_srd_valid || lp_srd_valid || hbm_swr_valid ||
          lp_swr_valid) begin
        board.fail($sformatf("a tier port is active %0d cycles into a core reset (valid: hbm_req %0d lp_req %0d hbm_srd %0d lp_srd %0d hbm_swr %0d lp_swr %0d)",
                             core_reset_low_cycles, hbm_req_valid, lp_req_valid, hbm_srd_valid,
                             lp_srd_valid, hbm_swr_valid, lp_swr_valid));
      end
    end

    // swap read data that arrives after the reset ends, by edges since the release
    if (rst_n && (hbm_srd_data_valid || lp_srd_data_valid)) begin
      beats_after_release = beats_after_release + int'(hbm_srd_data_valid) + int'(lp_srd_data_valid);
      if (cycle - core_release_cycle < 16) begin
        beats_early[cycle - core_release_cycle] += int'(hbm_srd_data_valid) + int'(lp_srd_data_valid);
      end
    end

    // the fabric port opens within 300 cycles of the release
    if (rst_n && fab_req_ready) begin
      ready_seen_after_release = 1;
    end
    if (rst_n && !ready_seen_after_release && cycle - core_release_cycle == 300) begin
      board.fail("fab_req_ready is still 0 300 cycles after the core reset ended");
    end

    // fabric handshake
    if (fab_req_valid && fab_req_ready) begin
      if (!rst_n && core_reset_low_cycles > 8) begin
        board.fail("fabric request accepted during core reset");
      end
      if (rst_n && cycle - core_release_cycle < 256) begin
        board.fail($sformatf("fabric request accepted %0d cycles after the core reset ended, before the tables can be initialised",
                             cycle - core_release_cycle));
      end
      if (rst_n && first_accept_after_release < 0) begin
        first_accept_after_release = cycle;
      end
      board.fabric_accept(int'(fab_req_tag), fab_req_addr, fab_req_write, fabric_queue[0].uncontended);
      void'(fabric_queue.pop_front());
      fabric_head_tagged = 0;
      if (record_handshakes) begin
        handshake_cycles.push_back(cycle);
      end
    end

    // first valid cycle of each tier request
    if (hbm_req_valid) begin
      board.tier_valid(int'(hbm_req_tag));
    end
    if (lp_req_valid) begin
      board.tier_valid(int'(lp_req_tag));
    end

    // payload stability while waiting for ready; a reset may withdraw it
    if (rst_n && hbm_req_waiting && (!hbm_req_valid || {hbm_req_addr, hbm_req_tag, hbm_req_write} != hbm_req_held)) begin
      board.fail("hbm_req changed or dropped while waiting for ready");
    end
    if (rst_n && lp_req_waiting && (!lp_req_valid || {lp_req_addr, lp_req_tag, lp_req_write, lp_req_error} != lp_req_held)) begin
      board.fail("lp_req changed or dropped while waiting for ready");
    end
    if (rst_n && hbm_srd_waiting && (!hbm_srd_valid || hbm_srd_addr != hbm_srd_held)) begin
      board.fail("hbm_srd changed or dropped while waiting for ready");
    end
    if (rst_n && lp_srd_waiting && (!lp_srd_valid || lp_srd_addr != lp_srd_held)) begin
      board.fail("lp_srd changed or dropped while waiting for ready");
    end
    if (rst_n && hbm_swr_waiting && (!hbm_swr_valid || {hbm_swr_addr, hbm_swr_data} != hbm_swr_held)) begin
      board.fail("hbm_swr changed or dropped while waiting for ready");
    end
    if (rst_n && lp_swr_waiting && (!lp_swr_valid || {lp_swr_addr, lp_swr_data} != lp_swr_held)) begin
      board.fail("lp_swr changed or dropped while waiting for ready");
    end
    hbm_req_waiting = rst_n && hbm_req_valid && !hbm_req_ready;
    lp_req_waiting = rst_n && lp_req_valid && !lp_req_ready;
    hbm_srd_waiting = rst_n && hbm_srd_valid && !hbm_srd_ready;
    lp_srd_waiting = rst_n && lp_srd_valid && !lp_srd_ready;
    hbm_swr_waiting = rst_n && hbm_swr_valid && !hbm_swr_ready;
    lp_swr_waiting = rst_n && lp_swr_valid && !lp_swr_ready;
    hbm_req_held = {hbm_req_addr, hbm_req_tag, hbm_req_write};
    lp_req_held = {lp_req_addr, lp_req_tag, lp_req_write, lp_req_error};
    hbm_srd_held = hbm_srd_addr;
    lp_srd_held = lp_srd_addr;
    hbm_swr_held = {hbm_swr_addr, hbm_swr_data};
    lp_swr_held = {lp_swr_addr, lp_swr_data};

    // swap reads, then swap writes, then requests: a request to a line in the
    // cycle of that line's swap read or write counts as after the read and before the write
    if (rst_n && (hbm_srd_valid || lp_srd_valid) && cycle - core_release_cycle < SWAP_READ_LATENCY_MAX) begin
      board.fail($sformatf("swap read issued %0d cycles after the core reset ended", cycle - core_release_cycle));
    end
    if (hbm_srd_valid && hbm_srd_ready) begin
      data = board.swap_read(TIER_HBM, hbm_srd_addr);
      item.due = cycle + swap_read_latency;
      if (item.due <= hbm_last_due) begin
        item.due = hbm_last_due + 1;
      end
      item.data = data;
      hbm_last_due = item.due;
      hbm_returns.push_back(item);
    end
    if (lp_srd_valid && lp_srd_ready) begin
      data = board.swap_read(TIER_LP, lp_srd_addr);
      item.due = cycle + swap_read_latency;
      if (item.due <= lp_last_due) begin
        item.due = lp_last_due + 1;
      end
      item.data = data;
      lp_last_due = item.due;
      lp_returns.push_back(item);
    end
    if (hbm_swr_valid && hbm_swr_ready) begin
      board.swap_write(TIER_HBM, hbm_swr_addr, hbm_swr_data);
    end
    if (lp_swr_valid && lp_swr_ready) begin
      board.swap_write(TIER_LP, lp_swr_addr, lp_swr_data);
    end
    if (hbm_req_valid && hbm_req_ready) begin
      board.tier_request(TIER_HBM, int'(hbm_req_tag), hbm_req_addr, hbm_req_write, 1'b0);
    end
    if (lp_req_valid && lp_req_ready) begin
      board.tier_request(TIER_LP, int'(lp_req_tag), lp_req_addr, lp_req_write, lp_req_error);
    end

    all_ready = hbm_req_ready && lp_req_ready && hbm_srd_ready && lp_srd_ready && hbm_swr_ready && lp_swr_ready;
    board.cycle_update(swap_read_latency == SWAP_READ_LATENCY_MAX, swap_read_latency == 1, all_ready);

    // swap read data for the next edge
    if (hbm_returns.size() > 0 && hbm_returns[0].due == cycle + 1) begin
      item = hbm_returns.pop_front();
      hbm_srd_data_valid <= 1'b1;
      hbm_srd_data <= item.data;
    end else begin
      hbm_srd_data_valid <= 1'b0;
      hbm_srd_data <= '0;
    end
    if (lp_returns.size() > 0 && lp_returns[0].due == cycle + 1) begin
      item = lp_returns.pop_front();
      lp_srd_data_valid <= 1'b1;
      lp_srd_data <= item.data;
    end else begin
      lp_srd_data_valid <= 1'b0;
      lp_srd_data <= '0;
    end

    // readies for the next edge
    hbm_req_ready <= draw_ready(req_ready_percent[TIER_HBM], req_hold[TIER_HBM]);
    lp_req_ready <= draw_ready(req_ready_percent[TIER_LP], req_hold[TIER_LP]);
    hbm_srd_ready <= draw_ready(srd_ready_percent[TIER_HBM], srd_hold[TIER_HBM]);
    lp_srd_ready <= draw_ready(srd_ready_percent[TIER_LP], srd_hold[TIER_LP]);
    hbm_swr_ready <= draw_ready(swr_ready_percent[TIER_HBM], swr_hold[TIER_HBM]);
    lp_swr_ready <= draw_ready(swr_ready_percent[TIER_LP], swr_hold[TIER_LP]);

    // background traffic
    if (background_load > 0 && fabric_queue.size() < 2 && $urandom_range(0, 99) < background_load) begin
      background_push();
    end

    // fabric request for the next edge
    if (fabric_queue.size() > 0) begin
      if (!fabric_head_tagged) begin
        fabric_head_tag = allocate_tag();
        fabric_head_tagged = 1;
      end
      fab_req_valid <= 1'b1;
      fab_req_addr <= fabric_queue[0].address;
      fab_req_tag <= TAG_W'(fabric_head_tag);
      fab_req_write <= fabric_queue[0].write;
    end else begin
      fab_req_valid <= 1'b0;
    end

    cycle++;
  end

  // the APB master leaves the bus idle while in reset
  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // ------------------------------------------------------------------
  // APB master

  // one transfer; completed = 0 when an APB reset cut it short
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit error_flag, output bit completed);
    int waited;
    completed = 0;
    read_data = '0;
    error_flag = 0;
    @(posedge pclk);
    if (!presetn) begin
      return;
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    if (!presetn) begin
      return;
    end
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error_flag = apb_pslverr;
        completed = 1;
        break;
      end
      waited++;
      if (waited > 64) begin
        board.fail($sformatf("APB %s of offset %03h gets no PREADY in 64 cycles", write ? "write" : "read",
                             address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic register_write(input bit [11:0] address, input bit [31:0] value, input bit expect_error = 0);
    bit [31:0] read_data;
    bit error_flag;
    bit completed;
    apb_transfer(1'b1, address, value, read_data, error_flag, completed);
    if (!completed) begin
      board.fail($sformatf("APB write of offset %03h did not complete", address));
      return;
    end
    if (error_flag != expect_error) begin
      board.fail($sformatf("APB write of %08h to offset %03h: PSLVERR %0d, expected %0d", value, address,
                           error_flag, expect_error));
    end
    if (!error_flag) begin
      case (address)
        REG_CTRL: board.enable = value[0];
        REG_WINDOW_BASE: board.window_base = int'(value[10:0]);
        REG_HBM_BASE: board.hbm_base = int'(value[10:0]);
        REG_LP_BASE: board.lp_base = int'(value[7:0]);
        REG_EPOCH_CYCLES: board.epoch_cycles = int'(value);
        REG_PROMOTE_THRESHOLD: board.threshold = int'(value[9:0]);
        default: ;
      endcase
    end
  endtask

  task automatic register_read(input bit [11:0] address, output bit [31:0] value, input bit expect_error = 0);
    bit error_flag;
    bit completed;
    apb_transfer(1'b0, address, '0, value, error_flag, completed);
    if (!completed) begin
      board.fail($sformatf("APB read of offset %03h did not complete", address));
      return;
    end
    if (error_flag != expect_error) begin
      board.fail($sformatf("APB read of offset %03h: PSLVERR %0d, expected %0d", address, error_flag, expect_error));
    end
    if (error_flag && value != 0) begin
      board.fail($sformatf("APB read of offset %03h with PSLVERR returns %08h, expected 0", address, value));
    end
  endtask

  task automatic register_check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                                input string name);
    bit [31:0] value;
    register_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      board.fail($sformatf("%s (offset %03h) reads %08h, expected %08h under mask %08h", name, address, value,
                           expected, mask));
    end
  endtask

  // poll STATUS until the pods have initialised their tables
  task automatic wait_initialised();
    bit [31:0] value;
    bit error_flag;
    bit completed;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_transfer(1'b0, REG_STATUS, '0, value, error_flag, completed);
      if (completed && !error_flag && value[0]) begin
        return;
      end
    end
    board.fail("STATUS.init_done never reads 1");
  endtask

  // ------------------------------------------------------------------
  // sequencing

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // every queued request accepted and delivered to a tier
  task automatic drain(int limit = 200000);
    int waited;
    int saved_load;
    saved_load = background_load;
    background_load = 0;
    waited = 0;
    while ((fabric_queue.size() > 0 || board.outstanding.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      board.fail($sformatf("traffic does not drain: %0d queued at the fabric, %0d accepted but not at a tier",
                           fabric_queue.size(), board.outstanding.size()));
    end
    background_load = saved_load;
  endtask

  task automatic wait_swaps(int total, int limit);
    int waited;
    waited = 0;
    while (board.total_swaps < total && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (board.total_swaps < total) begin
      board.fail($sformatf("only %0d of %0d expected swaps completed within %0d cycles", board.total_swaps, total,
                           limit));
    end
  endtask

  task automatic wait_pair_started(int pod, int limit);
    int waited;
    waited = 0;
    while ((board.pair[pod] == null || !board.pair[pod].ls_known || !board.pair[pod].lf_known) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      board.fail($sformatf("pod %0d starts no swap within %0d cycles", pod, limit));
    end
  endtask

  task automatic set_all_ready();
    for (int tier = 0; tier < 2; tier++) begin
      req_ready_percent[tier] = 100;
      srd_ready_percent[tier] = 100;
      swr_ready_percent[tier] = 100;
      req_hold[tier] = 0;
      srd_hold[tier] = 0;
      swr_hold[tier] = 0;
    end
  endtask

  task automatic set_random_ready(int req_percent, int srd_percent, int swr_percent);
    for (int tier = 0; tier < 2; tier++) begin
      req_ready_percent[tier] = req_percent;
      srd_ready_percent[tier] = srd_percent;
      swr_ready_percent[tier] = swr_percent;
    end
  endtask

  // Accesses that make a slow page hot: 2T-1 of them within one epoch, so that
  // exactly one of the two epochs an epoch end may split them into reaches T.
  task automatic heat_page(int pod, int page);
    int lines[$];
    reserved_page[page_key(pod, page)] = 1;
    for (int access = 0; access < 2 * board.threshold - 1; access++) begin
      page_push(pod, page, $urandom_range(0, LINES_PER_PAGE - 1), access % 3 == 1);
    end
  endtask

  // After a burst has reached the tiers: the tracker model's nominations become
  // the expected promotions of the pod, pages that are fast by then are skipped.
  function automatic int predict_promotions(int pod);
    int nominations[$];
    int skipped;
    skipped = 0;
    board.tracker[pod].epoch_end(board.threshold, nominations);
    foreach (nominations[index]) begin
      bit queued;
      queued = 0;
      for (int other = 0; other < board.expected_promotions[pod].size(); other++) begin
        if (board.expected_promotions[pod][other] == nominations[index]) begin
          queued = 1;
        end
      end
      if (board.remap[pod][nominations[index]] < FAST_SLOTS || queued) begin
        skipped++;
      end else begin
        board.expected_promotions[pod].push_back(nominations[index]);
      end
    end
    return skipped;
  endfunction

  // Reset pins, at any point of the clock cycles. Requests queued before the
  // release are offered from the first cycle after it.
  task automatic pulse_reset(bit core, bit apb, realtime length, int offered_pod = -1, int offered_page = 0);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #(length - 0.3);
    if (offered_pod >= 0) begin
      fabric_push(fabric_address(RESET_WINDOW_BASE, offered_pod, offered_page, $urandom_range(0, LINES_PER_PAGE - 1), 0),
                  1'b0);
    end
    #(0.3);
    if (core) begin
      rst_n = 1'b1;
    end
    if (apb) begin
      presetn = 1'b1;
    end
  endtask

  // minimum reset: 8 cycles of the slower clock
  function automatic realtime minimum_reset();
    return 16.0 * pclk_half_period;
  endfunction

  // standard configuration after reset
  task automatic configure(int window_base, int hbm_base, int lp_base, int epoch_cycles, int threshold);
    wait_initialised();
    register_write(REG_CTRL, 32'h0);
    register_write(REG_WINDOW_BASE, 32'(window_base));
    register_write(REG_HBM_BASE, 32'(hbm_base));
    register_write(REG_LP_BASE, 32'(lp_base));
    register_write(REG_EPOCH_CYCLES, 32'(epoch_cycles));
    register_write(REG_PROMOTE_THRESHOLD, 32'(threshold));
    board.history_window = 2 * longint'(epoch_cycles) + 80000;
  endtask

  // swap and skip counts of every pod against the swaps the bench saw
  task automatic check_pod_stats(bit check_skips, int expected_skips[PODS]);
    bit [31:0] value;
    for (int pod = 0; pod < PODS; pod++) begin
      register_read(REG_POD_STATS + 12'(4 * pod), value);
      if (int'(value[15:0]) != (board.swaps[pod] & 16'hffff)) begin
        board.fail($sformatf("POD_STATS %0d counts %0d swaps, the tiers saw %0d", pod, value[15:0],
                             board.swaps[pod]));
      end
      if (check_skips && int'(value[31:16]) != expected_skips[pod]) begin
        board.fail($sformatf("POD_STATS %0d counts %0d skipped nominations, expected %0d", pod, value[31:16],
                             expected_skips[pod]));
      end
    end
  endtask

  // STATUS with no swap anywhere
  task automatic check_idle_status();
    register_check(REG_STATUS, 32'h1, 32'h1f1, "STATUS when idle");
  endtask

  // a few lines of each page read through the fabric
  task automatic read_back_pages(int pod, int pages[$], int lines_per_page);
    foreach (pages[index]) begin
      for (int sample = 0; sample < lines_per_page; sample++) begin
        int line;
        line = (sample == 0) ? 0 : (sample == 1) ? LINES_PER_PAGE - 1 : $urandom_range(0, LINES_PER_PAGE - 1);
        page_push(pod, pages[index], line, 1'b0);
      end
    end
  endtask

  `include "pme_tb_tests.svh"

  // ------------------------------------------------------------------
  // run selection

  initial begin
    int seed;
    longint limit_ns;

    board = new();
    cycle = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    fab_req_valid = 1'b0;
    fab_req_addr = '0;
    fab_req_tag = '0;
    fab_req_write = 1'b0;
    hbm_req_ready = 1'b0;
    lp_req_ready = 1'b0;
    hbm_srd_ready = 1'b0;
    lp_srd_ready = 1'b0;
    hbm_swr_ready = 1'b0;
    lp_swr_ready = 1'b0;
    hbm_srd_data_valid = 1'b0;
    lp_srd_data_valid = 1'b0;
    hbm_srd_data = '0;
    lp_srd_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fabric_head_tagged = 0;
    fabric_head_tag = 0;
    next_tag = 0;
    record_handshakes = 0;
    background_load = 0;
    background_fast_low = 256;
    background_write_percent = 30;
    background_slow_percent = 25;
    burst_done_cycle = 0;
    swap_read_latency = 20;
    hbm_last_due = 0;
    lp_last_due = 0;
    beats_after_release = 0;
    ready_seen_after_release = 0;
    ready_in_reset_reported = 0;
    powered_on = 0;
    for (int edge_index = 0; edge_index < 16; edge_index++) begin
      beats_early[edge_index] = 0;
    end
    core_reset_low_cycles = 0;
    core_release_cycle = 0;
    first_accept_after_release = -1;
    hbm_req_waiting = 0;
    lp_req_waiting = 0;
    hbm_srd_waiting = 0;
    lp_srd_waiting = 0;
    hbm_swr_waiting = 0;
    lp_swr_waiting = 0;
    set_all_ready();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("bench: run %s, seed %0d, core clock half period %0.4f ns", test_name, seed, clk_half_period);

    // watchdog over the whole run
    limit_ns = 120_000;
    fork
      begin
        #(limit_ns * 1.0ns);
        board.fail($sformatf("watchdog: run %s still going after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Power-on reset, longer than the minimum. The runs on resets and registers
    // start an APB access in the first cycle after it; the others a little later.
    #(200.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    if (test_name != "resets" && test_name != "apb" && test_name != "tracker") begin
      repeat (6) @(posedge pclk);
    end

    case (test_name)
      "workload": test_workload();
      "midswap": test_midswap();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "apb": test_apb();
      "window": test_window();
      "tracker": test_tracker();
      default: board.fail($sformatf("unknown run %s; the runs are workload, midswap, backpressure, resets, apb, window and tracker",
                                    test_name));
    endcase

    // requests still in flight at the end are lost
    drain(20000);
    if (board.any_pair_active()) begin
      board.fail("a swap is still in progress at the end of the run");
    end
    $display("bench: %0d fabric requests, %0d to HBM3, %0d to LPDDR5X, %0d swaps, %0d errors", board.fabric_accepted,
             board.delivered[TIER_HBM], board.delivered[TIER_LP], board.total_swaps, board.errors);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
