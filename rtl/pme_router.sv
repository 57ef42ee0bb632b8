// Address router. The input register takes one fabric request per cycle; a
// second entry catches the request that arrives while the first waits for a
// credit, so fab_req_ready can come straight from a register. The window check
// and pod select then move the request into the register that drives the pod
// pins, or into the out-of-window queue of the LPDDR5X merge. The router holds
// the credits of every pod's request queue and of the out-of-window queue.
module pme_router
  import pme_pkg::*;
#(
  parameter int OOW_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_early_n,
  input  logic                 scan_en,

  // fabric port
  input  logic                 fab_req_valid,
  output logic                 fab_req_ready,
  input  logic [ADDR_W-1:0]    fab_req_addr,
  input  logic [TAG_W-1:0]     fab_req_tag,
  input  logic                 fab_req_write,

  // configuration and pod state
  input  logic [10:0]          window_base,
  input  logic                 all_init_done,

  // pod request pins
  output logic [PODS-1:0]      pod_req_valid,
  output logic [PAGE_W-1:0]    pod_req_page,
  output logic [LINE_W-1:0]    pod_req_line,
  output logic [OFFSET_W-1:0]  pod_req_offset,
  output logic [TAG_W-1:0]     pod_req_tag,
  output logic                 pod_req_write,
  input  logic [PODS-1:0]      pod_req_credit,

  // out-of-window queue
  output logic                 oow_valid,
  output logic [ADDR_W-1:0]    oow_addr,
  output logic [TAG_W-1:0]     oow_tag,
  output logic                 oow_write,
  input  logic                 oow_credit,

  // out-of-window status
  output logic [31:0]          oow_count,
  output logic [ADDR_W-1:0]    oow_first_addr,
  output logic                 oow_first_valid
);

  localparam int REQUEST_W = ADDR_W + TAG_W + 1;
  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);
  localparam int OOW_CREDIT_W = $clog2(OOW_DEPTH + 1);

  logic                 fab_accept;
  logic [REQUEST_W-1:0] fab_request;

  logic                 main_valid;
  logic [REQUEST_W-1:0] main_request;
  logic                 spare_valid;
  logic [REQUEST_W-1:0] spare_request;

  logic [ADDR_W-1:0]    main_addr;
  logic [TAG_W-1:0]     main_tag;
  logic                 main_write;
  logic [10:0]          window_first;
  logic [10:0]          window_last;
  logic                 window_wraps;
  logic                 above_first;
  logic                 below_last;
  logic [3:0]           window_unit;
  logic                 in_window;
  logic [1:0]           pod_select;
  logic                 target_has_credit;
  logic                 advance;
  logic                 main_free;
  logic                 send_oow;
  logic [PODS-1:0]      send_pod;
  logic                 spare_valid_next;

  logic                 main_clock;
  logic                 spare_clock;
  logic                 pod_data_clock;
  logic                 first_addr_clock;
  logic                 count_clock;
  logic                 main_load;
  logic                 spare_load;
  logic                 first_capture;
  logic                 count_step;
  logic [15:0]          count_low;
  logic [15:0]          count_high;
  logic                 low_all_ones;
  logic                 high_all_ones;

  logic [CREDIT_W-1:0]     pod_credits [PODS];
  logic [PODS-1:0]         pod_credit_ok;
  logic [CREDIT_W-1:0]     credits_kept [PODS];
  logic [CREDIT_W-1:0]     credits_used [PODS];
  logic [OOW_CREDIT_W-1:0] oow_credits;
  logic [OOW_CREDIT_W-1:0] oow_credits_kept;
  logic [OOW_CREDIT_W-1:0] oow_credits_used;
  logic                    oow_credit_ok;

  // input register and spare entry
  assign fab_accept = fab_req_valid && fab_req_ready;
  assign fab_request = {fab_req_addr, fab_req_tag, fab_req_write};

  assign main_addr = main_request[REQUEST_W-1 -: ADDR_W];
  assign main_tag = main_request[TAG_W:1];
  assign main_write = main_request[0];

  // Window bounds are registered from the base, so that the check compares
  // against both bounds at once instead of subtracting first. A new base
  // takes effect one cycle after its register.
  always_ff @(posedge clk) begin
    window_first <= window_base;
    window_last <= window_base + 11'(WINDOW_UNITS - 1);
    window_wraps <= window_base > 11'(2047 - (WINDOW_UNITS - 1));
  end

  // window check and pod select
  assign above_first = main_addr[39:29] >= window_first;
  assign below_last = main_addr[39:29] <= window_last;
  assign in_window = window_wraps ? (above_first || below_last) : (above_first && below_last);

  // the low bits of the offset need only the low bits of the subtraction
  assign window_unit = main_addr[32:29] - window_first[3:0];

  // credit check of the target queue
  assign pod_select = main_addr[19:18];
  assign target_has_credit = in_window ? pod_credit_ok[pod_select] : oow_credit_ok;
  assign advance = main_valid && target_has_credit;
  assign main_free = !main_valid || advance;
  assign send_oow = advance && !in_window;

  always_comb begin
    for (int pod = 0; pod < PODS; pod++) begin
      send_pod[pod] = advance && in_window && (pod_select == 2'(pod));
    end
  end

  // the spare entry is only filled while ready is high, so it is empty then
  assign spare_valid_next = spare_valid ? !main_free : (fab_accept && !main_free);
  assign main_load = main_free && (spare_valid || fab_accept);
  assign spare_load = fab_accept && !main_free;

  pme_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  pme_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge main_clock) begin
    main_request <= spare_valid ? spare_request : fab_request;
  end

  always_ff @(posedge spare_clock) begin
    spare_request <= fab_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid || fab_accept;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // ready falls with the first cycle of reset, one stage ahead of the logic
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      fab_req_ready <= 1'b0;
    end else begin
      fab_req_ready <= all_init_done && !spare_valid_next;
    end
  end

  // pod request registers
  pme_clock_gate u_pod_data_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pod_data_clock)
  );

  always_ff @(posedge pod_data_clock) begin
    pod_req_page <= {window_unit, main_addr[28:20]};
    pod_req_line <= main_addr[17:6];
    pod_req_offset <= main_addr[5:0];
    pod_req_tag <= main_tag;
    pod_req_write <= main_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pod_req_valid <= '0;
    end else begin
      pod_req_valid <= send_pod;
    end
  end

  // out-of-window queue entry, written in the same cycle
  assign oow_valid = send_oow;
  assign oow_addr = main_addr;
  assign oow_tag = main_tag;
  assign oow_write = main_write;

  // request queue credits per pod; the flag of a nonzero count is formed
  // without the sum, since a send is only possible with a credit
  // both next counts are formed ahead, and the late send only selects
  always_comb begin
    for (int pod = 0; pod < PODS; pod++) begin
      credits_kept[pod] = pod_credits[pod] + CREDIT_W'(pod_req_credit[pod]);
      credits_used[pod] = credits_kept[pod] - CREDIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pod = 0; pod < PODS; pod++) begin
        pod_credits[pod] <= CREDIT_W'(REQ_CREDITS);
        pod_credit_ok[pod] <= 1'b1;
      end
    end else begin
      for (int pod = 0; pod < PODS; pod++) begin
        pod_credits[pod] <= send_pod[pod] ? credits_used[pod] : credits_kept[pod];
        pod_credit_ok[pod] <= pod_req_credit[pod] || (pod_credits[pod] > CREDIT_W'(1)) || ((pod_credits[pod] == CREDIT_W'(1)) && !send_pod[pod]);
      end
    end
  end

  // out-of-window queue credits
  assign oow_credits_kept = oow_credits + OOW_CREDIT_W'(oow_credit);
  assign oow_credits_used = oow_credits_kept - OOW_CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oow_credits <= OOW_CREDIT_W'(OOW_DEPTH);
      oow_credit_ok <= 1'b1;
    end else begin
      oow_credits <= send_oow ? oow_credits_used : oow_credits_kept;
      oow_credit_ok <= oow_credit || (oow_credits > OOW_CREDIT_W'(1)) || ((oow_credits == OOW_CREDIT_W'(1)) && !send_oow);
    end
  end

  // out-of-window count in two halves; the upper half steps on a registered
  // all-ones flag of the lower half, so there is no 32-bit carry chain
  assign count_step = send_oow && !(low_all_ones && high_all_ones);
  assign first_capture = send_oow && !oow_first_valid;

  pme_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      low_all_ones <= 1'b0;
      high_all_ones <= 1'b0;
    end else begin
      count_low <= count_low + 16'd1;
      low_all_ones <= count_low == 16'hFFFE;
      if (low_all_ones) begin
        count_high <= count_high + 16'd1;
        high_all_ones <= count_high == 16'hFFFE;
      end
    end
  end

  assign oow_count = {count_high, count_low};

  pme_clock_gate u_first_addr_gate (
    .clk         (clk),
    .enable      (first_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_addr_clock)
  );

  always_ff @(posedge first_addr_clock) begin
    if (!rst_n) begin
      oow_first_addr <= '0;
    end else begin
      oow_first_addr <= main_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oow_first_valid <= 1'b0;
    end else if (first_capture) begin
      oow_first_valid <= 1'b1;
    end
  end

endmodule
