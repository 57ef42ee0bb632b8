// The hot-page tracker keeps majority-element counters over the lookups that resolve to slow
// pages. Each access is registered in one copy per group of eight counters, then matched and
// counted in the next cycle, with a registered one-hot pointer naming the lowest free counter so
// that a miss needs no priority search in that cycle. At an epoch end each group offers its
// highest count at or above the threshold, found over two cycles, and the offers enter a
// first-in first-out queue one per cycle in group order.
module pme_pod_tracker
  import pme_pkg::*;
#(
  parameter int COUNTERS = TRACKER_COUNTERS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [COUNT_W-1:0] threshold,
  input  logic               epoch_end,
  input  logic               access_valid,
  input  logic [PAGE_W-1:0]  access_page,
  output logic               nomination_valid,
  output logic [PAGE_W-1:0]  nomination_page,
  input  logic               nomination_ready
);

  localparam int GROUPS = COUNTERS / TRACKER_GROUP;

  logic                     epoch_start;
  logic                     counted_access;
  logic                     valid;
  logic                     hold;
  logic                     clear;
  logic                     nominate_held;
  logic                     nominate;
  logic [COUNT_W-1:0]       epoch_threshold;
  logic [GROUPS-1:0]        group_hit;
  logic                     any_hit;
  logic                     miss;
  logic [COUNTERS-1:0]      free;
  logic [COUNTERS-1:0]      single;
  logic [COUNTERS-1:0]      pointer;
  logic                     any_free;
  logic [COUNTERS-1:0]      target;
  logic [GROUPS-1:0]        eligible;
  logic [PAGE_W-1:0]        result_page [GROUPS];
  logic                     result_load;
  logic [GROUPS-1:0]        pending;

  // Epoch sequence: the counters hold still for one cycle while the group maxima start, then
  // clear. The access that arrives together with epoch_end is not counted, and an epoch_end in
  // the cycle after an accepted one is ignored.
  assign epoch_start = epoch_end & ~hold;
  assign counted_access = access_valid & enable & ~epoch_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      hold <= 1'b0;
      clear <= 1'b0;
      nominate_held <= 1'b0;
      nominate <= 1'b0;
    end else begin
      valid <= counted_access;
      hold <= epoch_start;
      clear <= hold;
      nominate_held <= epoch_start & enable;
      nominate <= nominate_held;
    end
  end

  // threshold as seen with epoch_end
  logic threshold_clock;

  pme_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (epoch_start),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    epoch_threshold <= threshold;
  end

  // The access counted in the clearing cycle is the first of the new epoch, so counter 0
  // takes it whatever the old counters held.
  assign target = clear ? COUNTERS'(1) : pointer;

  assign result_load = nominate & ~|pending;

  // counter groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    pme_pod_tracker_group u_group (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .access_valid (counted_access),
      .access_page  (access_page),
      .clear        (clear),
      .any_hit      (any_hit),
      .any_free     (any_free),
      .target       (target[g * TRACKER_GROUP +: TRACKER_GROUP]),
      .threshold    (epoch_threshold),
      .result_load  (result_load),
      .group_hit    (group_hit[g]),
      .free         (free[g * TRACKER_GROUP +: TRACKER_GROUP]),
      .single       (single[g * TRACKER_GROUP +: TRACKER_GROUP]),
      .eligible     (eligible[g]),
      .result_page  (result_page[g])
    );
  end

  // hit reduction
  assign any_hit = |group_hit;
  assign miss = valid & ~any_hit;

  // Free-counter pointer. A miss either takes the pointed counter, leaving the next free one,
  // or decrements every count, freeing the counters that held 1; both successors are found
  // here from registered state, and the miss decision only selects between them.
  logic [COUNTERS-1:0] candidate;
  logic [COUNTERS-1:0] next_free;
  logic [GROUPS-1:0]   candidate_group;
  logic [GROUPS-1:0]   candidate_before;
  logic                any_candidate;
  logic                pointer_enable;
  logic                pointer_clock;

  assign candidate = any_free ? (free & ~pointer) : single;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      candidate_group[g] = |candidate[g * TRACKER_GROUP +: TRACKER_GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      candidate_before[g] = |(candidate_group & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      next_free[i] = candidate[i]
                   & ~candidate_before[i / TRACKER_GROUP]
                   & ~|(candidate[(i / TRACKER_GROUP) * TRACKER_GROUP +: TRACKER_GROUP]
                        & ((TRACKER_GROUP'(1) << (i % TRACKER_GROUP)) - TRACKER_GROUP'(1)));
    end
  end

  assign any_candidate = |candidate_group;

  assign pointer_enable = ~rst_n | valid | clear;

  pme_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (!rst_n) begin
      pointer <= COUNTERS'(1);
      any_free <= 1'b1;
    end else if (clear) begin
      pointer <= valid ? COUNTERS'(2) : COUNTERS'(1);
      any_free <= 1'b1;
    end else if (miss) begin
      pointer <= next_free;
      any_free <= any_candidate;
    end
  end

  // Transfer to the queue, lowest group first. An epoch whose maxima arrive while an earlier
  // epoch's offers are still pending nominates nothing.
  logic [GROUPS-1:0] pending_first;
  logic [PAGE_W-1:0] transfer_page;
  logic              queue_full;
  logic              push;
  logic              pop;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pending_first[g] = pending[g] & ~|(pending & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
    transfer_page = '0;
    for (int g = 0; g < GROUPS; g++) begin
      transfer_page = transfer_page | ({PAGE_W{pending_first[g]}} & result_page[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (result_load) begin
      pending <= eligible;
    end else begin
      pending <= pending & ~pending_first;
    end
  end

  // an offer that finds the queue full is dropped
  assign push = (|pending) & ~queue_full;
  assign pop = nomination_ready & nomination_valid;

  pme_pod_tracker_queue #(
    .DEPTH (GROUPS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_page  (transfer_page),
    .pop        (pop),
    .full       (queue_full),
    .head_valid (nomination_valid),
    .head_page  (nomination_page)
  );

endmodule
