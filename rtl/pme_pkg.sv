// Swallowtail-PME shared sizes
package pme_pkg;

  // fabric and tier requests
  localparam int ADDR_W = 40;
  localparam int TAG_W = 12;

  // pods, pages and locations
  localparam int PODS = 4;
  localparam int PAGE_W = 13;
  localparam int LOC_W = 13;
  localparam int FAST_W = 9;
  localparam int SLOW_W = 12;
  localparam int PAGES_PER_POD = 4608;
  localparam int FAST_SLOTS = 512;
  localparam int WINDOW_UNITS = 9;

  // lines within a page
  localparam int LINE_W = 12;
  localparam int OFFSET_W = 6;
  localparam int CHUNK_W = 6;
  localparam int LINES_PER_CHUNK = 64;
  localparam int LINE_BITS = 512;

  // table words
  localparam int ENTRY_W = 13;
  localparam int FIELDS = 9;
  localparam int WORD_W = 128;
  localparam int SRAM_ADDR_W = 8;

  // hot-page tracker
  localparam int TRACKER_COUNTERS = 112;
  localparam int TRACKER_GROUP = 8;
  localparam int COUNT_W = 10;

  // credits across the pod boundary
  localparam int REQ_CREDITS = 8;
  localparam int XLT_CREDITS = 8;

  // longest swap-read latency, in clk cycles
  localparam int SWAP_READ_LATENCY_MAX = 100;

  // scan chains
  localparam int SCAN_CHAINS_POD = 4;
  localparam int SCAN_CHAINS_TOP = 24;

endpackage
