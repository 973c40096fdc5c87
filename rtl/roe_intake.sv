// Descriptor intake skid buffer

module roe_intake
  import roe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         head_valid,
  output packet_t      head,
  input  logic         head_pop
);

  packet_t incoming;
  packet_t spare;
  logic    spare_valid;
  logic    accept;
  logic    head_load;
  logic    spare_load;
  logic    head_valid_next;
  logic    spare_valid_next;

  // Pick the fields the block reads
  assign incoming.source = desc_data[DESC_SOURCE_LSB +: 9];
  assign incoming.psn = desc_data[DESC_PSN_LSB +: 24];
  assign incoming.opcode = desc_data[DESC_OPCODE_LSB +: 8];
  assign incoming.handle = desc_data[DESC_HANDLE_LSB +: 20];
  assign accept = desc_valid && desc_ready;

  // Refill the head from the spare entry, else from the port
  assign head_load = (!head_valid || head_pop) && (spare_valid || accept);
  assign spare_load = accept && head_valid && !head_pop;
  assign head_valid_next = head_valid && !head_pop || spare_valid || accept;
  assign spare_valid_next = spare_valid && head_valid && !head_pop || spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      desc_ready <= enable && !spare_valid_next;
    end
  end

  // Hold descriptors in gated registers
  logic head_clk;
  logic spare_clk;

  roe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  roe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

endmodule
