// Lowest set bit finder

module roe_first_one #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEAVES = 1 << $clog2(WIDTH);

  // Binary tree in heap order: node n has children 2n and 2n + 1, leaves start at LEAVES
  logic [2*LEAVES-1:1]                  node_found;
  logic [2*LEAVES-1:1][INDEX_BITS-1:0]  node_index;

  for (genvar n = LEAVES; n < 2 * LEAVES; n++) begin : g_leaf
    if (n - LEAVES < WIDTH) begin : g_used
      assign node_found[n] = bits[n - LEAVES];
    end else begin : g_pad
      assign node_found[n] = 1'b0;
    end
    assign node_index[n] = INDEX_BITS'(n - LEAVES);
  end

  // Take the lower child when it has a set bit
  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    assign node_found[n] = node_found[2 * n] || node_found[2 * n + 1];
    assign node_index[n] = node_found[2 * n] ? node_index[2 * n] : node_index[2 * n + 1];
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
