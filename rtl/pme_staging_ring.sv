// Staging ring of one copy direction: 128 lines of 512 bits in two banks of two SRAMs,
// even lines in bank 0 and odd lines in bank 1. Registered swap-read data is written
// into the slot of the next expected line, and a beat with no read outstanding is
// dropped. The drain reads lines in order through a staging register into the
// swap-write output register; while that register is full, the staging register holds
// its line and the line behind it at the SRAM output is read again later.
module pme_staging_ring
  import pme_pkg::*;
#(
  parameter int BASE_W = 8,
  parameter int SLOT_W = 12,
  parameter int SEQ_W = 11,
  parameter int ENTRY_INDEX_W = 3,
  parameter int RING_LINES = 128
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        read_data_valid,
  input  logic [LINE_BITS-1:0]                        read_data,
  input  logic [SEQ_W-1:0]                            read_accepted,
  input  logic [SEQ_W-1:0]                            write_tier_read_accepted,
  output logic                                        drop,

  input  logic [BASE_W-1:0]                           base,
  input  logic [2**ENTRY_INDEX_W-1:0][1:0]            descriptor_pod,
  input  logic [2**ENTRY_INDEX_W-1:0][SLOT_W-1:0]     descriptor_slot,
  input  logic [2**ENTRY_INDEX_W-1:0][CHUNK_W-1:0]    descriptor_chunk,

  output logic                                        swr_valid,
  input  logic                                        swr_ready,
  output logic [ADDR_W-1:0]                           swr_addr,
  output logic [LINE_BITS-1:0]                        swr_data,
  output logic [SEQ_W-1:0]                            write_accepted
);

  localparam int BANK_ADDRESS_W = $clog2(RING_LINES / 2);
  localparam int HALF_BITS = LINE_BITS / 2;

  // Reads run at most two lines ahead of the staging register, which covers the
  // SRAM access and keeps lines that would only be discarded from being read.
  localparam int READ_AHEAD = 2;

  // read data capture
  logic                  in_valid;
  logic [LINE_BITS-1:0]  in_data;
  logic                  in_clock;

  // ring fill
  logic [SEQ_W-1:0]      fill_line;
  logic                  beat_expected;
  logic                  write_fire;

  // ring drain
  logic [SEQ_W-1:0]      read_line;
  logic [SEQ_W-1:0]      read_line_next;
  logic                  read_line_clock;
  logic [SEQ_W-1:0]      peer_distance;
  logic [SEQ_W-1:0]      peer_next_distance;
  logic                  peer_done_here;
  logic                  peer_done_next;
  logic                  read_advanced;
  logic [1:0]            read_ahead;
  logic                  line_written;
  logic                  peer_read_done;
  logic                  bank_clash;
  logic                  read_fire;

  // SRAM banks
  logic [1:0]                      bank_write;
  logic [1:0]                      bank_read;
  logic [1:0]                      bank_enable;
  logic [1:0][BANK_ADDRESS_W-1:0]  bank_address;
  logic [1:0][LINE_BITS-1:0]       bank_data;

  // drain pipeline
  logic                  sram_out_valid;
  logic                  sram_out_bank;
  logic [SEQ_W-1:0]      sram_out_line;
  logic                  staged_valid;
  logic [SEQ_W-1:0]      staged_line;
  logic [LINE_BITS-1:0]  staged_data;
  logic                  staged_clock;
  logic [SEQ_W-1:0]      staged_next_line;
  logic                  sram_out_expected;
  logic                  staged_load;
  logic                  output_free;
  logic                  take;
  logic                  rewind;
  logic [ADDR_W-1:0]     write_address;
  logic                  out_clock;

  // read data capture
  pme_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= read_data_valid;
    end
  end

  // ring fill
  assign beat_expected = (read_accepted != fill_line);
  assign write_fire = in_valid && beat_expected;
  assign drop = in_valid && !beat_expected;

  pme_copy_counter #(
    .WIDTH (SEQ_W)
  ) u_fill_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (write_fire),
    .count   (fill_line)
  );

  // The opposite tier's accepted reads are compared one cycle ahead, with the read
  // pointer and with the line after it. That count only grows, and a rewind only moves
  // the pointer back, so the registered flags never pass a line too early.
  assign peer_distance = write_tier_read_accepted - read_line;
  assign peer_next_distance = write_tier_read_accepted - read_line_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_done_here <= 1'b0;
      peer_done_next <= 1'b0;
      read_advanced <= 1'b0;
    end else begin
      peer_done_here <= !peer_distance[SEQ_W-1] && (peer_distance != '0);
      peer_done_next <= !peer_next_distance[SEQ_W-1] && (peer_next_distance != '0);
      read_advanced <= read_fire && !rewind;
    end
  end

  // lines read but not yet in the staging register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ahead <= '0;
    end else if (rewind) begin
      read_ahead <= '0;
    end else begin
      read_ahead <= read_ahead + 2'(read_fire) - 2'(staged_load);
    end
  end

  // drain read conditions
  assign line_written = (fill_line != read_line);
  assign peer_read_done = read_advanced ? peer_done_next : peer_done_here;
  assign bank_clash = write_fire && (fill_line[0] == read_line[0]);
  assign read_fire = line_written && peer_read_done && (read_ahead < 2'(READ_AHEAD)) && !bank_clash;

  pme_clock_gate u_read_line_gate (
    .clk         (clk),
    .enable      (read_fire || rewind || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_line_clock)
  );

  assign read_line_next = read_line + 1'b1;

  always_ff @(posedge read_line_clock) begin
    if (!rst_n) begin
      read_line <= '0;
    end else if (rewind) begin
      read_line <= staged_next_line;
    end else begin
      read_line <= read_line_next;
    end
  end

  // SRAM banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_fire && (fill_line[0] == bank[0]);
    assign bank_read[bank] = read_fire && (read_line[0] == bank[0]);
    assign bank_enable[bank] = bank_write[bank] || bank_read[bank];
    assign bank_address[bank] = bank_write[bank] ? fill_line[BANK_ADDRESS_W:1] : read_line[BANK_ADDRESS_W:1];

    for (genvar half = 0; half < 2; half++) begin : g_half
      pme_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (bank_enable[bank]),
        .we    (bank_write[bank]),
        .addr  (bank_address[bank]),
        .wdata (in_data[half*HALF_BITS +: HALF_BITS]),
        .rdata (bank_data[bank][half*HALF_BITS +: HALF_BITS])
      );
    end
  end

  // SRAM output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_out_valid <= 1'b0;
    end else begin
      sram_out_valid <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    sram_out_bank <= read_line[0];
    sram_out_line <= read_line;
  end

  // staging register
  assign output_free = !swr_valid || swr_ready;
  assign take = staged_valid && output_free;
  assign sram_out_expected = sram_out_valid && (sram_out_line == staged_next_line);
  assign staged_load = sram_out_expected && (!staged_valid || take);
  assign rewind = sram_out_expected && !staged_load;

  pme_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_load),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_data <= bank_data[sram_out_bank];
    staged_line <= sram_out_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (staged_load) begin
      staged_valid <= 1'b1;
    end else if (take) begin
      staged_valid <= 1'b0;
    end
  end

  pme_copy_counter #(
    .WIDTH (SEQ_W)
  ) u_staged_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (staged_load),
    .count   (staged_next_line)
  );

  // output hand-off
  pme_copy_line_address #(
    .BASE_W        (BASE_W),
    .SLOT_W        (SLOT_W),
    .SEQ_W         (SEQ_W),
    .ENTRY_INDEX_W (ENTRY_INDEX_W)
  ) u_address (
    .base             (base),
    .descriptor_pod   (descriptor_pod),
    .descriptor_slot  (descriptor_slot),
    .descriptor_chunk (descriptor_chunk),
    .line_sequence    (staged_line),
    .address          (write_address)
  );

  // swap-write output register
  pme_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    swr_addr <= write_address;
    swr_data <= staged_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swr_valid <= 1'b0;
    end else if (output_free) begin
      swr_valid <= take;
    end
  end

  pme_copy_counter #(
    .WIDTH (SEQ_W)
  ) u_write_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (swr_valid && swr_ready),
    .count   (write_accepted)
  );

endmodule
