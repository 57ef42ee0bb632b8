// Reference bits of the 512 fast slots and the clock hand that picks a victim.
// A bit is set when a translated request leaves for its fast slot. While the
// sequencer searches, the hand looks at one slot per cycle: a set bit is cleared
// and passed, a clear bit makes that slot the victim and the hand moves past it.
// The victim is reported from a register in the next cycle, which ends the search.
module pme_pod_reference_bits
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // lookups that left for a fast slot
  input  logic              reference_valid,
  input  logic [FAST_W-1:0] reference_slot,

  // victim search
  input  logic              search,
  output logic              victim_valid,
  output logic [FAST_W-1:0] victim_slot
);

  localparam int GROUP = 16;
  localparam int GROUPS = FAST_SLOTS / GROUP;

  logic [FAST_SLOTS-1:0] referenced;
  logic [FAST_W-1:0]     hand;
  logic                  hand_referenced;
  logic                  examine;
  logic                  found;

  // clock hand; the victim is the slot just passed
  assign hand_referenced = referenced[hand];
  assign examine = search && !found;
  assign victim_valid = found;
  assign victim_slot = hand - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand <= '0;
      found <= 1'b0;
    end else begin
      found <= examine && !hand_referenced;
      if (examine) begin
        hand <= hand + 1'b1;
      end
    end
  end

  // bits in clock-gated groups; a set wins over the hand's clear
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic             group_set;
    logic             group_clear;
    logic             group_enable;
    logic             group_clk;
    logic [GROUP-1:0] group_bits;

    assign group_set = reference_valid && (reference_slot[FAST_W-1:4] == 5'(group));
    assign group_clear = examine && (hand[FAST_W-1:4] == 5'(group));
    assign group_enable = !rst_n || group_set || group_clear;

    pme_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar bit_index = 0; bit_index < GROUP; bit_index++) begin : g_bit
      logic set_bit;
      logic clear_bit;

      assign set_bit = group_set && (reference_slot[3:0] == 4'(bit_index));
      assign clear_bit = group_clear && (hand[3:0] == 4'(bit_index));

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          group_bits[bit_index] <= 1'b0;
        end else if (set_bit) begin
          group_bits[bit_index] <= 1'b1;
        end else if (clear_bit) begin
          group_bits[bit_index] <= 1'b0;
        end
      end
    end

    assign referenced[GROUP*group +: GROUP] = group_bits;
  end

endmodule
