// Context to bank word

module roe_context_pack
  import roe_pkg::*;
#(
  parameter int WINDOW = roe_pkg::WINDOW,
  parameter int GAP_BITS = gap_bits(WINDOW)
) (
  input  context_t                value,
  input  logic [WINDOW-1:0]       bitmap,
  input  logic [GAP_BITS-1:0]     gap,
  output logic [CONTEXT_BITS-1:0] word
);

  // Lay out the word from bit 0
  always_comb begin
    word = '0;
    word[WINDOW-1:0] = bitmap;
    word[WINDOW +: 24] = value.base;
    word[WINDOW + 24 +: 8] = value.index;
    word[WINDOW + 32 +: 9] = value.fields.head;
    word[WINDOW + 41] = value.fields.head_valid;
    word[WINDOW + 42] = value.fields.armed;
    word[WINDOW + 43] = value.fields.stale;
    word[WINDOW + 44 +: 8] = value.fields.arm_base;
    word[WINDOW + 52 +: GAP_BITS] = gap;
  end

endmodule
