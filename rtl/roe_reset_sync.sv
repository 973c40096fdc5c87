// Reset synchronizer

module roe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // Synchronize both edges of the reset
  roe_sync2 u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Hand the reset to the pin in test mode so that scan controls it directly
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
