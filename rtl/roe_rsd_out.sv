// Resend request queue

module roe_rsd_out
  import roe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  source_t     source,
  input  psn_t        psn,
  output logic        rsd_valid,
  input  logic        rsd_ready,
  output logic [63:0] rsd_data
);

  logic        request_valid;
  logic [32:0] request;
  logic [32:0] head;

  // Register the request on its way into the queue, because resend requests have time to spare
  // and write-back's decision arrives late. The fields load every cycle, and only the valid bit
  // waits for the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    request[RSD_SOURCE_LSB +: 9] <= source;
    request[RSD_PSN_LSB +: 24] <= psn;
  end

  roe_fifo #(
    .WIDTH (33),
    .DEPTH (RESEND_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (request_valid),
    .push_data   (request),
    .pop         (rsd_valid && rsd_ready),
    .out_valid   (rsd_valid),
    .out_data    (head),
    .count       (),
    .match_key   ('0),
    .match       ()
  );

  assign rsd_data = {31'b0, head};

endmodule
