diff -ruN a/rtl/pme_registers.sv b/rtl/pme_registers.sv
--- a/rtl/pme_registers.sv
+++ b/rtl/pme_registers.sv
@@ -30,6 +30,8 @@
   input  logic [ADDR_W-1:0]     oow_first_addr,
   input  logic                  oow_first_valid,
   input  logic [31:0]           drop_count,
+  input  logic                  hbm_request_left,
+  input  logic                  lp_request_left,
 
   // configuration
   output logic                  all_init_done,
@@ -55,6 +57,8 @@
   localparam logic [9:0] INDEX_OOW_ADDR_HI = 10'h009;
   localparam logic [9:0] INDEX_DROP_COUNT = 10'h00A;
   localparam logic [9:0] INDEX_POD_STATS = 10'h00C;
+  localparam logic [9:0] INDEX_HBM_REQUESTS = 10'h010;
+  localparam logic [9:0] INDEX_LP_REQUESTS = 10'h011;
 
   localparam logic [COUNT_W-1:0] THRESHOLD_RESET = COUNT_W'(16);
   localparam logic [7:0] LP_BASE_RESET = 8'h01;
@@ -67,15 +71,22 @@
   logic        mapped;
   logic        writable;
   logic        is_base;
-  logic        refused;
+  (* keep *) logic        refused;
   logic        write_done;
   logic [31:0] read_value;
+  logic [31:0] hbm_requests;
+  logic [31:0] lp_requests;
+  logic        counter_read;
+  logic [31:0] counter_value;
+  (* keep *) logic [31:0] register_rdata;
 
   logic        window_clock;
   logic        hbm_clock;
   logic        lp_clock;
   logic        epoch_clock;
   logic        threshold_clock;
+  logic        hbm_requests_clock;
+  logic        lp_requests_clock;
 
   assign all_init_done = &pod_init_done;
   assign any_swap_active = |pod_swap_active;
@@ -153,8 +164,17 @@
   assign is_base = (access_index == INDEX_WINDOW_BASE) || (access_index == INDEX_HBM_BASE) || (access_index == INDEX_LP_BASE);
   assign refused = !all_init_done || !mapped || (access_write && !writable) || (access_write && is_base && base_locked);
   assign write_done = access_valid && access_write && !refused;
-  assign access_error = refused;
-  assign access_rdata = (refused || access_write) ? '0 : read_value;
+  assign register_rdata = (refused || access_write) ? '0 : read_value;
+
+  // The tier request counters are selected after the multiplexer of the other
+  // registers, whose read data and refusal are kept as nets, so that a layout
+  // change can leave that multiplexer as it was before they were added. Their
+  // offsets are unmapped for that multiplexer, so it refuses them and reads 0.
+  assign counter_read = all_init_done && !access_write &&
+    ((access_index == INDEX_HBM_REQUESTS) || (access_index == INDEX_LP_REQUESTS));
+  assign counter_value = (access_index == INDEX_HBM_REQUESTS) ? hbm_requests : lp_requests;
+  assign access_error = refused && !counter_read;
+  assign access_rdata = counter_read ? counter_value : register_rdata;
 
   // control
   always_ff @(posedge clk) begin
@@ -251,4 +271,35 @@
     end
   end
 
