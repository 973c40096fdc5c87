// NACK timer wheel

module roe_wheel
  import roe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       sweep,
  input  logic [6:0] sweep_slot,
  input  logic       tick,
  input  logic [6:0] timeout,
  input  logic       insert_push,
  input  source_t    insert_source,
  output logic       insert_pop,
  output logic       check_valid,
  output source_t    check_source,
  input  logic       check_take
);

  typedef enum logic [2:0] {
    WHEEL_IDLE,
    WHEEL_FLUSH,
    WHEEL_LOAD,
    WHEEL_FILL,
    WHEEL_ADVANCE,
    WHEEL_DUE,
    WHEEL_RETURN
  } wheel_state_t;

  wheel_state_t state;

  logic [6:0]                     now;
  logic [7:0]                     ticks_pending;
  logic [WHEEL_SLOTS-1:0][2:0]    occupancy;

  // Staging register for the slot being filled
  logic                           staging_valid;
  logic                           staging_dirty;
  logic [6:0]                     staging_slot;
  logic [2:0]                     staging_count;
  logic [WHEEL_WAYS-1:0][WHEEL_ENTRY_BITS-1:0]     staging_entries;

  // Insert waiting for the staging register
  logic                           placed_valid;
  logic [6:0]                     placed_slot;
  source_t                        placed_source;

  // Entries of the slot that came due
  logic [WHEEL_WAYS-1:0]          due_valid;
  logic [WHEEL_WAYS-1:0][8:0]     due_sources;
  logic [WHEEL_WAYS-1:0][WHEEL_ENTRY_BITS-1:0]     kept_entries;
  logic [2:0]                     kept_count;

  // Insert queue from write-back
  logic                           queue_valid;
  source_t                        queue_source;
  logic                           queue_pop;

  roe_fifo #(
    .WIDTH (9),
    .DEPTH (INSERT_DEPTH)
  ) u_insert_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (insert_push),
    .push_data   (insert_source),
    .pop         (queue_pop),
    .out_valid   (queue_valid),
    .out_data    (queue_source),
    .count       (),
    .match_key   ('0),
    .match       ()
  );

  // Find the first slot with room from now + timeout, never the current slot. The target mask
  // is registered, which is safe because no insert is placed in the cycles after an advance,
  // and a slot reserved last cycle but not yet counted is treated as holding one more entry
  logic [WHEEL_SLOTS-1:0] target_upper;
  logic                   placed_counted;
  logic [WHEEL_SLOTS-1:0] room;
  logic                   upper_found;
  logic [6:0]             upper_slot;
  logic                   lower_found;
  logic [6:0]             lower_slot;
  logic [6:0]             chosen_slot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WHEEL_SLOTS; i++) begin
      target_upper[i] <= 7'(i) >= 7'(now + timeout);
    end
  end

  always_comb begin
    for (int i = 0; i < WHEEL_SLOTS; i++) begin
      room[i] = occupancy[i] != 3'(WHEEL_WAYS) && 7'(i) != now && !(placed_valid && !placed_counted && placed_slot == 7'(i) && occupancy[i] == 3'(WHEEL_WAYS - 1));
    end
  end

  roe_first_one #(
    .WIDTH (WHEEL_SLOTS)
  ) u_upper_search (
    .bits  (room & target_upper),
    .found (upper_found),
    .index (upper_slot)
  );

  roe_first_one #(
    .WIDTH (WHEEL_SLOTS)
  ) u_lower_search (
    .bits  (room),
    .found (lower_found),
    .index (lower_slot)
  );

  assign chosen_slot = upper_found ? upper_slot : lower_slot;

  // Advance the slot pointer once the due entries are all issued
  logic        advance_wanted;
  logic        place_fire;
  logic        placed_hit;
  logic        placed_append;
  logic        placed_empty_slot;
  logic        memory_ce;
  logic        memory_we;
  logic [6:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  assign advance_wanted = ticks_pending != '0 && due_valid == '0 && !placed_valid && state == WHEEL_IDLE && !sweep;
  assign placed_hit = placed_valid && staging_valid && staging_slot == placed_slot;
  assign placed_append = placed_hit && state == WHEEL_IDLE && !sweep;
  assign place_fire = queue_valid && (upper_found || lower_found) && (!placed_valid || placed_append) && !advance_wanted && state == WHEEL_IDLE && !sweep;
  assign queue_pop = place_fire;
  assign insert_pop = place_fire;
  assign placed_empty_slot = occupancy[placed_slot] == (placed_counted ? 3'd1 : 3'd0);

  // Drive the macro port
  always_comb begin
    memory_ce = 1'b0;
    memory_we = 1'b0;
    memory_addr = staging_slot;
    memory_wdata = '0;
    memory_wdata[WHEEL_COUNT_LSB +: 3] = staging_count;
    memory_wdata[WHEEL_WAYS*WHEEL_ENTRY_BITS-1:0] = staging_entries;
    if (sweep) begin
      memory_ce = 1'b1;
      memory_we = 1'b1;
      memory_addr = sweep_slot;
      memory_wdata = '0;
    end else begin
      case (state)
        WHEEL_FLUSH: begin
          memory_ce = 1'b1;
          memory_we = 1'b1;
        end
        WHEEL_LOAD: begin
          memory_ce = 1'b1;
          memory_addr = placed_slot;
        end
        WHEEL_ADVANCE: begin
          memory_ce = 1'b1;
          memory_addr = now;
        end
        WHEEL_RETURN: begin
          memory_ce = 1'b1;
          memory_we = 1'b1;
          memory_addr = now;
          memory_wdata = '0;
          memory_wdata[WHEEL_COUNT_LSB +: 3] = kept_count;
          memory_wdata[WHEEL_WAYS*WHEEL_ENTRY_BITS-1:0] = kept_entries;
        end
        default: begin
        end
      endcase
    end
  end

  roe_sram_128x64 u_wheel_mem (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // Split a due slot into entries to check and lapped entries to keep
  logic [2:0]                 read_count;
  logic [WHEEL_WAYS-1:0]      read_due;
  logic [WHEEL_WAYS-1:0][WHEEL_ENTRY_BITS-1:0] read_kept;
  logic [2:0]                 read_kept_count;

  assign read_count = memory_rdata[WHEEL_COUNT_LSB +: 3];

  always_comb begin
    read_kept = '0;
    read_kept_count = '0;
    for (int i = 0; i < WHEEL_WAYS; i++) begin
      read_due[i] = 3'(i) < read_count && !memory_rdata[WHEEL_ENTRY_BITS*i+9];
      if (3'(i) < read_count && memory_rdata[WHEEL_ENTRY_BITS*i+9]) begin
        read_kept[read_kept_count] = {1'b0, memory_rdata[WHEEL_ENTRY_BITS*i +: 9]};
        read_kept_count = read_kept_count + 1'b1;
      end
    end
  end

  // Offer the lowest due entry as a timer check
  logic [WHEEL_WAYS-1:0] due_first;

  always_comb begin
    due_first = '0;
    check_source = due_sources[0];
    for (int i = WHEEL_WAYS - 1; i >= 0; i--) begin
      if (due_valid[i]) begin
        due_first = WHEEL_WAYS'(1) << i;
        check_source = due_sources[i];
      end
    end
  end

  assign check_valid = due_valid != '0;

  // Sequence the port and the slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WHEEL_IDLE;
      now <= '0;
      ticks_pending <= '0;
      occupancy <= '0;
      staging_valid <= 1'b0;
      staging_dirty <= 1'b0;
      placed_valid <= 1'b0;
      placed_counted <= 1'b0;
      due_valid <= '0;
    end else begin
      if (tick && state != WHEEL_ADVANCE && ticks_pending != '1) begin
        ticks_pending <= ticks_pending + 1'b1;
      end else if (!tick && state == WHEEL_ADVANCE) begin
        ticks_pending <= ticks_pending - 1'b1;
      end

      if (check_take) begin
        due_valid <= due_valid & ~due_first;
      end

      if (placed_valid && !placed_counted) begin
        occupancy[placed_slot] <= occupancy[placed_slot] + 1'b1;
      end

      if (place_fire) begin
        placed_valid <= 1'b1;
        placed_counted <= 1'b0;
      end else if (placed_append) begin
        placed_valid <= 1'b0;
      end else if (placed_valid) begin
        placed_counted <= 1'b1;
      end

      if (placed_append) begin
        staging_dirty <= 1'b1;
      end

      case (state)
        WHEEL_IDLE: begin
          if (sweep) begin
            state <= WHEEL_IDLE;
          end else if (advance_wanted && staging_valid && staging_dirty) begin
            state <= WHEEL_FLUSH;
          end else if (advance_wanted) begin
            state <= WHEEL_ADVANCE;
            now <= now + 1'b1;
            staging_valid <= 1'b0;
          end else if (placed_valid && !placed_hit && staging_valid && staging_dirty) begin
            state <= WHEEL_FLUSH;
          end else if (placed_valid && !placed_hit && placed_empty_slot) begin
            staging_valid <= 1'b1;
            staging_dirty <= 1'b0;
          end else if (placed_valid && !placed_hit) begin
            state <= WHEEL_LOAD;
            staging_valid <= 1'b0;
          end
        end
        WHEEL_FLUSH: begin
          staging_valid <= 1'b0;
          staging_dirty <= 1'b0;
          if (placed_valid) begin
            state <= WHEEL_IDLE;
          end else begin
            state <= WHEEL_ADVANCE;
            now <= now + 1'b1;
          end
        end
        WHEEL_LOAD: begin
          state <= WHEEL_FILL;
        end
        WHEEL_FILL: begin
          state <= WHEEL_IDLE;
          staging_valid <= 1'b1;
          staging_dirty <= 1'b0;
        end
        WHEEL_ADVANCE: begin
          state <= WHEEL_DUE;
        end
        WHEEL_DUE: begin
          state <= WHEEL_RETURN;
          due_valid <= read_due;
          occupancy[now] <= read_kept_count;
        end
        WHEEL_RETURN: begin
          state <= WHEEL_IDLE;
        end
        default: begin
          state <= WHEEL_IDLE;
        end
      endcase
    end
  end

  // Capture the placed insert; it laps when it went past the current slot
  logic [6:0] placed_distance;
  logic       placed_lap;

  always_ff @(posedge clk) begin
    if (place_fire) begin
      placed_slot <= chosen_slot;
      placed_source <= queue_source;
    end
  end

  assign placed_distance = placed_slot - now;
  assign placed_lap = placed_distance < timeout;

  // Fill the staging register
  logic staging_switch;

  assign staging_switch = state == WHEEL_IDLE && !sweep && !advance_wanted && placed_valid && !placed_hit && !(staging_valid && staging_dirty);

  always_ff @(posedge clk) begin
    if (placed_append) begin
      staging_entries[staging_count] <= {placed_lap, placed_source};
      staging_count <= staging_count + 1'b1;
    end else if (staging_switch) begin
      staging_slot <= placed_slot;
      staging_count <= '0;
    end else if (state == WHEEL_FILL) begin
      staging_count <= memory_rdata[WHEEL_COUNT_LSB +: 3];
      staging_entries <= memory_rdata[WHEEL_WAYS*WHEEL_ENTRY_BITS-1:0];
    end
  end

  // Keep the due slot's sources and lapped entries
  always_ff @(posedge clk) begin
    if (state == WHEEL_DUE) begin
      kept_entries <= read_kept;
      kept_count <= read_kept_count;
      for (int i = 0; i < WHEEL_WAYS; i++) begin
        due_sources[i] <= memory_rdata[WHEEL_ENTRY_BITS*i +: 9];
      end
    end
  end

endmodule
