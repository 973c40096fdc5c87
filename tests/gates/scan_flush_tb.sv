// Scan chain flush

`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int ALTERNATING_BITS = 64;
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + ALTERNATING_BITS;
  localparam int REPORTED_MISMATCHES = 3;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         tick = 1'b0;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         dlv_ready = 1'b1;
  logic         rsd_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_ready = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;

  wire          desc_ready;
  wire          dlv_valid;
  wire  [63:0]  dlv_data;
  wire          rsd_valid;
  wire  [63:0]  rsd_data;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [8:0]   scan_out;

  fretwork_roe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tick           (tick),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .dlv_valid      (dlv_valid),
    .dlv_ready      (dlv_ready),
    .dlv_data       (dlv_data),
    .rsd_valid      (rsd_valid),
    .rsd_ready      (rsd_ready),
    .rsd_data       (rsd_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks at the shift period and in phase, so that one loop serves all chains
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  bit pattern [CHAINS][SHIFT_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int seed = 1;

  initial begin
    int failed_chains;
    int total;
    string failed;
    int age;
    logic expected;
    void'($value$plusargs("seed=%d", seed));

    // Make each chain's pattern, alternating first and random after
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = bit_index < ALTERNATING_BITS ? (bit_index + chain) % 2 : $random(seed);
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      $display("scan_flush: chain %0d has %0d flops and %s", chain, chain_length(chain),
               chain_inverts(chain) ? "inverts" : "does not invert");
    end
    $display("scan_flush: shifting %0d cycles at %0.1f ns with test_mode and scan_en high", SHIFT_CYCLES,
             SHIFT_PERIOD);

    // Compare each scan output with the bit shifted in a chain length earlier, then drive the next bit
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        age = cycle - chain_length(chain);
        if (age >= 0) begin
          expected = pattern[chain][age] ^ chain_inverts(chain);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("scan_flush: FAIL chain %0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                       chain, cycle, scan_out[chain], expected, age);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_flush: %0d of %0d cycles shifted", cycle + 1, SHIFT_CYCLES);
      end
    end

    // Report every chain
    failed_chains = 0;
    total = 0;
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += checked[chain];
      $display("scan_flush: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < chain_length(chain)) begin
        failed_chains++;
        failed = {failed, failed.len() ? " " : "", $sformatf("%0d", chain)};
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits checked", CHAINS, total);
      $finish;
    end
    $display("SCAN FAIL: chains %s", failed);
    $fatal(1, "scan chains do not shift");
  end

endmodule