+  // tier request counters, one cycle behind the pins
+  pme_clock_gate u_hbm_requests_gate (
+    .clk         (clk),
+    .enable      (hbm_request_left || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (hbm_requests_clock)
+  );
+
+  always_ff @(posedge hbm_requests_clock) begin
+    if (!rst_n) begin
+      hbm_requests <= '0;
+    end else begin
+      hbm_requests <= hbm_requests + 32'd1;
+    end
+  end
+
+  pme_clock_gate u_lp_requests_gate (
+    .clk         (clk),
+    .enable      (lp_request_left || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (lp_requests_clock)
+  );
+
+  always_ff @(posedge lp_requests_clock) begin
+    if (!rst_n) begin
+      lp_requests <= '0;
+    end else begin
+      lp_requests <= lp_requests + 32'd1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/pme_top.sv b/rtl/pme_top.sv
--- a/rtl/pme_top.sv
+++ b/rtl/pme_top.sv
@@ -163,6 +163,9 @@
   logic                     lp_srd_open;
   logic                     lp_swr_open;
   logic                     apb_ready_open;
+  // requests that left at the tier pins
+  logic                     hbm_request_left;
+  logic                     lp_request_left;
 
   // reset synchronisers, one per reset and clock
   pme_reset_sync u_core_reset_sync (
@@ -473,6 +476,15 @@
   assign lp_swr_valid = lp_swr_open && core_early_n;
   assign apb_pready = apb_ready_open && apb_early_n;
 
+  // Each tier handshake is registered beside its output register and counted a
+  // cycle later. It takes the output register's own valid, because the early
+  // reset that closes the pins asserts asynchronously and no register may sample
+  // it. That valid is 0 in reset, so the flop needs no reset of its own.
+  always_ff @(posedge clk) begin
+    hbm_request_left <= hbm_req_open && hbm_req_ready;
+    lp_request_left <= lp_req_open && lp_req_ready && !lp_req_error;
+  end
+
   // copy engine and staging buffer
   pme_copy_engine u_copy (
     .clk                   (clk),
@@ -584,6 +596,8 @@
     .oow_first_addr  (oow_first_addr),
     .oow_first_valid (oow_first_valid),
     .drop_count      (drop_count),
+    .hbm_request_left (hbm_request_left),
+    .lp_request_left (lp_request_left),
     .all_init_done   (all_init_done),
     .ctrl_enable     (ctrl_enable),
     .window_base     (window_base),
diff -ruN a/tb/pme_tb.sv b/tb/pme_tb.sv
--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -433,9 +433,11 @@
       board.swap_write(TIER_LP, lp_swr_addr, lp_swr_data);
     end
     if (hbm_req_valid && hbm_req_ready) begin
+      board.request_left(TIER_HBM, 1'b0);
       board.tier_request(TIER_HBM, int'(hbm_req_tag), hbm_req_addr, hbm_req_write, 1'b0);
     end
     if (lp_req_valid && lp_req_ready) begin
+      board.request_left(TIER_LP, lp_req_error);
       board.tier_request(TIER_LP, int'(lp_req_tag), lp_req_addr, lp_req_write, lp_req_error);
     end
 
@@ -595,6 +597,39 @@
     end
   endtask
 
+  // HBM_REQUESTS or LP_REQUESTS against the bench's own count of the tier's
+  // handshakes. Exact when no request leaves during the read, which the caller
+  // arranges; otherwise between the counts before and after the read.
+  task automatic check_tier_counter(int tier, bit exact, string when);
+    bit [11:0] address;
+    string name;
+    bit [31:0] count_before;
+    bit [31:0] count_after;
+    bit [31:0] value;
+    address = (tier == TIER_HBM) ? REG_HBM_REQUESTS : REG_LP_REQUESTS;
+    name = (tier == TIER_HBM) ? "HBM_REQUESTS" : "LP_REQUESTS";
+    count_before = board.requests_left[tier];
+    register_read(address, value);
+    count_after = board.requests_left[tier];
+    if (exact && count_after != count_before) begin
+      board.fail($sformatf("%s %s: %0d requests left during a read meant to be exact", name, when,
+                           count_after - count_before));
+    end
+    if (!board.counter_read_fits(value, count_before, count_after)) begin
+      if (count_before == count_after) begin
+        board.fail($sformatf("%s %s reads %0d, the tier port saw %0d", name, when, value, count_before));
+      end else begin
+        board.fail($sformatf("%s %s reads %0d, the tier port saw %0d before the read and %0d after it", name, when,
+                             value, count_before, count_after));
+      end
+    end
+  endtask
+
+  task automatic check_tier_counters(bit exact, string when);
+    check_tier_counter(TIER_HBM, exact, when);
+    check_tier_counter(TIER_LP, exact, when);
+  endtask
+
   // poll STATUS until the pods have initialised their tables
   task automatic wait_initialised();
     bit [31:0] value;
diff -ruN a/tb/pme_tb_model_pkg.sv b/tb/pme_tb_model_pkg.sv
--- a/tb/pme_tb_model_pkg.sv
+++ b/tb/pme_tb_model_pkg.sv
@@ -222,6 +222,9 @@
     bit [39:0] first_out_of_window;
     bit out_of_window_seen;
 
+    // tier requests since the last core reset, as HBM_REQUESTS and LP_REQUESTS count them
+    bit [31:0] requests_left[2];
+
     // latency figure
     int latency_max;
     int latency_samples;
@@ -337,6 +340,8 @@
       out_of_window_count = 0;
       out_of_window_seen = 0;
       first_out_of_window = '0;
+      requests_left[TIER_HBM] = '0;
+      requests_left[TIER_LP] = '0;
     endfunction
 
     // tier memory models
@@ -434,6 +439,21 @@
       end
     endfunction
 
+    // A request leaves at a clk edge with valid and ready both 1. LPDDR5X counts
+    // only requests inside the window, which leave with lp_req_error = 0.
+    function void request_left(int tier, bit error_flag);
+      if (tier == TIER_HBM || !error_flag) begin
+        requests_left[tier]++;
+      end
+    endfunction
+
+    // A counter read returns the count of one clk cycle within the read, so every
+    // request that left before the read began and any that left during it. The
+    // difference is taken modulo 2^32, as the counter wraps.
+    function bit counter_read_fits(bit [31:0] value, bit [31:0] count_before, bit [31:0] count_after);
+      return (value - count_before) <= (count_after - count_before);
+    endfunction
+
     // first cycle a tier shows the request
     function void tier_valid(int tag);
       if (outstanding.exists(tag)) begin
diff -ruN a/tb/pme_tb_pkg.sv b/tb/pme_tb_pkg.sv
--- a/tb/pme_tb_pkg.sv
+++ b/tb/pme_tb_pkg.sv
@@ -25,6 +25,8 @@
   localparam bit [11:0] REG_OOW_ADDR_HI = 12'h024;
   localparam bit [11:0] REG_DROP_COUNT = 12'h028;
   localparam bit [11:0] REG_POD_STATS = 12'h030;
+  localparam bit [11:0] REG_HBM_REQUESTS = 12'h040;
+  localparam bit [11:0] REG_LP_REQUESTS = 12'h044;
 
   // register reset values
   localparam int unsigned RESET_WINDOW_BASE = 0;
diff -ruN a/tb/pme_tb_tests.svh b/tb/pme_tb_tests.svh
--- a/tb/pme_tb_tests.svh
+++ b/tb/pme_tb_tests.svh
@@ -15,6 +15,7 @@
   task automatic check_clean_counters();
     register_check(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT");
     register_check(REG_OOW_COUNT, 32'(board.out_of_window_count), 32'hffff_ffff, "OOW_COUNT");
+    check_tier_counters(1'b1, "at rest");
   endtask
 
   // a slow page of the pod that no earlier step has touched
@@ -332,7 +333,13 @@
     end
     handshake_cycles.delete();
     record_handshakes = 1;
-    drain();
+    fork
+      drain();
+      begin
+        wait_cycles(300);
+        check_tier_counters(1'b0, "during a request burst");
+      end
+    join
     record_handshakes = 0;
     if (handshake_cycles.size() < 2100) begin
       board.fail($sformatf("lookup rate: only %0d handshakes recorded", handshake_cycles.size()));
@@ -949,9 +956,40 @@
     wait_cycles(1000);
     check_pod_stats(1'b1, skips);
     check_idle_status();
+    tier_ready_held();
     check_clean_counters();
   endtask
 
+  // Requests waiting at both tier ports with ready held low are not counted,
+  // and are counted once they leave.
+  task automatic tier_ready_held();
+    int waited;
+    register_write(REG_CTRL, 32'h0);
+    req_hold[TIER_HBM] = 1;
+    req_hold[TIER_LP] = 1;
+    for (int index = 0; index < 16; index++) begin
+      int pod;
+      pod = index % PODS;
+      page_push(pod, board.inverted[pod][$urandom_range(256, FAST_SLOTS - 1)], $urandom_range(0, LINES_PER_PAGE - 1),
+                index % 3 == 0);
+      page_push(pod, board.inverted[pod][$urandom_range(FAST_SLOTS, PAGES_PER_POD - 1)],
+                $urandom_range(0, LINES_PER_PAGE - 1), index % 3 == 1);
+    end
+    waited = 0;
+    while (!(hbm_req_valid && lp_req_valid) && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    wait_cycles(4);
+    check_tier_counters(1'b1, "with tier ready held low");
+    if (!(hbm_req_valid && lp_req_valid)) begin
+      board.fail("no request waits at both tier ports while their ready is held low");
+    end
+    req_hold[TIER_HBM] = 0;
+    req_hold[TIER_LP] = 0;
+    drain();
+  endtask
+
   // ------------------------------------------------------------------
   // Core and APB resets alone and together, at the minimum length, in traffic,
   // mid-swap and in each cycle of an APB transfer across the clocks.
@@ -1055,6 +1093,7 @@
     register_check(REG_CTRL, 32'h0, 32'h1, "CTRL after a write during initialisation");
     register_check(REG_EPOCH_CYCLES, RESET_EPOCH_CYCLES, 32'hffff_ffff, "EPOCH_CYCLES after a core reset");
     reconfigure_after_reset(400, 6);
+    tier_counters_across_resets();
 
     // One swap in pod 1: an APB reset alone early in it, which the swap and the
     // traffic ride through, then a core reset alone, after which the read data
@@ -1103,6 +1142,7 @@
     wait_cycles(300);
     #(0.41);
     pulse_reset(1'b1, 1'b1, minimum_reset(), 3, 77);
+    register_read(REG_LP_REQUESTS, value, 1'b1);
     check_first_request_taken();
     wait_initialised();
 
@@ -1112,6 +1152,7 @@
       background_load = 0;
       drain();
       wait_quiet(200, 100000);
+      check_tier_counters(1'b1, "after the resets");
       return;
     end
 
@@ -1136,6 +1177,45 @@
     background_load = 0;
     drain();
     wait_quiet(200, 100000);
+    check_tier_counters(1'b1, "after the resets");
+  endtask
+
+  // Tier counters over a core reset alone, at its minimum length, while
+  // requests leave on both tiers: with nothing offered after it, both read 0.
+  // Then an APB reset alone keeps the counts, read from its first cycle.
+  task automatic tier_counters_across_resets();
+    bit [31:0] value;
+    int waited;
+    wait_cycles(200);
+    check_tier_counters(1'b0, "in traffic");
+    background_load = 0;
+    waited = 0;
+    while (fabric_queue.size() > 0 && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (board.outstanding.size() == 0 || board.requests_left[TIER_HBM] == 0 || board.requests_left[TIER_LP] == 0) begin
+      board.fail($sformatf("tier counters: the core reset finds %0d requests in flight after %0d and %0d left",
+                           board.outstanding.size(), board.requests_left[TIER_HBM], board.requests_left[TIER_LP]));
+    end
+    #(0.29);
+    pulse_reset(1'b1, 1'b0, minimum_reset());
+    register_read(REG_HBM_REQUESTS, value, 1'b1);
+    wait_initialised();
+    register_check(REG_HBM_REQUESTS, 32'h0, 32'hffff_ffff, "HBM_REQUESTS after a core reset");
+    register_check(REG_LP_REQUESTS, 32'h0, 32'hffff_ffff, "LP_REQUESTS after a core reset");
+
+    // some of each tier, then the APB reset
+    for (int index = 0; index < 24; index++) begin
+      page_push(index % PODS, (index % 3 == 0) ? FAST_SLOTS + 40 * index : 20 * index, $urandom_range(0, 4095),
+                index % 2);
+    end
+    drain();
+    #(0.37);
+    pulse_reset(1'b0, 1'b1, minimum_reset());
+    check_tier_counters(1'b1, "right after an APB reset");
+    reconfigure_after_reset(400, 6);
+    background_load = 60;
   endtask
 
   // ------------------------------------------------------------------
@@ -1172,6 +1252,8 @@
     for (int pod = 0; pod < PODS; pod++) begin
       register_check(REG_POD_STATS + 12'(4 * pod), 32'h0, 32'hffff_ffff, "POD_STATS reset value");
     end
+    register_check(REG_HBM_REQUESTS, 32'h0, 32'hffff_ffff, "HBM_REQUESTS reset value");
+    register_check(REG_LP_REQUESTS, 32'h0, 32'hffff_ffff, "LP_REQUESTS reset value");
 
     // read-back of every writable bit
     register_write(REG_WINDOW_BASE, 32'h0000_07ff);
@@ -1187,14 +1269,15 @@
 
     // read-only and unmapped offsets
     read_only = {REG_STATUS, REG_OOW_COUNT, REG_OOW_ADDR_LO, REG_OOW_ADDR_HI, REG_DROP_COUNT, REG_POD_STATS,
-                 REG_POD_STATS + 12'h00c};
+                 REG_POD_STATS + 12'h00c, REG_HBM_REQUESTS, REG_LP_REQUESTS};
     foreach (read_only[index]) begin
       register_write(read_only[index], 32'hffff_ffff, 1'b1);
     end
     register_check(REG_OOW_COUNT, 32'h0, 32'hffff_ffff, "OOW_COUNT after a refused write");
     register_check(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT after a refused write");
     register_check(REG_POD_STATS, 32'h0, 32'hffff_ffff, "POD_STATS after a refused write");
-    unmapped = {12'h02c, 12'h040, 12'h044, 12'h100, 12'h800, 12'hffc};
+    check_tier_counters(1'b1, "after a refused write");
+    unmapped = {12'h02c, 12'h048, 12'h04c, 12'h100, 12'h800, 12'hffc};
     foreach (unmapped[index]) begin
       register_read(unmapped[index], value, 1'b1);
       register_write(unmapped[index], 32'h1234_5678, 1'b1);
@@ -1331,7 +1414,8 @@
     fabric_push({11'h7ff, 29'h1234_5678}, 1'b0);
     fabric_push({11'h000, 29'h0000_0000}, 1'b0);
 
-    // mixed traffic, runs of outside addresses back to back
+    // mixed traffic, runs of outside addresses back to back; LP_REQUESTS leaves
+    // the outside ones to OOW_COUNT
     for (int index = 0; index < 800; index++) begin
       if ((index / 20) % 3 == 0) begin
         fabric_push(outside_address(), $urandom_range(0, 1));
@@ -1340,9 +1424,16 @@
                   $urandom_range(0, 1));
       end
     end
-    drain();
+    fork
+      drain();
+      begin
+        wait_cycles(200);
+        check_tier_counters(1'b0, "during in- and out-of-window traffic");
+      end
+    join
     wait_cycles(20);
     register_check(REG_OOW_COUNT, 32'(board.out_of_window_count), 32'hffff_ffff, "OOW_COUNT");
+    check_tier_counters(1'b1, "after in- and out-of-window traffic");
     register_check(REG_OOW_ADDR_LO, first[31:0], 32'hffff_ffff, "OOW_ADDR_LO");
     register_check(REG_OOW_ADDR_HI, {1'b1, 23'h0, first[39:32]}, 32'h8000_00ff, "OOW_ADDR_HI");
 
@@ -1372,6 +1463,8 @@
     wait_cycles(20);
     register_check(REG_OOW_COUNT, 32'h1, 32'hffff_ffff, "OOW_COUNT after one request");
     register_check(REG_OOW_ADDR_LO, 32'h2000_1000, 32'hffff_ffff, "OOW_ADDR_LO after the reset");
+    register_check(REG_LP_REQUESTS, 32'h0, 32'hffff_ffff, "LP_REQUESTS after one out-of-window request");
+    check_tier_counters(1'b1, "after one out-of-window request");
   endtask
 
   // ------------------------------------------------------------------
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -224,6 +224,8 @@
     apb_access(1'b1, 12'h014, 32'd400);
     apb_access(1'b1, 12'h018, 32'd2);
     apb_access(1'b0, 12'h0FC, '0);
+    apb_access(1'b0, 12'h040, '0);
+    apb_access(1'b0, 12'h044, '0);
     apb_access(1'b1, 12'h000, 32'd1);
 
     $display("step: traffic at %0t", $time);
@@ -256,6 +258,8 @@
     join
     apb_access(1'b0, 12'h004, '0);
     wait (fab_req_ready === 1'b1);
+    apb_access(1'b0, 12'h040, '0);
+    apb_access(1'b0, 12'h044, '0);
     apb_access(1'b1, 12'h014, 32'd300);
     apb_access(1'b1, 12'h018, 32'd2);
     apb_access(1'b1, 12'h000, 32'd1);
