// Output merge of one tier. Each pod's translated requests wait in a queue of
// XLT_CREDITS entries, and on the LPDDR5X side out-of-window requests wait in a
// queue of their own. A round-robin arbiter moves one queue head per cycle into
// the output register at the tier pins, where the pod's base, pod number and slot
// are joined into the tier address. When the tier accepts a request, a credit
// pulse goes back to the queue's owner on the next cycle.
module pme_merge
  import pme_pkg::*;
#(
  parameter int SLOT_W = 9,
  parameter int BASE_W = 11,
  parameter int DIRECT = 0,
  parameter int DIRECT_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [BASE_W-1:0]             base,

  // translated requests from the pods
  input  logic [PODS-1:0]               pod_valid,
  input  logic [PODS-1:0][SLOT_W-1:0]   pod_slot,
  input  logic [PODS-1:0][LINE_W-1:0]   pod_line,
  input  logic [PODS-1:0][OFFSET_W-1:0] pod_offset,
  input  logic [PODS-1:0][TAG_W-1:0]    pod_tag,
  input  logic [PODS-1:0]               pod_write,
  output logic [PODS-1:0]               pod_credit,

  // requests forwarded with their fabric address
  input  logic                          direct_valid,
  input  logic [ADDR_W-1:0]             direct_addr,
  input  logic [TAG_W-1:0]              direct_tag,
  input  logic                          direct_write,
  output logic                          direct_credit,

  // tier request port
  output logic                          req_valid,
  input  logic                          req_ready,
  output logic [ADDR_W-1:0]             req_addr,
  output logic [TAG_W-1:0]              req_tag,
  output logic                          req_write,
  output logic                          req_error
);

  localparam int QUEUES = PODS + DIRECT;
  localparam int POD_ENTRY_W = SLOT_W + LINE_W + OFFSET_W + TAG_W + 1;
  localparam int DIRECT_ENTRY_W = ADDR_W + TAG_W + 1;

  logic [QUEUES-1:0]         not_empty;
  logic [QUEUES-1:0]         grant;
  logic [QUEUES-1:0]         pop;
  logic [QUEUES-1:0]         upper_waiting;
  logic [QUEUES-1:0]         upper_grant;
  logic [QUEUES-1:0]         lower_grant;
  logic [QUEUES-1:0]         priority_mask;
  logic [QUEUES-1:0]         served_below;
  logic                      any_waiting;
  logic                      load;
  logic                      accept;
  logic                      output_clock;
  logic [QUEUES-1:0]         owner;

  logic [POD_ENTRY_W-1:0]    pod_head [PODS];
  logic [ADDR_W-1:0]         queue_addr [QUEUES];
  logic [TAG_W-1:0]          queue_tag [QUEUES];
  logic [QUEUES-1:0]         queue_write;
  logic [ADDR_W-1:0]         next_addr;
  logic [TAG_W-1:0]          next_tag;
  logic                      next_write;
  logic                      next_error;

  // pod queues
  for (genvar pod = 0; pod < PODS; pod++) begin : g_pod_queue
    pme_merge_queue #(
      .DEPTH (XLT_CREDITS),
      .WIDTH (POD_ENTRY_W)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (pod_valid[pod]),
      .write_data ({pod_slot[pod], pod_line[pod], pod_offset[pod], pod_tag[pod], pod_write[pod]}),
      .read       (pop[pod]),
      .not_empty  (not_empty[pod]),
      .head       (pod_head[pod])
    );

    // tier address by concatenation
    assign queue_addr[pod] = {base, 2'(pod), pod_head[pod][POD_ENTRY_W-1 -: SLOT_W + LINE_W + OFFSET_W]};
    assign queue_tag[pod] = pod_head[pod][TAG_W:1];
    assign queue_write[pod] = pod_head[pod][0];
  end

  // queue of requests that keep their address
  if (DIRECT != 0) begin : g_direct_queue
    logic [DIRECT_ENTRY_W-1:0] direct_head;

    pme_merge_queue #(
      .DEPTH (DIRECT_DEPTH),
      .WIDTH (DIRECT_ENTRY_W)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (direct_valid),
      .write_data ({direct_addr, direct_tag, direct_write}),
      .read       (pop[PODS]),
      .not_empty  (not_empty[PODS]),
      .head       (direct_head)
    );

    assign queue_addr[PODS] = direct_head[DIRECT_ENTRY_W-1 -: ADDR_W];
    assign queue_tag[PODS] = direct_head[TAG_W:1];
    assign queue_write[PODS] = direct_head[0];
  end

  // round-robin grant: the lowest waiting queue above the last one served,
  // else the lowest waiting queue
  assign upper_waiting = not_empty & priority_mask;

  always_comb begin
    upper_grant = '0;
    lower_grant = '0;
    for (int queue = QUEUES - 1; queue >= 0; queue--) begin
      if (upper_waiting[queue]) begin
        upper_grant = '0;
        upper_grant[queue] = 1'b1;
      end
      if (not_empty[queue]) begin
        lower_grant = '0;
        lower_grant[queue] = 1'b1;
      end
    end
  end

  assign grant = (upper_waiting != '0) ? upper_grant : lower_grant;

  assign any_waiting = |not_empty;

  // the output register loads when it is empty or its request is taken
  assign accept = req_valid && req_ready;
  assign load = !req_valid || req_ready;
  assign pop = load ? grant : '0;

  // queues above the one just served come first next time
  assign served_below[0] = 1'b0;

  for (genvar queue = 1; queue < QUEUES; queue++) begin : g_served_below
    assign served_below[queue] = |grant[queue-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (load && any_waiting) begin
      priority_mask <= served_below;
    end
  end

  // output selection
  always_comb begin
    next_addr = '0;
    next_tag = '0;
    next_write = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (grant[queue]) begin
        next_addr = next_addr | queue_addr[queue];
        next_tag = next_tag | queue_tag[queue];
        next_write = next_write | queue_write[queue];
      end
    end
    next_error = (DIRECT != 0) && grant[QUEUES-1] && (QUEUES > PODS);
  end

  // output register at the tier pins
  pme_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((load && any_waiting) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    req_addr <= next_addr;
    req_tag <= next_tag;
    req_write <= next_write;
  end

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      req_error <= 1'b0;
      owner <= '0;
    end else begin
      req_error <= next_error;
      owner <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (load) begin
      req_valid <= any_waiting;
    end
  end

  // credit back to the owner of the accepted request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pod_credit <= '0;
      direct_credit <= 1'b0;
    end else begin
      for (int pod = 0; pod < PODS; pod++) begin
        pod_credit[pod] <= accept && owner[pod];
      end
      direct_credit <= accept && (DIRECT != 0) && owner[QUEUES-1];
    end
  end

endmodule
