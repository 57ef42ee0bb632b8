// One group of eight hot-page counters with its own copy of the access page.
// Each counter compares its tag with the registered page and updates its count in the same
// cycle, taking the miss decision from the reduction over all groups. Over the cycle before the
// clear and the clear cycle itself the group finds its highest count (ties to the lower index)
// and keeps that counter's page for nomination.
module pme_pod_tracker_group
  import pme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     access_valid,
  input  logic [PAGE_W-1:0]        access_page,
  input  logic                     clear,
  input  logic                     any_hit,
  input  logic                     any_free,
  input  logic [TRACKER_GROUP-1:0] target,
  input  logic [COUNT_W-1:0]       threshold,
  input  logic                     result_load,
  output logic                     group_hit,
  output logic [TRACKER_GROUP-1:0] free,
  output logic [TRACKER_GROUP-1:0] single,
  output logic                     eligible,
  output logic [PAGE_W-1:0]        result_page
);

  localparam int COUNT_MAX = (1 << COUNT_W) - 1;

  logic                     valid_copy;
  logic [PAGE_W-1:0]        page_copy;
  logic                     page_clock;
  logic                     miss;
  logic                     count_enable;
  logic                     count_clock;
  logic                     result_clock;
  logic [TRACKER_GROUP-1:0] match;
  logic [PAGE_W-1:0]        tags [TRACKER_GROUP];
  logic [COUNT_W-1:0]       counts [TRACKER_GROUP];

  // page and valid copy for this group
  pme_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (page_clock)
  );

  always_ff @(posedge page_clock) begin
    page_copy <= access_page;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_copy <= 1'b0;
    end else begin
      valid_copy <= access_valid;
    end
  end

  // miss decision, local copy
  assign miss = valid_copy & ~any_hit;

  assign group_hit = |match;

  // The enable is a superset of the cycles in which a count changes, so that it does not
  // wait for the reduction over all groups.
  assign count_enable = ~rst_n | clear | (valid_copy & (group_hit | ~any_free | (|target)));

  pme_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  // counters
  for (genvar i = 0; i < TRACKER_GROUP; i++) begin : g_counter
    logic [PAGE_W-1:0]  tag;
    logic [COUNT_W-1:0] count;
    logic               tag_clock;
    logic               nonzero;
    logic [COUNT_W-1:0] increment;
    logic [COUNT_W-1:0] decrement;
    logic [COUNT_W-1:0] hit_count;
    logic [COUNT_W-1:0] miss_count;
    logic [COUNT_W-1:0] next_count;

    assign nonzero = |count;
    assign free[i] = ~nonzero;
    assign single[i] = (count == COUNT_W'(1));
    assign match[i] = valid_copy & nonzero & (tag == page_copy);

    // Written as carry and borrow masks so that neither becomes an adder behind the miss select
    logic [COUNT_W-1:0] carry;
    logic [COUNT_W-1:0] borrow;

    always_comb begin
      for (int k = 0; k < COUNT_W; k++) begin
        carry[k] = &(count | ~COUNT_W'((1 << k) - 1));
        borrow[k] = ~|(count & COUNT_W'((1 << k) - 1));
      end
    end

    assign increment = (count == COUNT_W'(COUNT_MAX)) ? count : count ^ carry;
    assign decrement = count ^ borrow;

    // values ready before the miss decision
    always_comb begin
      if (clear) begin
        hit_count = (valid_copy & target[i]) ? COUNT_W'(1) : '0;
      end else if (match[i]) begin
        hit_count = increment;
      end else begin
        hit_count = count;
      end
    end

    always_comb begin
      if (target[i]) begin
        miss_count = COUNT_W'(1);
      end else if (clear) begin
        miss_count = '0;
      end else if (any_free) begin
        miss_count = count;
      end else begin
        miss_count = decrement;
      end
    end

    // the miss decision arrives last
    assign next_count = miss ? miss_count : hit_count;

    always_ff @(posedge count_clock) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= next_count;
      end
    end

    // A free counter takes the page whether or not the access hits elsewhere; its count
    // stays 0 on a hit, so the tag is unused until a miss allocates it.
    pme_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (valid_copy & target[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= page_copy;
    end

    assign tags[i] = tag;
    assign counts[i] = count;
  end

  // Group maximum over two cycles, ties to the lower index. The counters hold still in the
  // cycle before the clear, so the first two comparison levels need only their choices registered.
  logic [3:0]         pick_pair;
  logic [COUNT_W-1:0] pair_count [4];
  logic [1:0]         pick_quad;
  logic [3:0]         held_pick_pair;
  logic [1:0]         held_pick_quad;
  logic [COUNT_W-1:0] quad_count [2];
  logic               pick_half;
  logic [2:0]         best_index;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick_pair[p] = counts[2 * p + 1] > counts[2 * p];
      pair_count[p] = pick_pair[p] ? counts[2 * p + 1] : counts[2 * p];
    end
    for (int q = 0; q < 2; q++) begin
      pick_quad[q] = pair_count[2 * q + 1] > pair_count[2 * q];
    end
  end

  always_ff @(posedge clk) begin
    held_pick_pair <= pick_pair;
    held_pick_quad <= pick_quad;
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      quad_count[q] = counts[{q[0], held_pick_quad[q], held_pick_pair[{q[0], held_pick_quad[q]}]}];
    end
    pick_half = quad_count[1] > quad_count[0];
    best_index[2] = pick_half;
    best_index[1] = held_pick_quad[pick_half];
    best_index[0] = held_pick_pair[{pick_half, best_index[1]}];
  end

  // A count of 0 holds no page, so a threshold of 0 acts as 1.
  assign eligible = ((quad_count[0] >= threshold) & (quad_count[0] != '0))
                  | ((quad_count[1] >= threshold) & (quad_count[1] != '0));

  // nominated page
  pme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_page <= tags[best_index];
  end

endmodule
