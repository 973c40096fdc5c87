// Delivery record queue

module roe_dlv_out
  import roe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  source_t     source,
  input  logic [19:0] handle,
  input  logic [7:0]  opcode,
  input  psn_t        psn,
  input  logic [1:0]  status,
  output logic        dlv_valid,
  input  logic        dlv_ready,
  output logic [63:0] dlv_data
);

  logic [62:0] record;
  logic [62:0] head;

  // Assemble the record
  always_comb begin
    record = '0;
    record[DLV_SOURCE_LSB +: 9] = source;
    record[DLV_HANDLE_LSB +: 20] = handle;
    record[DLV_OPCODE_LSB +: 8] = opcode;
    record[DLV_PSN_LSB +: 24] = psn;
    record[DLV_STATUS_LSB +: 2] = status;
  end

  roe_fifo #(
    .WIDTH (63),
    .DEPTH (DELIVERY_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_data   (record),
    .pop         (dlv_valid && dlv_ready),
    .out_valid   (dlv_valid),
    .out_data    (head),
    .count       (),
    .match_key   ('0),
    .match       ()
  );

  assign dlv_data = {1'b0, head};

endmodule
