// Read stage

module roe_read
  import roe_pkg::*;
#(
  parameter int WINDOW = roe_pkg::WINDOW
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Operation in RD
  input  logic                    rd_valid,
  input  op_t                     rd_op,

  // Copies of the context, newest first
  input  logic                    commit_valid,
  input  source_t                 commit_source,
  input  context_t                commit_context,
  input  logic [WINDOW-1:0]       commit_bitmap,
  input  logic                    buffer_hit,
  input  context_t                buffer_context,
  input  logic [WINDOW-1:0]       buffer_bitmap,
  input  logic [CONTEXT_BITS-1:0] bank_data,

  // Operations ahead
  input  logic                    ex_ahead_valid,
  input  source_t                 ex_ahead_source,
  input  logic                    fz_ahead_valid,
  input  source_t                 fz_ahead_source,

  // Execute stage
  output logic                    ex_valid,
  output op_t                     ex_op,
  output context_t                ex_stored,
  output logic [WINDOW-1:0]       ex_stored_bitmap,
  output logic                    ex_from_bank,
  output logic                    ex_hit_ahead,
  output logic                    ex_hit_two
);

  logic              commit_hit;
  context_t          bank_context;
  logic [WINDOW-1:0] bank_bitmap;
  context_t          stored;
  logic [WINDOW-1:0] stored_bitmap;

  roe_context_unpack #(
    .WINDOW (WINDOW)
  ) u_unpack (
    .word    (bank_data),
    .value   (bank_context),
    .bitmap  (bank_bitmap)
  );

  // Take the commit in WB, then the write-back buffer, then the bank
  assign commit_hit = commit_valid && commit_source == rd_op.packet.source;
  assign stored = commit_hit ? commit_context : buffer_hit ? buffer_context : bank_context;
  assign stored_bitmap = commit_hit ? commit_bitmap : buffer_hit ? buffer_bitmap : bank_bitmap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= rd_valid;
    end
  end

  // Register the operation through a clock gate
  logic stage_clk;

  roe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    ex_op <= rd_op;
    ex_stored <= stored;
    ex_stored_bitmap <= stored_bitmap;
    ex_from_bank <= !commit_hit && !buffer_hit;
    ex_hit_ahead <= ex_ahead_valid && ex_ahead_source == rd_op.packet.source;
    ex_hit_two <= fz_ahead_valid && fz_ahead_source == rd_op.packet.source;
  end

endmodule
