// First-in first-out queue of nominated pages
module pme_pod_tracker_queue
  import pme_pkg::*;
#(
  parameter int DEPTH = TRACKER_COUNTERS / TRACKER_GROUP
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push,
  input  logic [PAGE_W-1:0] push_page,
  input  logic              pop,
  output logic              full,
  output logic              head_valid,
  output logic [PAGE_W-1:0] head_page
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [FILL_W-1:0]  fill;
  logic [PAGE_W-1:0]  entries [DEPTH];

  assign full = (fill == FILL_W'(DEPTH));
  assign head_valid = (fill != '0);
  always_comb begin
    head_page = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_page = head_page | ({PAGE_W{read_index == INDEX_W'(e)}} & entries[e]);
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + INDEX_W'(1);
      end
      if (pop) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + INDEX_W'(1);
      end
      if (push & ~pop) begin
        fill <= fill + FILL_W'(1);
      end else if (pop & ~push) begin
        fill <= fill - FILL_W'(1);
      end
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clock;
    logic [PAGE_W-1:0] entry;

    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_page;
    end

    assign entries[e] = entry;
  end

  // callers never push into a full queue or pop an empty one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push & full)) else $error("tracker queue: push while full");
      assert (!(pop & !head_valid)) else $error("tracker queue: pop while empty");
    end
  end

endmodule
