// Bench constants, address arithmetic and line data patterns
package pme_tb_pkg;

  import pme_pkg::*;

  typedef bit [LINE_BITS-1:0] line_t;

  localparam int LINES_PER_PAGE = 4096;
  localparam int CHUNKS_PER_PAGE = 64;

  // tiers
  localparam int TIER_HBM = 0;
  localparam int TIER_LP = 1;

  // register offsets
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_WINDOW_BASE = 12'h008;
  localparam bit [11:0] REG_HBM_BASE = 12'h00C;
  localparam bit [11:0] REG_LP_BASE = 12'h010;
  localparam bit [11:0] REG_EPOCH_CYCLES = 12'h014;
  localparam bit [11:0] REG_PROMOTE_THRESHOLD = 12'h018;
  localparam bit [11:0] REG_OOW_COUNT = 12'h01C;
  localparam bit [11:0] REG_OOW_ADDR_LO = 12'h020;
  localparam bit [11:0] REG_OOW_ADDR_HI = 12'h024;
  localparam bit [11:0] REG_DROP_COUNT = 12'h028;
  localparam bit [11:0] REG_POD_STATS = 12'h030;

  // register reset values
  localparam int unsigned RESET_WINDOW_BASE = 0;
  localparam int unsigned RESET_HBM_BASE = 0;
  localparam int unsigned RESET_LP_BASE = 1;
  localparam int unsigned RESET_EPOCH_CYCLES = 32'h0010_0000;
  localparam int unsigned RESET_THRESHOLD = 16;

  // 64-bit finaliser, spreads every input bit over the word
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic line_t line_pattern(longint unsigned seed);
    line_t data;
    for (int word = 0; word < LINE_BITS / 64; word++) begin
      data[64 * word +: 64] = mix64(seed + 64'(word) * 64'h9e37_79b9_7f4a_7c15);
    end
    return data;
  endfunction

  // Contents of a line before anything was written: derived from the pod, the
  // location and the line, so that every line of every page is distinct.
  function automatic line_t initial_line(int pod, int location, int line);
    longint unsigned seed;
    seed = {16'h1a17, 8'(pod), 16'(location), 24'(line)};
    return line_pattern(seed);
  endfunction

  // data of the fabric write with this order number
  function automatic line_t write_line(int order);
    longint unsigned seed;
    seed = {16'h3b59, 48'(order)};
    return line_pattern(seed);
  endfunction

  // fabric address of a page line
  function automatic bit [39:0] fabric_address(int window_base, int pod, int page, int line, int offset);
    bit [10:0] unit;
    unit = 11'(window_base + page / FAST_SLOTS);
    return {unit, 9'(page % FAST_SLOTS), 2'(pod), 12'(line), 6'(offset)};
  endfunction

  function automatic bit [39:0] hbm_address(int hbm_base, int pod, int slot, int line, int offset);
    return {11'(hbm_base), 2'(pod), 9'(slot), 12'(line), 6'(offset)};
  endfunction

  function automatic bit [39:0] lp_address(int lp_base, int pod, int slow_slot, int line, int offset);
    return {8'(lp_base), 2'(pod), 12'(slow_slot), 12'(line), 6'(offset)};
  endfunction

  // tier address of a location
  function automatic bit [39:0] location_address(int hbm_base, int lp_base, int pod, int location, int line,
                                                 int offset);
    if (location < FAST_SLOTS) begin
      return hbm_address(hbm_base, pod, location, line, offset);
    end
    return lp_address(lp_base, pod, location - FAST_SLOTS, line, offset);
  endfunction

  // location fields of a tier address; the base bits are left out
  function automatic int address_pod(int tier, bit [39:0] address);
    if (tier == TIER_HBM) begin
      return int'(address[28:27]);
    end
    return int'(address[31:30]);
  endfunction

  function automatic int address_location(int tier, bit [39:0] address);
    if (tier == TIER_HBM) begin
      return int'(address[26:18]);
    end
    return FAST_SLOTS + int'(address[29:18]);
  endfunction

  function automatic int address_line(bit [39:0] address);
    return int'(address[17:6]);
  endfunction

  function automatic int line_key(int pod, int page, int line);
    return (pod << 25) | (page << 12) | line;
  endfunction

  function automatic int page_key(int pod, int page);
    return (pod << 13) | page;
  endfunction

  // the first 64-bit word in which two lines differ, as text
  function automatic string line_difference(line_t seen, line_t expected);
    for (int word = 0; word < LINE_BITS / 64; word++) begin
      if (seen[64 * word +: 64] != expected[64 * word +: 64]) begin
        return $sformatf("word %0d is %016h, expected %016h", word, seen[64 * word +: 64], expected[64 * word +: 64]);
      end
    end
    return "no difference";
  endfunction

  function automatic string tier_name(int tier);
    return (tier == TIER_HBM) ? "HBM3" : "LPDDR5X";
  endfunction

endpackage
