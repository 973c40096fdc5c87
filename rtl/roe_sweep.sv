// Context and wheel sweep after core reset

module roe_sweep
  import roe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep,
  output logic [6:0] sweep_count
);

  // Count every wheel slot once; the context rows take the first half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_count <= '0;
    end else if (sweep) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == 7'(SWEEP_CYCLES - 1)) begin
        sweep <= 1'b0;
      end
    end
  end

endmodule
