diff -ruN a/tb/pme_tb_tests.svh b/tb/pme_tb_tests.svh
--- a/tb/pme_tb_tests.svh
+++ b/tb/pme_tb_tests.svh
@@ -94,7 +94,21 @@
   // every slow lookup before it is presented to the tracker well before cycle T.
 
   localparam int NOMINATION_QUEUE = TRACKER_COUNTERS / TRACKER_GROUP;
-  localparam int TRACKER_PULSE_CYCLES = 120;
+  // The pulse is timed from the APB writes, whose length is fixed in pclk cycles (pclk
+  // at 100 MHz), so that the sequence holds for a clk from 900 MHz to 1.0 GHz. A write
+  // lasts at most APB_WRITE_CYCLES from the call of register_write: up to one pclk period
+  // to the first pclk edge and five pclk periods of transfer, 60 ns, which is 60 clk
+  // cycles at 1.0 GHz and 54 at 900 MHz. The register takes a write in its transfer's
+  // second pclk period, at least 11 cycles after the call and 27 before the end at
+  // 900 MHz, so the stop write takes effect at least STOP_WRITE_WAIT + 38 = 166 cycles
+  // after the start write, after the first pulse at TRACKER_PULSE_CYCLES + 3 = 139.
+  // From the start write's call to the stop write's end the sequence lasts at most
+  // 2 * APB_WRITE_CYCLES + STOP_WRITE_WAIT = 248 cycles, and two epochs of the pulse
+  // exceed that by PULSE_MARGIN_CYCLES.
+  localparam int APB_WRITE_CYCLES = 60;
+  localparam int STOP_WRITE_WAIT = 128;
+  localparam int PULSE_MARGIN_CYCLES = 24;
+  localparam int TRACKER_PULSE_CYCLES = (2 * APB_WRITE_CYCLES + STOP_WRITE_WAIT + PULSE_MARGIN_CYCLES) / 2;
 
   int queue_fill[PODS];
   int dropped_nominations[PODS];
@@ -152,7 +166,7 @@
     end
     first_start = cycle;
     register_write(REG_EPOCH_CYCLES, TRACKER_PULSE_CYCLES);
-    wait_cycles(TRACKER_PULSE_CYCLES + 8);
+    wait_cycles(STOP_WRITE_WAIT);
     register_write(REG_EPOCH_CYCLES, 32'h0);
     second_done = cycle;
     if (second_done >= first_start + 2 * TRACKER_PULSE_CYCLES) begin
