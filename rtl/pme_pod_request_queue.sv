// Pod request queue with a bypass from the pin register.
// Every request from the pin register is either taken by the lookup stage in the
// same cycle (queue empty) or written into the queue. The top holds one credit per
// entry, so the queue never overflows; a credit returns when a request is taken.
module pme_pod_request_queue
  import pme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from the pin registers
  input  logic                in_valid,
  input  logic [PAGE_W-1:0]   in_page,
  input  logic [LINE_W-1:0]   in_line,
  input  logic [OFFSET_W-1:0] in_offset,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic                in_write,

  // oldest request
  output logic                head_valid,
  output logic [PAGE_W-1:0]   head_page,
  output logic [LINE_W-1:0]   head_line,
  output logic [OFFSET_W-1:0] head_offset,
  output logic [TAG_W-1:0]    head_tag,
  output logic                head_write,
  input  logic                take
);

  localparam int ENTRIES = REQ_CREDITS;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int ENTRY_BITS = PAGE_W + LINE_W + OFFSET_W + TAG_W + 1;

  logic [ENTRY_BITS-1:0] entry_data [ENTRIES];
  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  read_pointer;
  logic [POINTER_W:0]    count;

  logic                  queue_empty;
  logic [ENTRY_BITS-1:0] in_data;
  logic [ENTRY_BITS-1:0] head_data;
  logic                  bypass;
  logic                  push;
  logic                  pop;

  assign queue_empty = (count == '0);
  assign in_data = {in_page, in_line, in_offset, in_tag, in_write};

  // head selection
  assign head_valid = !queue_empty || in_valid;
  assign head_data = queue_empty ? in_data : entry_data[read_pointer];
  assign head_page = head_data[ENTRY_BITS-1 -: PAGE_W];
  assign head_line = head_data[ENTRY_BITS-1-PAGE_W -: LINE_W];
  assign head_offset = head_data[ENTRY_BITS-1-PAGE_W-LINE_W -: OFFSET_W];
  assign head_tag = head_data[TAG_W:1];
  assign head_write = head_data[0];

  // queue pointers; take arrives late, so it only selects
  logic [POINTER_W:0] count_next;
  logic [POINTER_W:0] count_taken;
  logic [POINTER_W:0] count_kept;

  assign count_taken = queue_empty ? count : (in_valid ? count : count - 1'b1);
  assign count_kept = in_valid ? count + 1'b1 : count;
  assign count_next = take ? count_taken : count_kept;

  assign bypass = queue_empty && take;
  assign push = in_valid && !bypass;
  assign pop = take && !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // entry storage
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign entry_enable = push && (write_pointer == POINTER_W'(index));

    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry_data[index] = stored;
  end

endmodule
