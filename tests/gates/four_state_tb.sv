// Four-state reset check

`timescale 1ns/1fs

module four_state_tb;

  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime RING_PERIOD = 5.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_EDGES = 4;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         tick = 1'b0;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         dlv_ready = 1'b1;
  logic         rsd_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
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

  // Run both clocks from time 0
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int cycles = 400;
  int unknown = 0;
  int checked = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int desc_ready_rise = -1;
  int core_edges = 0;
  string phase = "in reset";
  string unknown_ports = "";

  task automatic note_unknown(string port, logic value, string domain);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four_state: FAIL %s is %b at %0.3f ns, %s, %s", port, value, $realtime, domain, phase);
      end
      if (unknown_ports.len() == 0 || !string_contains(unknown_ports, port)) begin
        unknown_ports = {unknown_ports, unknown_ports.len() ? " " : "", port};
      end
    end
  endtask

  function automatic bit string_contains(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++) begin
      if (text.substr(i, i + word.len() - 1) == word) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sample the core outputs in the middle of each core cycle
  always @(negedge clk) begin
    if (core_checking) begin
      note_unknown("desc_ready", desc_ready, "clk");
      note_unknown("dlv_valid", dlv_valid, "clk");
      note_unknown("rsd_valid", rsd_valid, "clk");
      if (desc_ready === 1'b1 && desc_ready_rise < 0) desc_ready_rise = core_edges;
    end
  end

  // Sample the ring outputs in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      note_unknown("ring_in_ready", ring_in_ready, "ring_clk");
      note_unknown("ring_out_valid", ring_out_valid, "ring_clk");
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // Assert both resets from the start, with every flop and memory word unknown
    $display("four_state: resets low for %0d ring_clk cycles", RESET_RING_CYCLES);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Check the outputs once the resets have reached the ports
    fork
      begin
        repeat (SETTLE_EDGES + 1) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES + 1) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    $display("four_state: checking control outputs from %0.3f ns, in reset", $realtime);

    // Release both resets away from either clock edge
    repeat (RESET_RING_CYCLES - SETTLE_EDGES - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "after release";
    $display("four_state: resets released at %0.3f ns", $realtime);

    // Run idle and report progress
    for (core_edges = 1; core_edges <= cycles; core_edges++) begin
      @(posedge clk);
      if (core_edges % 100 == 0) begin
        $display("four_state: %0d clk cycles after release, %0d samples, %0d unknown, desc_ready %b",
                 core_edges, checked, unknown, desc_ready);
      end
    end

    if (desc_ready_rise >= 0) begin
      $display("four_state: desc_ready rose %0d clk cycles after release", desc_ready_rise);
    end else begin
      $display("four_state: desc_ready did not rise in %0d clk cycles after release", cycles);
    end
    if (unknown == 0 && checked > 0) begin
      $display("FOUR-STATE PASS: %0d samples of the control outputs, none unknown", checked);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d of %0d samples unknown, on %s", unknown, checked, unknown_ports);
    $fatal(1, "control outputs unknown after reset");
  end

endmodule
