// Tier address of one line of a granted chunk, from the chunk's descriptor entry
module pme_copy_line_address
  import pme_pkg::*;
#(
  parameter int BASE_W = 11,
  parameter int SLOT_W = 9,
  parameter int SEQ_W = 11,
  parameter int ENTRY_INDEX_W = 3
) (
  input  logic [BASE_W-1:0]                          base,
  input  logic [2**ENTRY_INDEX_W-1:0][1:0]           descriptor_pod,
  input  logic [2**ENTRY_INDEX_W-1:0][SLOT_W-1:0]    descriptor_slot,
  input  logic [2**ENTRY_INDEX_W-1:0][CHUNK_W-1:0]   descriptor_chunk,
  input  logic [SEQ_W-1:0]                           line_sequence,
  output logic [ADDR_W-1:0]                          address
);

  localparam int LINE_IN_CHUNK_W = LINE_W - CHUNK_W;

  logic [ENTRY_INDEX_W-1:0] entry;

  assign entry = line_sequence[LINE_IN_CHUNK_W +: ENTRY_INDEX_W];

  assign address = {base,
                    descriptor_pod[entry],
                    descriptor_slot[entry],
                    descriptor_chunk[entry],
                    line_sequence[LINE_IN_CHUNK_W-1:0],
                    {OFFSET_W{1'b0}}};

endmodule
