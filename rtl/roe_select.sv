// One-hot select of equal-width words

module roe_select #(
  parameter int ENTRIES = 12,
  parameter int WIDTH = 64
) (
  input  logic [ENTRIES-1:0]       select,
  input  logic [ENTRIES*WIDTH-1:0] words,
  output logic [WIDTH-1:0]         value
);

  // Reduce each bit column as a balanced OR of the selected words
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [ENTRIES-1:0] column;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign column[i] = select[i] && words[i * WIDTH + b];
    end

    assign value[b] = |column;
  end

endmodule
