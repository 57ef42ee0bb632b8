diff -ruN a/rtl/pme_pkg.sv b/rtl/pme_pkg.sv
--- a/rtl/pme_pkg.sv
+++ b/rtl/pme_pkg.sv
@@ -29,7 +29,7 @@
   localparam int SRAM_ADDR_W = 8;
 
   // hot-page tracker
-  localparam int TRACKER_COUNTERS = 112;
+  localparam int TRACKER_COUNTERS = 128;
   localparam int TRACKER_GROUP = 8;
   localparam int COUNT_W = 10;
 
diff -ruN a/tb/pme_tb.sv b/tb/pme_tb.sv
--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -141,6 +141,10 @@
   int next_tag;
   longint handshake_cycles[$];
   bit record_handshakes;
+  longint last_accept_cycle;
+  // the cycle that accepts the fabric request with number watched_accept, counted from 1
+  longint watched_accept;
+  longint watched_accept_cycle;
 
   // background traffic
   int background_load;
@@ -356,6 +360,10 @@
       board.fabric_accept(int'(fab_req_tag), fab_req_addr, fab_req_write, fabric_queue[0].uncontended);
       void'(fabric_queue.pop_front());
       fabric_head_tagged = 0;
+      last_accept_cycle = cycle;
+      if (board.fabric_accepted == watched_accept) begin
+        watched_accept_cycle = cycle;
+      end
       if (record_handshakes) begin
         handshake_cycles.push_back(cycle);
       end
@@ -858,6 +866,9 @@
     fabric_head_tag = 0;
     next_tag = 0;
     record_handshakes = 0;
+    last_accept_cycle = 0;
+    watched_accept = -1;
+    watched_accept_cycle = 0;
     background_load = 0;
     background_fast_low = 256;
     background_write_percent = 30;
@@ -921,7 +932,8 @@
       "apb": test_apb();
       "window": test_window();
       "tracker": test_tracker();
-      default: board.fail($sformatf("unknown run %s; the runs are workload, midswap, backpressure, resets, apb, window and tracker",
+      "tracker_groups": test_tracker_groups();
+      default: board.fail($sformatf("unknown run %s; the runs are workload, midswap, backpressure, resets, apb, window, tracker and tracker_groups",
                                     test_name));
     endcase
 
diff -ruN a/tb/pme_tb_tests.svh b/tb/pme_tb_tests.svh
--- a/tb/pme_tb_tests.svh
+++ b/tb/pme_tb_tests.svh
@@ -101,7 +101,7 @@
   int epoch_plans[PODS][$];
 
   // The model's nominations of one pod at an epoch end. With the sequencer busy the
-  // queue keeps them, up to 14, and drops the rest; a page that is fast, or will be by
+  // queue keeps them, up to NOMINATION_QUEUE, and drops the rest; a page that is fast, or will be by
   // the time the sequencer reaches it (queued, or the page being promoted), is skipped.
   function automatic void predict_exact(int pod, bit busy, inout int skips[PODS]);
     int nominations[$];
@@ -168,6 +168,90 @@
     end
   endtask
 
+  // The register takes a write at the end of the cycle whose last edge is the fourth clk
+  // edge after the transfer's second pclk edge (specification, "When a write takes
+  // effect"). Started together with register_write, this returns that cycle.
+  task automatic write_taken_cycle(output longint taken);
+    @(posedge pclk);
+    @(posedge pclk);
+    taken = cycle + 3;
+  endtask
+
+  // Two epoch ends in one sequence. The timer is started with DOUBLE_PULSE_CYCLES, the
+  // plans in later_plans are sent in the middle of the second epoch, and the stop write
+  // takes effect after the second pulse. With W the cycle that takes the start write,
+  // the pulses come in W + 3 + L and W + 3 + 2L, and the second epoch counts the
+  // requests accepted from the end of cycle W + L + 1 to the end of W + 2L - 1. From the
+  // start write's call to the end of the stop write the sequence lasts at most
+  // 2 * 54 + DOUBLE_STOP_WAIT = 232 cycles, under the third pulse's 3L = 240, and the
+  // stop write takes effect at least 45 + DOUBLE_STOP_WAIT = 169 cycles after the start
+  // write, after the second pulse at 2L + 3 = 163.
+  localparam int DOUBLE_PULSE_CYCLES = 80;
+  localparam int DOUBLE_STOP_WAIT = 124;
+  localparam int DOUBLE_SEND_CYCLE = DOUBLE_PULSE_CYCLES / 2;
+
+  int later_plans[PODS][$];
+
+  task automatic epoch_pulse_twice(inout int skips[PODS], input bit busy);
+    longint first_start;
+    longint second_done;
+    longint start_taken;
+    longint stop_taken;
+    longint second_end;
+    longint last_plan_accept;
+    drain();
+    wait_cycles(4);
+    for (int pod = 0; pod < PODS; pod++) begin
+      predict_exact(pod, busy, skips);
+    end
+    first_start = cycle;
+    fork
+      begin
+        register_write(REG_EPOCH_CYCLES, DOUBLE_PULSE_CYCLES);
+        wait_cycles(DOUBLE_STOP_WAIT);
+        fork
+          register_write(REG_EPOCH_CYCLES, 32'h0);
+          write_taken_cycle(stop_taken);
+        join
+      end
+      begin
+        write_taken_cycle(start_taken);
+        while (cycle < start_taken + DOUBLE_PULSE_CYCLES + DOUBLE_SEND_CYCLE) begin
+          @(posedge clk);
+        end
+        for (int pod = 0; pod < PODS; pod++) begin
+          epoch_plans[pod] = later_plans[pod];
+          later_plans[pod].delete();
+        end
+        send_plans();
+        last_plan_accept = last_accept_cycle;
+      end
+    join
+    second_done = cycle;
+    if (second_done >= first_start + 3 * DOUBLE_PULSE_CYCLES) begin
+      board.fail("epoch pulses: the timer was not stopped before a third pulse could come");
+    end
+    if (stop_taken < start_taken + 2 * DOUBLE_PULSE_CYCLES + 1) begin
+      board.fail("epoch pulses: the timer was stopped before its second pulse");
+    end
+    second_end = start_taken + 2 * DOUBLE_PULSE_CYCLES - 1;
+    if (last_plan_accept > second_end) begin
+      board.fail($sformatf("epoch pulses: a request of the second epoch was accepted in cycle %0d, after its last cycle %0d",
+                           last_plan_accept, second_end));
+    end
+    for (int pod = 0; pod < PODS; pod++) begin
+      predict_exact(pod, busy, skips);
+    end
+    wait_cycles(24);
+    if (busy) begin
+      for (int pod = 0; pod < PODS; pod++) begin
+        if (board.pair[pod] == null) begin
+          board.fail($sformatf("pod %0d finished its swap before the epoch's nominations were queued", pod));
+        end
+      end
+    end
+  endtask
+
   // Slow pages that fill counters in order; none of them is swapped in these runs.
   function automatic int filler_page(int index);
     return 1300 + 7 * index;
@@ -303,6 +387,9 @@
     int swaps_before;
     int victims[PODS];
     int goals[PODS];
+    bit lookups_in_swap;
+    int lookups_swaps;
+    longint swap_ended;
 
     for (int pod = 0; pod < PODS; pod++) begin
       skips[pod] = 0;
@@ -526,17 +613,25 @@
     end
 
     // 7: threshold above every count, then 0 (taken as 1), then 1 in epochs with
-    //    one or two accesses of the page, until pods 1 to 3 have 13 nominations
-    //    queued (the 14th push since reset writes the last queue entry) and pod 0
-    //    has 14 and drops one. A queue that never drops keeps every difference in
-    //    the number of nominations visible in the skip count.
+    //    one or two accesses of the page, until pods 1 to 3 have NOMINATION_QUEUE - 1
+    //    nominations queued (the last of the NOMINATION_QUEUE pushes since reset
+    //    writes the last queue entry) and pod 0 has NOMINATION_QUEUE and drops one.
+    //    A queue that never drops keeps every difference in the number of
+    //    nominations visible in the skip count. From the third epoch on, each
+    //    sequence pulses the timer twice with one access of the page before each
+    //    pulse, so that a pod gets two nominations per sequence. With 16 groups the
+    //    goals then take as many sequences as 14 groups took with one pulse each,
+    //    and the phase below keeps its place ahead of the end of pod 0's swap.
     goals = '{NOMINATION_QUEUE + 1, NOMINATION_QUEUE - 1, NOMINATION_QUEUE - 1, NOMINATION_QUEUE - 1};
     for (int epoch = 0; epoch < 20; epoch++) begin
       bit left;
+      bit planned[PODS];
       left = 0;
       for (int pod = 0; pod < PODS; pod++) begin
+        planned[pod] = 0;
         if (epoch == 0 || queue_fill[pod] + dropped_nominations[pod] < goals[pod]) begin
           plan_epoch(pod, 0, pages[pod], (epoch == 0) ? 2 : 1, -1, 0, 1, 0);
+          planned[pod] = 1;
           left = 1;
         end
       end
@@ -544,10 +639,20 @@
         break;
       end
       send_plans();
-      if (epoch < 3) begin
-        register_write(REG_PROMOTE_THRESHOLD, (epoch == 0) ? 32'd3 : (epoch == 1) ? 32'd0 : 32'd1);
+      if (epoch < 2) begin
+        register_write(REG_PROMOTE_THRESHOLD, (epoch == 0) ? 32'd3 : 32'd0);
+        epoch_pulse(skips, 1'b1);
+      end else begin
+        if (epoch == 2) begin
+          register_write(REG_PROMOTE_THRESHOLD, 32'd1);
+        end
+        for (int pod = 0; pod < PODS; pod++) begin
+          if (planned[pod] && queue_fill[pod] + dropped_nominations[pod] + 1 < goals[pod]) begin
+            later_plans[pod].push_back(pages[pod]);
+          end
+        end
+        epoch_pulse_twice(skips, 1'b1);
       end
-      epoch_pulse(skips, 1'b1);
     end
     for (int pod = 0; pod < PODS; pod++) begin
       if (queue_fill[pod] + dropped_nominations[pod] != goals[pod] ||
@@ -571,9 +676,27 @@
         @(posedge clk);
       end
       for (int pod = 0; pod < PODS; pod++) begin
+        if (pod == 0 && round == 1) begin
+          lookups_in_swap = board.pair[0] != null;
+        end
         region_lookups(pod);
+        if (pod == 0 && round == 1) begin
+          watched_accept = board.fabric_accepted + fabric_queue.size();
+          lookups_swaps = board.swaps[0];
+        end
       end
     end
+    // The margin of the phase above: from the cycle that accepts pod 0's last lookup of
+    // its page being promoted to the end of that page's swap, after which the lookup
+    // would set fast slot 0's reference bit.
+    fork
+      begin
+        while (board.swaps[0] == lookups_swaps) begin
+          @(posedge clk);
+        end
+        swap_ended = board.last_completion[0];
+      end
+    join_none
     begin
       bit flooded[PODS];
       for (int pod = 0; pod < PODS; pod++) begin
@@ -593,6 +716,12 @@
     if (board.total_swaps < swaps_before + 4) begin
       board.fail($sformatf("all-pod swaps: %0d of 4 completed", board.total_swaps - swaps_before));
     end
+    if (!lookups_in_swap || watched_accept_cycle == 0 || swap_ended == 0 || watched_accept_cycle >= swap_ended) begin
+      board.fail("workload: pod 0's last region lookup was not accepted during its swap");
+    end else begin
+      board.note($sformatf("workload: pod 0's last region lookup accepted in cycle %0d, %0d cycles before its swap ended in cycle %0d",
+                           watched_accept_cycle, swap_ended - watched_accept_cycle, swap_ended));
+    end
     background_load = 0;
     drain();
     wait_cycles(200);
@@ -1178,6 +1307,142 @@
     drain();
     wait_quiet(200, 100000);
     check_tier_counters(1'b1, "after the resets");
+
+    capture_mode_resets();
+  endtask
+
+  // Both resets together at the minimum length, asserted and released 2.5 ns after a
+  // pclk edge, with scan_mode set to `capture` in the middle of the pulse. A read of
+  // STATUS is called at the release and a request is offered to the fabric port from
+  // the first cycle after it. Returns how the read ended, the pclk edges from the
+  // release to its end (it ends on an edge, so the time over the period rounded up),
+  // and the clk edges from the release to the first that sees fab_req_ready high.
+  localparam int CAPTURE_READ_LIMIT = 32;
+
+  task automatic release_both_resets(bit capture, int offered_page, output bit completed, output bit error_flag,
+                                     output int read_cycles, output int ready_cycles);
+    bit [31:0] value;
+    bit finished;
+    realtime release_time;
+    @(posedge pclk);
+    #(2.5);
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    #(minimum_reset() / 2.0);
+    scan_mode = capture;
+    #(minimum_reset() / 2.0 - 0.3);
+    fabric_push(fabric_address(RESET_WINDOW_BASE, 2, offered_page, $urandom_range(0, LINES_PER_PAGE - 1), 0), 1'b0);
+    #(0.3);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    release_time = $realtime;
+    finished = 0;
+    read_cycles = 0;
+    ready_cycles = 0;
+    fork
+      begin
+        apb_transfer(1'b0, REG_STATUS, '0, value, error_flag, completed);
+        finished = 1;
+        read_cycles = int'($ceil(($realtime - release_time) / (2.0 * pclk_half_period)));
+      end
+      begin
+        int waited;
+        waited = 0;
+        while (!finished && waited < CAPTURE_READ_LIMIT) begin
+          @(posedge pclk);
+          waited++;
+        end
+        if (!finished) begin
+          board.fail($sformatf("scan_mode %0d, scan_en 0: the read of STATUS called at the release of both resets has no PREADY within %0d pclk cycles",
+                               capture, CAPTURE_READ_LIMIT));
+        end
+      end
+      begin
+        while (!fab_req_ready && ready_cycles < 400) begin
+          @(posedge clk);
+          ready_cycles++;
+        end
+      end
+    join
+  endtask
+
+  // ------------------------------------------------------------------
+  // Capture mode: scan_mode = 1 with scan_en = 0. The reset pins then drive the
+  // synchronisers' plain stages directly, so the logic of each domain leaves reset
+  // two edges of its clock sooner (core logic after the fourth clk edge, APB logic
+  // after the second pclk edge), and with both pins high the engine works as in
+  // functional operation. Both resets are pulsed together, in functional operation,
+  // then in capture, then in functional operation again. Predicted for capture
+  // against functional operation: the read of STATUS at the release completes, with
+  // PSLVERR because the tables are still being initialised, and sooner; fab_req_ready
+  // rises sooner and the offered request reaches its tier at the identity mapping;
+  // the registers read their reset values and a write is taken. The two functional
+  // pulses give the same counts.
+  // Sooner means by one or two edges. The specification gives two, but the kit's
+  // simulation model of the asynchronous flop lets both asynchronous stages take the
+  // release on the same edge, so in simulation functional operation is one edge
+  // shorter and the difference is one.
+  task automatic capture_mode_resets();
+    bit completed;
+    bit error_flag;
+    int functional_read;
+    int functional_ready;
+    int capture_read;
+    int capture_ready;
+    int again_read;
+    int again_ready;
+    background_load = 0;
+    drain();
+
+    // functional operation, for the counts to compare with
+    release_both_resets(1'b0, 1201, completed, error_flag, functional_read, functional_ready);
+    if (!completed || !error_flag) begin
+      board.fail($sformatf("scan_mode 0: the read of STATUS at the release of both resets ends with completed %0d and PSLVERR %0d, expected 1 and 1",
+                           completed, error_flag));
+    end
+    check_first_request_taken();
+    wait_initialised();
+
+    // values that the reset in capture must clear
+    register_write(REG_WINDOW_BASE, 32'h0000_00ab);
+    register_write(REG_EPOCH_CYCLES, 32'h0);
+    register_write(REG_PROMOTE_THRESHOLD, 32'd9);
+
+    // capture
+    release_both_resets(1'b1, 1202, completed, error_flag, capture_read, capture_ready);
+    if (!completed) begin
+      return;
+    end
+    $display("bench: both resets released: STATUS read ends %0d pclk edges after in functional operation and %0d in capture, fab_req_ready rises %0d and %0d clk edges after",
+             functional_read, capture_read, functional_ready, capture_ready);
+    if (!error_flag) begin
+      board.fail("scan_mode 1, scan_en 0: the read of STATUS at the release of both resets, during the table initialisation, ends without PSLVERR");
+    end
+    if (capture_read < functional_read - 2 || capture_read > functional_read - 1) begin
+      board.fail($sformatf("scan_mode 1, scan_en 0: the read of STATUS at the release of both resets ends %0d pclk edges after it, expected one or two before the %0d of functional operation",
+                           capture_read, functional_read));
+    end
+    if (capture_ready < functional_ready - 2 || capture_ready > functional_ready - 1) begin
+      board.fail($sformatf("scan_mode 1, scan_en 0: fab_req_ready rises %0d clk edges after the release of both resets, expected one or two before the %0d of functional operation",
+                           capture_ready, functional_ready));
+    end
+    check_first_request_taken();
+    wait_initialised();
+    register_check(REG_CTRL, 32'h0, 32'h1, "CTRL in capture after both resets");
+    register_check(REG_WINDOW_BASE, RESET_WINDOW_BASE, 32'h7ff, "WINDOW_BASE in capture after both resets");
+    register_check(REG_EPOCH_CYCLES, RESET_EPOCH_CYCLES, 32'hffff_ffff, "EPOCH_CYCLES in capture after both resets");
+    register_check(REG_PROMOTE_THRESHOLD, RESET_THRESHOLD, 32'h3ff, "PROMOTE_THRESHOLD in capture after both resets");
+    register_write(REG_PROMOTE_THRESHOLD, 32'd6);
+    register_check(REG_PROMOTE_THRESHOLD, 6, 32'h3ff, "PROMOTE_THRESHOLD written in capture");
+
+    // back to functional operation, which must count as before
+    release_both_resets(1'b0, 1203, completed, error_flag, again_read, again_ready);
+    if (again_read != functional_read || again_ready != functional_ready) begin
+      board.fail($sformatf("scan_mode 0 again: the read of STATUS ends %0d pclk edges and fab_req_ready rises %0d clk edges after the release of both resets, expected %0d and %0d as before capture",
+                           again_read, again_ready, functional_read, functional_ready));
+    end
+    check_first_request_taken();
+    wait_initialised();
   endtask
 
   // Tier counters over a core reset alone, at its minimum length, while
@@ -1475,7 +1740,7 @@
   task automatic tracker_epoch_without_nomination(inout int skips[PODS], input string when);
     for (int pod = 0; pod < PODS; pod++) begin
       // more pages than counters: every counter taken, then decrements
-      plan_epoch(pod, 0, filler_page(120), 2, -1, 0, TRACKER_COUNTERS, 9);
+      plan_epoch(pod, 0, filler_page(TRACKER_COUNTERS + 8), 2, -1, 0, TRACKER_COUNTERS, 9);
     end
     send_plans();
     register_write(REG_PROMOTE_THRESHOLD, 32'd3);
@@ -1489,6 +1754,182 @@
     check_pod_stats(1'b1, skips);
   endtask
 
+  // The first epoch after a core reset on full counters, with a borrow through six bits
+  // in every counter of groups 14 and 15. The new pages take every counter exactly once:
+  // the page under test first, 65 accesses in counter 0, then one filler in each of
+  // counters 1 to 111 and a page with 64 accesses in each of counters 112 to 127. One
+  // more new page finds no counter free and decrements every count, the page under test
+  // to 64, the fillers to 0 and the pages of groups 14 and 15 to 63. With the threshold
+  // at 64 each pod nominates only the page under test. A count kept through the reset,
+  // or a free-counter pointer that names two counters, leaves too few counters free: the
+  // decrement then comes before the last pages of groups 14 and 15, which are counted
+  // again from 0 and reach 64 in lower groups. A wrong borrow leaves a page of groups 14
+  // and 15 at 64 or more. Either adds a nomination and a swap that the model does not
+  // predict. The pages are new, so that none of them hits a counter kept from before.
+  localparam int RESET_EPOCH_THRESHOLD = 64;
+  localparam int UPPER_GROUPS_FIRST = TRACKER_COUNTERS - 2 * TRACKER_GROUP;
+
+  function automatic int reset_epoch_page(int index);
+    return 3300 + 5 * index;
+  endfunction
+
+  task automatic tracker_epoch_after_reset();
+    int skips[PODS];
+    int swaps_before;
+
+    // every counter taken, then a core reset with no request in flight
+    for (int pod = 0; pod < PODS; pod++) begin
+      plan_epoch(pod, 0, filler_page(TRACKER_COUNTERS + 28), 2, -1, 0, TRACKER_COUNTERS, 0);
+    end
+    send_plans();
+    wait_cycles(20);
+    #(0.27);
+    pulse_reset(1'b1, 1'b0, minimum_reset());
+    wait_initialised();
+    for (int pod = 0; pod < PODS; pod++) begin
+      skips[pod] = 0;
+    end
+    // the four swaps run together for about 16,000 cycles after the pages' accesses
+    board.history_window = 40000;
+    register_write(REG_PROMOTE_THRESHOLD, 32'(RESET_EPOCH_THRESHOLD));
+    register_write(REG_CTRL, 32'h1);
+
+    // every counter once in counter order, then the decrement
+    for (int pod = 0; pod < PODS; pod++) begin
+      reserved_page[page_key(pod, reset_epoch_page(0))] = 1;
+      for (int access = 0; access <= RESET_EPOCH_THRESHOLD; access++) begin
+        epoch_plans[pod].push_back(reset_epoch_page(0));
+      end
+      for (int counter = 1; counter < UPPER_GROUPS_FIRST; counter++) begin
+        epoch_plans[pod].push_back(reset_epoch_page(counter));
+      end
+      for (int counter = UPPER_GROUPS_FIRST; counter < TRACKER_COUNTERS; counter++) begin
+        for (int access = 0; access < RESET_EPOCH_THRESHOLD; access++) begin
+          epoch_plans[pod].push_back(reset_epoch_page(counter));
+        end
+      end
+      epoch_plans[pod].push_back(reset_epoch_page(TRACKER_COUNTERS));
+    end
+    send_plans();
+    for (int pod = 0; pod < PODS; pod++) begin
+      if (board.tracker[pod].count_of(reset_epoch_page(0)) != RESET_EPOCH_THRESHOLD ||
+          board.tracker[pod].index_of(reset_epoch_page(0)) != 0) begin
+        board.fail($sformatf("tracker model of pod %0d: page %0d in counter %0d with count %0d, planned %0d in counter 0",
+                             pod, reset_epoch_page(0), board.tracker[pod].index_of(reset_epoch_page(0)),
+                             board.tracker[pod].count_of(reset_epoch_page(0)), RESET_EPOCH_THRESHOLD));
+      end
+      for (int counter = UPPER_GROUPS_FIRST; counter < TRACKER_COUNTERS; counter++) begin
+        if (board.tracker[pod].count_of(reset_epoch_page(counter)) != RESET_EPOCH_THRESHOLD - 1 ||
+            board.tracker[pod].index_of(reset_epoch_page(counter)) != counter) begin
+          board.fail($sformatf("tracker model of pod %0d: page %0d in counter %0d with count %0d, planned %0d in counter %0d",
+                               pod, reset_epoch_page(counter), board.tracker[pod].index_of(reset_epoch_page(counter)),
+                               board.tracker[pod].count_of(reset_epoch_page(counter)), RESET_EPOCH_THRESHOLD - 1,
+                               counter));
+        end
+      end
+      for (int counter = 1; counter < TRACKER_COUNTERS; counter++) begin
+        if (board.tracker[pod].counts[counter] >= RESET_EPOCH_THRESHOLD) begin
+          board.fail($sformatf("tracker model of pod %0d: counter %0d at %0d, planned below the threshold", pod, counter,
+                               board.tracker[pod].counts[counter]));
+        end
+      end
+    end
+
+    // one nomination per pod, the page under test, and its swap
+    swaps_before = board.total_swaps;
+    epoch_pulse(skips, 1'b0);
+    wait_swaps(swaps_before + PODS, PODS * 6000);
+    wait_cycles(200);
+    check_swapped_pages();
+    check_pod_stats(1'b1, skips);
+    check_idle_status();
+    check_clean_counters();
+  endtask
+
+  // The maximum of the first half of group 15 in its last counter, 123, alone. Every
+  // counter is taken once and the page under test twice, then a new page decrements every
+  // count, so only the page under test keeps a count, 1. Both comparison levels of that
+  // half then pick counter 123, and with the threshold at 2 nothing is nominated. A count
+  // read wrongly on that path reaches the threshold and starts a swap.
+  task automatic tracker_epoch_half_maximum();
+    int skips[PODS];
+    int page;
+    page = filler_page(TRACKER_COUNTERS + 38);
+    for (int pod = 0; pod < PODS; pod++) begin
+      skips[pod] = 0;
+      plan_epoch(pod, TRACKER_COUNTERS - 5, page, 2, -1, 0, TRACKER_COUNTERS, 1);
+    end
+    send_plans();
+    for (int pod = 0; pod < PODS; pod++) begin
+      if (board.tracker[pod].count_of(page) != 1 || board.tracker[pod].index_of(page) != TRACKER_COUNTERS - 5) begin
+        board.fail($sformatf("tracker model of pod %0d: page %0d in counter %0d with count %0d, planned 1 in counter %0d",
+                             pod, page, board.tracker[pod].index_of(page), board.tracker[pod].count_of(page),
+                             TRACKER_COUNTERS - 5));
+      end
+    end
+    register_write(REG_PROMOTE_THRESHOLD, 32'd2);
+    epoch_pulse(skips, 1'b0);
+    wait_cycles(200);
+    for (int pod = 0; pod < PODS; pod++) begin
+      if (board.pair[pod] != null || board.expected_promotions[pod].size() != 0) begin
+        board.fail($sformatf("pod %0d: a swap starts although the only count, 1 in counter %0d, is below the threshold",
+                             pod, TRACKER_COUNTERS - 5));
+      end
+    end
+    check_pod_stats(1'b1, skips);
+    check_idle_status();
+  endtask
+
+  // A free counter in group 15 above six taken ones while lower groups have free counters.
+  // Every counter is taken, the pages of counters 120 to 125 and 127 twice and the others
+  // once. A new page then decrements every count, which frees counter 126 with all of
+  // groups 0 to 14 and leaves the pointer on counter 0 alone. The next new page takes
+  // counter 0 and reaches the threshold of 3, so each pod nominates it once. A pointer that
+  // also names counter 126 puts the page in both counters, and the second nomination of
+  // the page is skipped after its swap.
+  task automatic tracker_epoch_upper_free();
+    int skips[PODS];
+    int page;
+    int swaps_before;
+    page = filler_page(TRACKER_COUNTERS + 49);
+    for (int pod = 0; pod < PODS; pod++) begin
+      skips[pod] = 0;
+      reserved_page[page_key(pod, page)] = 1;
+      for (int counter = 0; counter < TRACKER_COUNTERS - 8; counter++) begin
+        epoch_plans[pod].push_back(filler_page(counter));
+      end
+      for (int counter = TRACKER_COUNTERS - 8; counter < TRACKER_COUNTERS; counter++) begin
+        epoch_plans[pod].push_back(filler_page(counter + 48));
+      end
+      for (int counter = TRACKER_COUNTERS - 8; counter < TRACKER_COUNTERS; counter++) begin
+        if (counter != TRACKER_COUNTERS - 2) begin
+          epoch_plans[pod].push_back(filler_page(counter + 48));
+        end
+      end
+      epoch_plans[pod].push_back(filler_page(TRACKER_COUNTERS + 48));
+      for (int access = 0; access < 3; access++) begin
+        epoch_plans[pod].push_back(page);
+      end
+    end
+    send_plans();
+    for (int pod = 0; pod < PODS; pod++) begin
+      if (board.tracker[pod].count_of(page) != 3 || board.tracker[pod].index_of(page) != 0 ||
+          board.tracker[pod].counts[TRACKER_COUNTERS - 2] != 0 || board.tracker[pod].counts[TRACKER_COUNTERS - 1] != 1) begin
+        board.fail($sformatf("tracker model of pod %0d: page %0d in counter %0d with count %0d, planned 3 in counter 0 with counter %0d free",
+                             pod, page, board.tracker[pod].index_of(page), board.tracker[pod].count_of(page),
+                             TRACKER_COUNTERS - 2));
+      end
+    end
+    register_write(REG_PROMOTE_THRESHOLD, 32'd3);
+    swaps_before = board.total_swaps;
+    epoch_pulse(skips, 1'b0);
+    wait_swaps(swaps_before + PODS, PODS * 6000);
+    wait_cycles(200);
+    check_swapped_pages();
+    check_pod_stats(1'b1, skips);
+    check_idle_status();
+  endtask
+
   task automatic test_tracker();
     int skips[PODS];
     for (int pod = 0; pod < PODS; pod++) begin
@@ -1506,7 +1947,7 @@
     // Every counter taken and the last group at 5, so that no counter is free and
     // the pointer names none; then a core reset in traffic.
     for (int pod = 0; pod < PODS; pod++) begin
-      plan_epoch(pod, TRACKER_COUNTERS - 8, filler_page(130), 5, -1, 0, TRACKER_COUNTERS, 0);
+      plan_epoch(pod, TRACKER_COUNTERS - 8, filler_page(TRACKER_COUNTERS + 18), 5, -1, 0, TRACKER_COUNTERS, 0);
       for (int counter = TRACKER_COUNTERS - 7; counter < TRACKER_COUNTERS; counter++) begin
         for (int access = 0; access < 4; access++) begin
           epoch_plans[pod].push_back(filler_page(counter - 1));
@@ -1539,4 +1980,133 @@
     tracker_epoch_without_nomination(skips, "after core resets on full counters");
     check_idle_status();
     check_clean_counters();
+
+    // a nomination that depends on every counter being free after a core reset
+    tracker_epoch_after_reset();
+
+    // a group maximum in the last counter of a half
+    tracker_epoch_half_maximum();
+
+    // the pointer after a decrement that frees one counter high in group 15
+    tracker_epoch_upper_free();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Every group nominating in one epoch, then a second epoch of the shortest length.
+  // Pod 0 holds one page at the threshold in each group, in position g mod 8 of group
+  // g (counter 127 in the last), with every other counter taken at count 1. The first
+  // pulse of EPOCH_CYCLES = GROUPS_EPOCH_CYCLES ends that epoch. The idle sequencer
+  // takes the first page at once and the other 15 enter the queue until the epoch's
+  // last cycle. Two accesses of the first page, which is then being promoted, fall in
+  // the middle of the next epoch, and that epoch must still nominate it: the queue's
+  // 16th entry, skipped after the 16 swaps, which take the pages in group order.
+  localparam int GROUPS_EPOCH_CYCLES = 18;
+  localparam int GROUPS_THRESHOLD = 2;
+
+  function automatic int group_page(int group);
+    return 2600 + 61 * group;
+  endfunction
+
+  task automatic test_tracker_groups();
+    int skips[PODS];
+    int pages[$];
+    int filler;
+    int second_first;
+    longint start_taken;
+    longint stop_taken;
+    longint first_pulse;
+    bit [31:0] value;
+    for (int pod = 0; pod < PODS; pod++) begin
+      skips[pod] = 0;
+    end
+    configure(BENCH_WINDOW_BASE, BENCH_HBM_BASE, BENCH_LP_BASE, 0, GROUPS_THRESHOLD);
+    set_all_ready();
+    swap_read_latency = 1;
+    board.exact_promotions = 1;
+    board.exact_victims = 1;
+    // the last of the 16 promotions comes about 16 swaps after its page's accesses
+    board.history_window = NOMINATION_QUEUE * 6000;
+    register_write(REG_CTRL, 32'h1);
+
+    // first accesses in counter order, then one more of each group's page
+    filler = 0;
+    for (int counter = 0; counter < TRACKER_COUNTERS; counter++) begin
+      if (counter % TRACKER_GROUP == (counter / TRACKER_GROUP) % TRACKER_GROUP) begin
+        pages.push_back(group_page(counter / TRACKER_GROUP));
+        epoch_plans[0].push_back(group_page(counter / TRACKER_GROUP));
+      end else begin
+        epoch_plans[0].push_back(filler_page(filler));
+        filler++;
+      end
+    end
+    foreach (pages[group]) begin
+      reserved_page[page_key(0, pages[group])] = 1;
+      for (int access = 1; access < GROUPS_THRESHOLD; access++) begin
+        epoch_plans[0].push_back(pages[group]);
+      end
+    end
+    send_plans();
+    wait_cycles(4);
+    foreach (pages[group]) begin
+      if (board.tracker[0].index_of(pages[group]) != TRACKER_GROUP * group + group % TRACKER_GROUP ||
+          board.tracker[0].count_of(pages[group]) != GROUPS_THRESHOLD) begin
+        board.fail($sformatf("tracker model: page %0d in counter %0d with count %0d, planned counter %0d at the threshold",
+                             pages[group], board.tracker[0].index_of(pages[group]),
+                             board.tracker[0].count_of(pages[group]), TRACKER_GROUP * group + group % TRACKER_GROUP));
+      end
+    end
+    predict_exact(0, 1'b0, skips);
+    if (board.expected_promotions[0].size() != NOMINATION_QUEUE) begin
+      board.fail($sformatf("tracker model: %0d nominations from %0d groups", board.expected_promotions[0].size(),
+                           NOMINATION_QUEUE));
+    end
+
+    // The register takes the start write in cycle W; the first pulse comes in W + 3 + L
+    // and reaches the tracker a cycle later, in T. Requests accepted from the end of
+    // cycle T - 3 to the end of T + L - 5 fall in the second epoch.
+    fork
+      register_write(REG_EPOCH_CYCLES, GROUPS_EPOCH_CYCLES);
+      begin
+        write_taken_cycle(start_taken);
+        first_pulse = start_taken + 3 + GROUPS_EPOCH_CYCLES;
+        while (cycle < first_pulse + 2) begin
+          @(posedge clk);
+        end
+        second_first = board.fabric_accepted;
+        for (int access = 0; access < GROUPS_THRESHOLD; access++) begin
+          page_push(0, pages[0], LINES_PER_PAGE - 1 - $urandom_range(0, 63), access % 2);
+        end
+        while (fabric_queue.size() > 0) begin
+          @(posedge clk);
+        end
+        if (board.fabric_accepted != second_first + GROUPS_THRESHOLD ||
+            last_accept_cycle > first_pulse + GROUPS_EPOCH_CYCLES - 4) begin
+          board.fail($sformatf("tracker groups: the second epoch's requests were accepted by cycle %0d, after its last cycle %0d",
+                               last_accept_cycle, first_pulse + GROUPS_EPOCH_CYCLES - 4));
+        end
+      end
+    join
+    fork
+      register_write(REG_EPOCH_CYCLES, 32'h0);
+      write_taken_cycle(stop_taken);
+    join
+    if (stop_taken + 2 < first_pulse + GROUPS_EPOCH_CYCLES) begin
+      board.fail("tracker groups: the timer was stopped before the second pulse");
+    end
+    drain();
+    queue_fill[0] = NOMINATION_QUEUE - 1;
+    predict_exact(0, 1'b1, skips);
+
+    // 16 swaps in group order, then the skip
+    wait_swaps(NOMINATION_QUEUE, NOMINATION_QUEUE * 6000);
+    wait_cycles(200);
+    register_read(REG_POD_STATS, value);
+    if (int'(value[31:16]) != skips[0]) begin
+      board.fail($sformatf("tracker groups: %0d nominations skipped after the epoch of %0d cycles that followed the one with every group, expected %0d",
+                           value[31:16], GROUPS_EPOCH_CYCLES, skips[0]));
+    end
+    check_swapped_pages();
+    check_pod_stats(1'b1, skips);
+    check_idle_status();
+    check_clean_counters();
   endtask
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -26,6 +26,7 @@
 +test=apb
 +test=window
 +test=tracker
++test=tracker_groups
 +test=resets +start_only +verilator+rand+reset+2 +verilator+seed+7"
 [ $# -gt 0 ] && runs=$(printf '%s\n' "$@")
 
