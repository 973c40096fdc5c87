// Running AND from bit 0

module roe_prefix_and #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] prefix
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] level [LEVELS+1];

  // Join each upper half block to the last bit of its lower half
  always_comb begin
    level[0] = bits;
    for (int k = 0; k < LEVELS; k++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> k) & 1) == 1) begin
          level[k+1][i] = level[k][i] && level[k][((i >> k) << k) - 1];
        end else begin
          level[k+1][i] = level[k][i];
        end
      end
    end
    prefix = level[LEVELS];
  end

endmodule
