// Configuration and status registers on clk. An access is refused with an
// error and no effect until every pod has initialised its tables, at an
// unmapped offset, on a write to a read-only register, and on a write to a
// base register while the engine is enabled, was enabled within the last
// eight cycles, or has a swap in progress.
module pme_registers
  import pme_pkg::*;
#(
  parameter logic [31:0] EPOCH_RESET = 32'h0010_0000
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // access from the APB target
  input  logic                  access_valid,
  input  logic [9:0]            access_index,
  input  logic                  access_write,
  input  logic [31:0]           access_wdata,
  output logic [31:0]           access_rdata,
  output logic                  access_error,

  // status
  input  logic [PODS-1:0]       pod_init_done,
  input  logic [PODS-1:0]       pod_swap_active,
  input  logic [PODS-1:0][15:0] pod_swap_count,
  input  logic [PODS-1:0][15:0] pod_skip_count,
  input  logic                  copy_active,
  input  logic [31:0]           oow_count,
  input  logic [ADDR_W-1:0]     oow_first_addr,
  input  logic                  oow_first_valid,
  input  logic [31:0]           drop_count,

  // configuration
  output logic                  all_init_done,
  output logic                  ctrl_enable,
  output logic [10:0]           window_base,
  output logic [10:0]           hbm_base,
  output logic [7:0]            lp_base,
  output logic [31:0]           epoch_cycles,
  output logic                  epoch_restart,
  output logic [COUNT_W-1:0]    threshold
);

  // register offsets, in words
  localparam logic [9:0] INDEX_CTRL = 10'h000;
  localparam logic [9:0] INDEX_STATUS = 10'h001;
  localparam logic [9:0] INDEX_WINDOW_BASE = 10'h002;
  localparam logic [9:0] INDEX_HBM_BASE = 10'h003;
  localparam logic [9:0] INDEX_LP_BASE = 10'h004;
  localparam logic [9:0] INDEX_EPOCH_CYCLES = 10'h005;
  localparam logic [9:0] INDEX_THRESHOLD = 10'h006;
  localparam logic [9:0] INDEX_OOW_COUNT = 10'h007;
  localparam logic [9:0] INDEX_OOW_ADDR_LO = 10'h008;
  localparam logic [9:0] INDEX_OOW_ADDR_HI = 10'h009;
  localparam logic [9:0] INDEX_DROP_COUNT = 10'h00A;
  localparam logic [9:0] INDEX_POD_STATS = 10'h00C;

  localparam logic [COUNT_W-1:0] THRESHOLD_RESET = COUNT_W'(16);
  localparam logic [7:0] LP_BASE_RESET = 8'h01;

  logic        any_swap_active;
  logic [3:0]  quiet_cycles;
  logic        base_locked;
  logic        is_pod_stats;
  logic [1:0]  pod_index;
  logic        mapped;
  logic        writable;
  logic        is_base;
  logic        refused;
  logic        write_done;
  logic [31:0] read_value;

  logic        window_clock;
  logic        hbm_clock;
  logic        lp_clock;
  logic        epoch_clock;
  logic        threshold_clock;

  assign all_init_done = &pod_init_done;
  assign any_swap_active = |pod_swap_active;

  // base registers stay locked for eight cycles after enable clears,
  // until the pods' pin registers have seen it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (ctrl_enable) begin
      quiet_cycles <= 4'd8;
    end else if (quiet_cycles != '0) begin
      quiet_cycles <= quiet_cycles - 4'd1;
    end
  end

  assign base_locked = ctrl_enable || (quiet_cycles != '0) || any_swap_active || copy_active;

  // decode
  assign is_pod_stats = access_index[9:2] == INDEX_POD_STATS[9:2];
  assign pod_index = access_index[1:0];

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    unique case (access_index)
      INDEX_CTRL: begin
        writable = 1'b1;
        read_value = {31'd0, ctrl_enable};
      end
      INDEX_STATUS: begin
        read_value = {23'd0, any_swap_active, pod_swap_active, 3'd0, all_init_done};
      end
      INDEX_WINDOW_BASE: begin
        writable = 1'b1;
        read_value = {21'd0, window_base};
      end
      INDEX_HBM_BASE: begin
        writable = 1'b1;
        read_value = {21'd0, hbm_base};
      end
      INDEX_LP_BASE: begin
        writable = 1'b1;
        read_value = {24'd0, lp_base};
      end
      INDEX_EPOCH_CYCLES: begin
        writable = 1'b1;
        read_value = epoch_cycles;
      end
      INDEX_THRESHOLD: begin
        writable = 1'b1;
        read_value = {{(32 - COUNT_W){1'b0}}, threshold};
      end
      INDEX_OOW_COUNT: begin
        read_value = oow_count;
      end
      INDEX_OOW_ADDR_LO: begin
        read_value = oow_first_addr[31:0];
      end
      INDEX_OOW_ADDR_HI: begin
        read_value = {oow_first_valid, 23'd0, oow_first_addr[39:32]};
      end
      INDEX_DROP_COUNT: begin
        read_value = drop_count;
      end
      default: begin
        mapped = is_pod_stats;
        read_value = {pod_skip_count[pod_index], pod_swap_count[pod_index]};
      end
    endcase
  end

  // access rules
  assign is_base = (access_index == INDEX_WINDOW_BASE) || (access_index == INDEX_HBM_BASE) || (access_index == INDEX_LP_BASE);
  assign refused = !all_init_done || !mapped || (access_write && !writable) || (access_write && is_base && base_locked);
  assign write_done = access_valid && access_write && !refused;
  assign access_error = refused;
  assign access_rdata = (refused || access_write) ? '0 : read_value;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_done && (access_index == INDEX_CTRL)) begin
      ctrl_enable <= access_wdata[0];
    end
  end

  // window and tier bases
  pme_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((write_done && (access_index == INDEX_WINDOW_BASE)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (!rst_n) begin
      window_base <= '0;
    end else begin
      window_base <= access_wdata[10:0];
    end
  end

  pme_clock_gate u_hbm_gate (
    .clk         (clk),
    .enable      ((write_done && (access_index == INDEX_HBM_BASE)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hbm_clock)
  );

  always_ff @(posedge hbm_clock) begin
    if (!rst_n) begin
      hbm_base <= '0;
    end else begin
      hbm_base <= access_wdata[10:0];
    end
  end

  pme_clock_gate u_lp_gate (
    .clk         (clk),
    .enable      ((write_done && (access_index == INDEX_LP_BASE)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lp_clock)
  );

  always_ff @(posedge lp_clock) begin
    if (!rst_n) begin
      lp_base <= LP_BASE_RESET;
    end else begin
      lp_base <= access_wdata[7:0];
    end
  end

  // epoch length; a write also starts a new epoch
  pme_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      ((write_done && (access_index == INDEX_EPOCH_CYCLES)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clock)
  );

  always_ff @(posedge epoch_clock) begin
    if (!rst_n) begin
      epoch_cycles <= EPOCH_RESET;
    end else begin
      epoch_cycles <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_restart <= 1'b0;
    end else begin
      epoch_restart <= write_done && (access_index == INDEX_EPOCH_CYCLES);
    end
  end

  // promotion threshold
  pme_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((write_done && (access_index == INDEX_THRESHOLD)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= access_wdata[COUNT_W-1:0];
    end
  end

endmodule
