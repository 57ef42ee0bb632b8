diff -ru a/rtl/pme_pkg.sv b/rtl/pme_pkg.sv
--- a/rtl/pme_pkg.sv
+++ b/rtl/pme_pkg.sv
@@ -29,7 +29,7 @@
   localparam int SRAM_ADDR_W = 8;
 
   // hot-page tracker
-  localparam int TRACKER_COUNTERS = 112;
+  localparam int TRACKER_COUNTERS = 128;
   localparam int TRACKER_GROUP = 8;
   localparam int COUNT_W = 10;
 
