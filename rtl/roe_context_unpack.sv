// Bank word to context

module roe_context_unpack
  import roe_pkg::*;
#(
  parameter int WINDOW = roe_pkg::WINDOW,
  parameter int GAP_BITS = gap_bits(WINDOW)
) (
  input  logic [CONTEXT_BITS-1:0] word,
  output context_t                value,
  output logic [WINDOW-1:0]       bitmap
);

  // Carry a short park gap in the trigger field until execute adds the base
  assign bitmap = word[WINDOW-1:0];
  assign value.base = word[WINDOW +: 24];
  assign value.index = word[WINDOW + 24 +: 8];
  assign value.fields.head = word[WINDOW + 32 +: 9];
  assign value.fields.head_valid = word[WINDOW + 41];
  assign value.fields.armed = word[WINDOW + 42];
  assign value.fields.stale = word[WINDOW + 43];
  assign value.fields.arm_base = word[WINDOW + 44 +: 8];
  assign value.fields.trigger = psn_t'(word[WINDOW + 52 +: GAP_BITS]);

endmodule
