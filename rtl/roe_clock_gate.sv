// Clock gate

module roe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Use the x2 cell, which keeps the gated clock edge under 80 ps at SS up to about 13 fF
  // against about 6 fF for the x1 cell, for 6% more area
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
