// Split 48-bit event counter

module roe_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [47:0] count
);

  logic [23:0] low;
  logic [23:0] high;
  logic        low_full;

  // Count the low half and flag it one step before it wraps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 24'd0;
      low_full <= 1'b0;
    end else if (increment) begin
      low <= low + 24'd1;
      low_full <= low == 24'hFF_FFFE;
    end
  end

  // Carry into the high half from the registered flag, so that no carry chain spans all 48 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high <= 24'd0;
    end else if (increment & low_full) begin
      high <= high + 24'd1;
    end
  end

  assign count = {high, low};

endmodule
