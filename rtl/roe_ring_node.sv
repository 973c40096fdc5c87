// Register ring node

module roe_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,

  // Register ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  // Configuration crossing
  output logic        cfg_req,
  output logic [9:0]  cfg_data,
  input  logic        cfg_ack,

  // Source init crossing
  output logic        init_req,
  output logic [8:0]  init_req_source,
  output logic [23:0] init_req_psn,
  input  logic        init_ack,

  // Counter snapshot crossing
  output logic        snapshot_req,
  input  logic        snapshot_ack,
  input  logic [47:0] snapshot_drop_count,
  input  logic [47:0] snapshot_dup_count,
  input  logic        core_ready
);

  // Frame commands
  localparam logic [3:0] COMMAND_READ = 4'h1;
  localparam logic [3:0] COMMAND_WRITE = 4'h2;
  localparam logic [3:0] COMMAND_READ_OK = 4'h9;
  localparam logic [3:0] COMMAND_WRITE_OK = 4'hA;
  localparam logic [3:0] COMMAND_ERROR = 4'hB;

  // Register addresses
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_NACK_TIMEOUT = 8'h01;
  localparam logic [7:0] ADDRESS_DROP_COUNT_LO = 8'h02;
  localparam logic [7:0] ADDRESS_DROP_COUNT_HI = 8'h03;
  localparam logic [7:0] ADDRESS_DUP_COUNT_LO = 8'h04;
  localparam logic [7:0] ADDRESS_DUP_COUNT_HI = 8'h05;
  localparam logic [7:0] ADDRESS_INIT_PSN = 8'h06;
  localparam logic [7:0] ADDRESS_INIT_SOURCE = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;

  // Frame states
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DECODE = 3'd1;
  localparam logic [2:0] STATE_INIT = 3'd2;
  localparam logic [2:0] STATE_SNAPSHOT = 3'd3;
  localparam logic [2:0] STATE_COUNTER = 3'd4;
  localparam logic [2:0] STATE_SEND = 3'd5;

  logic        crossing_rst_n;
  logic        cfg_ack_sync;
  logic        init_ack_sync;
  logic        snapshot_ack_sync;
  logic        core_ready_sync;
  logic        core_available;
  logic [2:0]  state;
  logic [2:0]  state_next;
  logic [47:0] frame;
  logic [3:0]  frame_command;
  logic [3:0]  frame_hop;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;
  logic        frame_read;
  logic        frame_write;
  logic        frame_request;
  logic        frame_local;
  logic [3:0]  forward_hop;
  logic        address_known;
  logic        address_read_only;
  logic        address_core;
  logic        address_snapshot;
  logic        frame_error;
  logic        ctrl_receive_en;
  logic        ctrl_park_en;
  logic        ctrl_nack_en;
  logic [6:0]  nack_timeout;
  logic [47:0] drop_snapshot;
  logic [47:0] dup_snapshot;
  logic [31:0] drop_low;
  logic [15:0] drop_high;
  logic [31:0] dup_low;
  logic [15:0] dup_high;
  logic        cfg_dirty;
  logic        cfg_start;
  logic        cfg_write;
  logic        cfg_pending;
  logic        init_idle;
  logic        snapshot_idle;
  logic        start_init;
  logic        start_snapshot;
  logic        snapshot_capture;
  logic        register_write;
  logic [31:0] read_value;
  logic [47:0] response;

  // Clear the ring side of every crossing on a reset of either domain
  assign crossing_rst_n = ring_rst_n & core_rst_n;

  // Synchronize the acknowledges and the core status
  roe_sync2 u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  roe_sync2 u_init_ack_sync (
    .clk (ring_clk),
    .d   (init_ack),
    .q   (init_ack_sync)
  );

  roe_sync2 u_snapshot_ack_sync (
    .clk (ring_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  roe_sync2 u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // Serve core registers only while the core is out of reset and not sweeping
  assign core_available = core_rst_n & core_ready_sync;

  // Split the held frame
  assign frame_command = frame[47:44];
  assign frame_hop = frame[43:40];
  assign frame_address = frame[39:32];
  assign frame_data = frame[31:0];

  // Take requests whose hop count has run out
  assign frame_read = frame_command == COMMAND_READ;
  assign frame_write = frame_command == COMMAND_WRITE;
  assign frame_request = frame_read | frame_write;
  assign frame_local = frame_request & (frame_hop == 4'd0);

  // Forward other requests one hop on and everything else unchanged
  assign forward_hop = frame_request ? frame_hop - 4'd1 : frame_hop;

  // Classify the address
  always_comb begin
    address_known = 1'b1;
    address_read_only = 1'b0;
    address_core = 1'b0;
    case (frame_address)
      ADDRESS_CTRL, ADDRESS_NACK_TIMEOUT, ADDRESS_INIT_PSN: begin
      end
      ADDRESS_DROP_COUNT_LO, ADDRESS_DROP_COUNT_HI, ADDRESS_DUP_COUNT_LO, ADDRESS_DUP_COUNT_HI: begin
        address_read_only = 1'b1;
        address_core = 1'b1;
      end
      ADDRESS_INIT_SOURCE: begin
        address_core = 1'b1;
      end
      ADDRESS_STATUS: begin
        address_read_only = 1'b1;
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // Mark the low counter halves, which take a new snapshot
  assign address_snapshot = (frame_address == ADDRESS_DROP_COUNT_LO) | (frame_address == ADDRESS_DUP_COUNT_LO);

  // Refuse unknown addresses, writes to read-only registers and core registers out of reach
  assign frame_error = ~address_known | (frame_write & address_read_only) | (address_core & ~core_available);

  // Select the read value
  assign drop_low = drop_snapshot[31:0];
  assign drop_high = drop_snapshot[47:32];
  assign dup_low = dup_snapshot[31:0];
  assign dup_high = dup_snapshot[47:32];

  always_comb begin
    case (frame_address)
      ADDRESS_CTRL: read_value = {29'd0, ctrl_nack_en, ctrl_park_en, ctrl_receive_en};
      ADDRESS_NACK_TIMEOUT: read_value = {25'd0, nack_timeout};
      ADDRESS_DROP_COUNT_LO: read_value = drop_low;
      ADDRESS_DROP_COUNT_HI: read_value = {16'd0, drop_high};
      ADDRESS_DUP_COUNT_LO: read_value = dup_low;
      ADDRESS_DUP_COUNT_HI: read_value = {16'd0, dup_high};
      ADDRESS_INIT_PSN: read_value = {8'd0, init_req_psn};
      ADDRESS_INIT_SOURCE: read_value = {23'd0, init_req_source};
      ADDRESS_STATUS: read_value = {29'd0, init_req, cfg_pending, ~core_available};
      default: read_value = 32'd0;
    endcase
  end

  // Step the frame through decode, core access and send
  always_comb begin
    state_next = state;
    response = ring_out_data;
    start_init = 1'b0;
    start_snapshot = 1'b0;
    snapshot_capture = 1'b0;
    register_write = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (ring_in_valid & ring_in_ready) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        if (!frame_local) begin
          state_next = STATE_SEND;
          response = {frame_command, forward_hop, frame_address, frame_data};
        end else if (frame_error) begin
          state_next = STATE_SEND;
          response = {COMMAND_ERROR, 4'd0, frame_address, 32'd0};
        end else if (frame_write & (frame_address == ADDRESS_INIT_SOURCE)) begin
          if (init_idle) begin
            start_init = 1'b1;
            state_next = STATE_INIT;
          end
        end else if (frame_read & address_snapshot) begin
          if (snapshot_idle) begin
            start_snapshot = 1'b1;
            state_next = STATE_SNAPSHOT;
          end
        end else if (frame_write) begin
          register_write = 1'b1;
          state_next = STATE_SEND;
          response = {COMMAND_WRITE_OK, 4'd0, frame_address, frame_data};
        end else begin
          state_next = STATE_SEND;
          response = {COMMAND_READ_OK, 4'd0, frame_address, read_value};
        end
      end
      STATE_INIT: begin
        if (!core_rst_n) begin
          state_next = STATE_SEND;
          response = {COMMAND_ERROR, 4'd0, frame_address, 32'd0};
        end else if (init_ack_sync) begin
          state_next = STATE_SEND;
          response = {COMMAND_WRITE_OK, 4'd0, frame_address, frame_data};
        end
      end
      STATE_SNAPSHOT: begin
        if (!core_rst_n) begin
          state_next = STATE_SEND;
          response = {COMMAND_ERROR, 4'd0, frame_address, 32'd0};
        end else if (snapshot_ack_sync) begin
          snapshot_capture = 1'b1;
          state_next = STATE_COUNTER;
        end
      end
      STATE_COUNTER: begin
        state_next = STATE_SEND;
        response = {COMMAND_READ_OK, 4'd0, frame_address, read_value};
      end
      STATE_SEND: begin
        if (ring_out_ready) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Advance the frame state and drive the ring ports
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= STATE_IDLE;
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 48'd0;
    end else begin
      state <= state_next;
      ring_in_ready <= state_next == STATE_IDLE;
      ring_out_valid <= state_next == STATE_SEND;
      ring_out_data <= response;
    end
  end

  // Hold the accepted frame
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid & ring_in_ready) begin
      frame <= ring_in_data;
    end
  end

  // Write the configuration registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl_receive_en <= 1'b1;
      ctrl_park_en <= 1'b1;
      ctrl_nack_en <= 1'b1;
      nack_timeout <= 7'd16;
      init_req_psn <= 24'd0;
    end else if (register_write) begin
      if (frame_address == ADDRESS_CTRL) begin
        ctrl_receive_en <= frame_data[0];
        ctrl_park_en <= frame_data[1];
        ctrl_nack_en <= frame_data[2];
      end
      if (frame_address == ADDRESS_NACK_TIMEOUT) begin
        nack_timeout <= (frame_data[6:0] == 7'd0) ? 7'd1 : frame_data[6:0];
      end
      if (frame_address == ADDRESS_INIT_PSN) begin
        init_req_psn <= frame_data[23:0];
      end
    end
  end

  // Send the configuration after each reset and each write
  assign cfg_write = register_write & ((frame_address == ADDRESS_CTRL) | (frame_address == ADDRESS_NACK_TIMEOUT));
  assign cfg_start = crossing_rst_n & cfg_dirty & ~cfg_req & ~cfg_ack_sync;
  assign cfg_pending = cfg_dirty | cfg_req;

  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_write) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_start) begin
      cfg_dirty <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_start) begin
      cfg_data <= {nack_timeout, ctrl_nack_en, ctrl_park_en, ctrl_receive_en};
    end
  end

  // Request a source init
  assign init_idle = ~init_req & ~init_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      init_req <= 1'b0;
    end else if (start_init) begin
      init_req <= 1'b1;
    end else if (init_ack_sync) begin
      init_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      init_req_source <= 9'd0;
    end else if (start_init) begin
      init_req_source <= frame_data[8:0];
    end
  end

  // Request a counter snapshot and keep it for the high halves
  assign snapshot_idle = ~snapshot_req & ~snapshot_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      snapshot_req <= 1'b0;
    end else if (start_snapshot) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      drop_snapshot <= 48'd0;
      dup_snapshot <= 48'd0;
    end else if (snapshot_capture) begin
      drop_snapshot <= snapshot_drop_count;
      dup_snapshot <= snapshot_dup_count;
    end
  end

endmodule
