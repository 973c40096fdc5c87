// Core-side registers and counters

module roe_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  // Configuration crossing
  input  logic        cfg_req,
  input  logic [9:0]  cfg_data,
  output logic        cfg_ack,

  // Source init crossing
  input  logic        init_req,
  input  logic [8:0]  init_req_source,
  input  logic [23:0] init_req_psn,
  output logic        init_ack,

  // Counter snapshot crossing
  input  logic        snapshot_req,
  output logic        snapshot_ack,
  output logic [47:0] snapshot_drop_count,
  output logic [47:0] snapshot_dup_count,
  output logic        core_ready,

  // Pipeline side
  output logic        cfg_loaded,
  output logic        cfg_receive_en,
  output logic        cfg_park_en,
  output logic        cfg_nack_en,
  output logic [6:0]  cfg_timeout,
  output logic        init_valid,
  output logic [8:0]  init_source,
  output logic [23:0] init_psn,
  input  logic        init_ready,
  input  logic        dup_event,
  input  logic        drop_event,
  input  logic        core_busy
);

  logic        crossing_rst_n;
  logic        cfg_req_sync;
  logic        init_req_sync;
  logic        snapshot_req_sync;
  logic        cfg_take;
  logic        init_take;
  logic        snapshot_take;
  logic        dup_event_q;
  logic        drop_event_q;
  logic [47:0] dup_count;
  logic [47:0] drop_count;

  // Clear the core side of every crossing on a reset of either domain
  assign crossing_rst_n = rst_n & ring_rst_n;

  // Synchronize the requests from the ring node
  roe_sync2 u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  roe_sync2 u_init_req_sync (
    .clk (clk),
    .d   (init_req),
    .q   (init_req_sync)
  );

  roe_sync2 u_snapshot_req_sync (
    .clk (clk),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  // Take the held data once per rising request
  assign cfg_take = crossing_rst_n & cfg_req_sync & ~cfg_ack;
  assign init_take = crossing_rst_n & init_req_sync & ~init_ack & ~init_valid;
  assign snapshot_take = crossing_rst_n & snapshot_req_sync & ~snapshot_ack;

  // Acknowledge the configuration and mark it held
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_take) begin
        cfg_loaded <= 1'b1;
      end
    end
  end

  // Load the configuration shadow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_receive_en <= 1'b1;
      cfg_park_en <= 1'b1;
      cfg_nack_en <= 1'b1;
      cfg_timeout <= 7'd16;
    end else if (cfg_take) begin
      cfg_receive_en <= cfg_data[0];
      cfg_park_en <= cfg_data[1];
      cfg_nack_en <= cfg_data[2];
      cfg_timeout <= cfg_data[9:3];
    end
  end

  // Offer a source init to the pipeline
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      init_valid <= 1'b0;
    end else if (init_take) begin
      init_valid <= 1'b1;
    end else if (init_ready) begin
      init_valid <= 1'b0;
    end
  end

  // Hold the init fields for the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_source <= 9'd0;
      init_psn <= 24'd0;
    end else if (init_take) begin
      init_source <= init_req_source;
      init_psn <= init_req_psn;
    end
  end

  // Acknowledge the init once the pipeline has taken it
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      init_ack <= 1'b0;
    end else if (init_valid & init_ready) begin
      init_ack <= 1'b1;
    end else if (!init_req_sync) begin
      init_ack <= 1'b0;
    end
  end

  // Register the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_event_q <= 1'b0;
      drop_event_q <= 1'b0;
    end else begin
      dup_event_q <= dup_event;
      drop_event_q <= drop_event;
    end
  end

  // Count duplicate and dropped records
  roe_event_counter u_dup_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (dup_event_q),
    .count     (dup_count)
  );

  roe_event_counter u_drop_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (drop_event_q),
    .count     (drop_count)
  );

  // Capture both counters without a reset, so that a core reset cannot change the snapshot
  // while the ring node may still sample it behind an acknowledge that has not fallen there yet
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot_drop_count <= drop_count;
      snapshot_dup_count <= dup_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_sync;
    end
  end

  // Report the core ready for core register frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~core_busy;
    end
  end

endmodule
