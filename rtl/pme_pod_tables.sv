// Remap and inverted tables, two 256x128 SRAMs each, with their port arbitration.
// After reset all four SRAMs are written with the identity mapping in parallel
// (256 cycles), then init_done rises. The swap sequencer has priority on the SRAM
// it addresses; a lookup read is issued on its remap SRAM whenever that port is
// free, and lookup_granted tells the lookup stage that the word was read.
module pme_pod_tables
  import pme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // lookup reads of the remap table
  input  logic                 lookup_read,
  input  logic [PAGE_W-1:0]    lookup_page,
  output logic                 lookup_granted,

  // sequencer access to the remap table
  input  logic                 remap_access,
  input  logic                 remap_write,
  input  logic [8:0]           remap_word,
  input  logic [WORD_W-1:0]    remap_wdata,

  // sequencer access to the inverted table
  input  logic                 inverted_access,
  input  logic                 inverted_write,
  input  logic [8:0]           inverted_word,
  input  logic [WORD_W-1:0]    inverted_wdata,

  // raw words, valid the cycle after a read
  output logic [1:0][WORD_W-1:0] remap_rdata,
  output logic [1:0][WORD_W-1:0] inverted_rdata,

  output logic                 init_done
);

  logic [SRAM_ADDR_W-1:0] init_address;
  logic                   init_busy;
  logic [1:0][WORD_W-1:0] identity_word;

  // identity fill
  assign init_busy = !init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_address <= init_address + 1'b1;
      if (init_address == '1) begin
        init_done <= 1'b1;
      end
    end
  end

  // entry of field f in word {half, a} is 512 f + 256 half + a
  for (genvar half = 0; half < 2; half++) begin : g_identity
    always_comb begin
      identity_word[half] = '0;
      for (int field = 0; field < FIELDS; field++) begin
        identity_word[half][ENTRY_W*field +: ENTRY_W] = {4'(field), 1'(half), init_address};
      end
    end
  end

  assign lookup_granted = lookup_read && !init_busy && !(remap_access && (remap_word[8] == lookup_page[8]));

  // one SRAM per table half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic                   remap_sequencer;
    logic                   remap_lookup;
    logic                   remap_ce;
    logic                   remap_we;
    logic [SRAM_ADDR_W-1:0] remap_address;
    logic [WORD_W-1:0]      remap_write_word;
    logic                   inverted_sequencer;
    logic                   inverted_ce;
    logic                   inverted_we;
    logic [SRAM_ADDR_W-1:0] inverted_address;
    logic [WORD_W-1:0]      inverted_write_word;

    // remap port
    assign remap_sequencer = remap_access && (remap_word[8] == 1'(half));
    assign remap_lookup = lookup_read && (lookup_page[8] == 1'(half));
    assign remap_ce = init_busy || remap_sequencer || remap_lookup;
    assign remap_we = init_busy || (remap_sequencer && remap_write);
    assign remap_address = init_busy ? init_address : (remap_sequencer ? remap_word[7:0] : lookup_page[7:0]);
    assign remap_write_word = init_busy ? identity_word[half] : remap_wdata;

    pme_sram_256x128 u_remap (
      .clk   (clk),
      .ce    (remap_ce),
      .we    (remap_we),
      .addr  (remap_address),
      .wdata (remap_write_word),
      .rdata (remap_rdata[half])
    );

    // inverted port
    assign inverted_sequencer = inverted_access && (inverted_word[8] == 1'(half));
    assign inverted_ce = init_busy || inverted_sequencer;
    assign inverted_we = init_busy || (inverted_sequencer && inverted_write);
    assign inverted_address = init_busy ? init_address : inverted_word[7:0];
    assign inverted_write_word = init_busy ? identity_word[half] : inverted_wdata;

    pme_sram_256x128 u_inverted (
      .clk   (clk),
      .ce    (inverted_ce),
      .we    (inverted_we),
      .addr  (inverted_address),
      .wdata (inverted_write_word),
      .rdata (inverted_rdata[half])
    );
  end

endmodule
