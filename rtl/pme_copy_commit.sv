// Line commits in transfer order, each to the pod named by its chunk descriptor
module pme_copy_commit
  import pme_pkg::*;
#(
  parameter int SEQ_W = 11,
  parameter int ENTRY_INDEX_W = 3
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [SEQ_W-1:0]                   hbm_write_accepted,
  input  logic [SEQ_W-1:0]                   lp_write_accepted,
  input  logic [2**ENTRY_INDEX_W-1:0][1:0]   descriptor_pod,
  input  logic [SEQ_W-1-(LINE_W-CHUNK_W):0]  grant_count,

  output logic [SEQ_W-1:0]                   commit_line,
  output logic [PODS-1:0]                    pod_cpy_commit,
  output logic                               copy_active
);

  localparam int LINE_IN_CHUNK_W = LINE_W - CHUNK_W;

  logic                     hbm_written;
  logic                     lp_written;
  logic                     commit_fire;
  logic [ENTRY_INDEX_W-1:0] entry;
  logic [1:0]               owner;

  assign hbm_written = (hbm_write_accepted != commit_line);
  assign lp_written = (lp_write_accepted != commit_line);
  assign commit_fire = hbm_written && lp_written;
  assign entry = commit_line[LINE_IN_CHUNK_W +: ENTRY_INDEX_W];
  assign owner = descriptor_pod[entry];

  pme_copy_counter #(
    .WIDTH (SEQ_W)
  ) u_commit_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (commit_fire),
    .count   (commit_line)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pod_cpy_commit <= '0;
      copy_active <= 1'b0;
    end else begin
      pod_cpy_commit <= '0;
      if (commit_fire) begin
        pod_cpy_commit[owner] <= 1'b1;
      end
      copy_active <= (grant_count != commit_line[SEQ_W-1:LINE_IN_CHUNK_W]);
    end
  end

endmodule
