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
  input  logic       check_take,
  input  logic       check_stalled
);

  typedef enum logic [2:0] {
    WHEEL_IDLE,
    WHEEL_FLUSH,
    WHEEL_LOAD,
    WHEEL_FILL,
    WHEEL_ADVANCE,
    WHEEL_DUE,
    WHEEL_RETURN,
    WHEEL_DEFER
  } wheel_state_t;

  wheel_state_t state;

  logic [7:0]                     now;
  logic [6:0]                     ticks_pending;
  logic                           tick_held;
  logic [WHEEL_SLOTS-1:0][2:0]    occupancy;

  // Staging register for the slot being filled
  logic                           staging_valid;
  logic                           staging_dirty;
  logic [6:0]                     staging_slot;
  logic [2:0]                     staging_count;
  logic [WHEEL_WAYS-1:0][WHEEL_ENTRY_BITS-1:0]     staging_entries;

  // Insert waiting for the staging register
  logic                           placed_valid;
  logic                           placed_counted;
  logic [6:0]                     placed_slot;
  source_t                        placed_source;
  logic [7:0]                     placed_required;

  // Entries of the slot that came due
  logic [WHEEL_WAYS-1:0]          due_valid;
  logic [WHEEL_WAYS-1:0]          due_first;
  logic [WHEEL_WAYS-1:0][8:0]     due_sources;
  logic [WHEEL_WAYS-1:0][WHEEL_ENTRY_BITS-1:0]     kept_entries;
  logic [2:0]                     kept_count;

  // Insert queue from write-back
  logic                           queue_valid;
  source_t                        queue_source;
  logic                           queue_pop;
  logic [3:0]                     queue_count;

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
    .count       (queue_count),
    .match_key   ('0),
    .match       ()
  );

  // Find the first slot with room from the target, never the current slot. The target counts
  // the ticks still waiting to advance the pointer, so a wheel that lags the timebase never
  // sends early. A distance of 128 or more takes the lap bit and must stop short of the
  // current slot. A slot reserved last cycle but not yet counted holds one more entry
  logic [7:0]             target;
  logic [7:0]             required;
  logic                   deep;
  logic [WHEEL_SLOTS-1:0] from_target;
  logic [WHEEL_SLOTS-1:0] before_now;
  logic [WHEEL_SLOTS-1:0] allowed;
  logic [WHEEL_SLOTS-1:0] upper_mask;
  logic [WHEEL_SLOTS-1:0] lower_mask;
  logic [WHEEL_SLOTS-1:0] room;
  logic                   upper_found;
  logic [6:0]             upper_slot;
  logic                   lower_found;
  logic [6:0]             lower_slot;
  logic [6:0]             chosen_slot;

  assign required = target - now;
  assign deep = required[7];

  always_comb begin
    for (int i = 0; i < WHEEL_SLOTS; i++) begin
      room[i] = occupancy[i] != 3'(WHEEL_WAYS) && 7'(i) != now[6:0] && !(placed_valid && !placed_counted && placed_slot == 7'(i) && occupancy[i] == 3'(WHEEL_WAYS - 1));
      from_target[i] = 7'(i) >= target[6:0];
      before_now[i] = 7'(i) < now[6:0];
    end
    if (!deep || target[6:0] == now[6:0]) begin
      allowed = '1;
    end else if (target[6:0] < now[6:0]) begin
      allowed = from_target & before_now;
    end else begin
      allowed = from_target | before_now;
    end
    upper_mask = from_target & allowed;
    lower_mask = ~from_target & allowed;
  end

  roe_first_one #(
    .WIDTH (WHEEL_SLOTS)
  ) u_upper_search (
    .bits  (room & upper_mask),
    .found (upper_found),
    .index (upper_slot)
  );

  roe_first_one #(
    .WIDTH (WHEEL_SLOTS)
  ) u_lower_search (
    .bits  (room & lower_mask),
    .found (lower_found),
    .index (lower_slot)
  );

  assign chosen_slot = upper_found ? upper_slot : lower_slot;

  // Reduce the room flags directly for the placement decision, ahead of the index search. The
  // advance decides on last cycle's result, which keeps the search off the pointer's path; a
  // cycle with room seen but none found does nothing, and the next one advances
  logic room_found;

  assign room_found = (room & allowed) != '0;

  // Advance ahead of placing inserts, unless the insert queue is half full or an advance has
  // just been made. A timebase faster than the wheel then cannot starve the inserts, and a burst
  // of inserts cannot stop the wheel
  logic        place_fire;
  logic        placed_hit;
  logic        placed_append;
  logic        placed_empty_slot;
  logic        advance_go;
  logic [6:0]  next_slot;
  logic        next_occupied;
  logic        next_staged;
  logic        memory_ce;
  logic        memory_we;
  logic [6:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  assign placed_hit = placed_valid && staging_valid && staging_slot == placed_slot;
  assign placed_append = placed_hit && state == WHEEL_IDLE && !sweep;
  logic        place_first;
  logic        due_capture;
  logic        defer_go;

  logic        place_wanted;
  logic        room_seen;
  logic        place_turn;

  assign place_first = ticks_pending == '0 || queue_count >= 4'(INSERT_DEPTH / 2) || place_turn;
  assign place_wanted = queue_valid && (!placed_valid || placed_append) && (place_first || placed_append) && state == WHEEL_IDLE && !sweep;
  assign place_fire = place_wanted && room_seen && room_found;
  assign queue_pop = place_fire;
  assign insert_pop = place_fire;
  assign placed_empty_slot = occupancy[placed_slot] == (placed_counted ? 3'd1 : 3'd0);
  assign due_capture = due_valid == '0;
  assign advance_go = ticks_pending != '0 && !placed_valid && !(place_wanted && room_seen) && due_capture && state == WHEEL_IDLE && !sweep;

  // Put the checks of the current slot back into it, to come due a lap later, when they wait
  // for an insert credit while ticks wait to advance the pointer. Only placing inserts frees
  // that credit, and placing can need the pointer to move, so the wheel never waits on such a
  // check. The checks came from this slot, which takes no inserts, so their places are free.
  // They join the kept entries one a cycle, and the slot is written again as after a visit
  assign defer_go = check_valid && !check_take && check_stalled && ticks_pending != '0 && !(placed_valid && !placed_hit) && state == WHEEL_IDLE && !sweep;
  assign next_slot = now[6:0] + 1'b1;
  assign next_occupied = occupancy[next_slot] != '0;
  assign next_staged = staging_valid && staging_slot == next_slot;

  // Drive the macro port from the registered state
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
          memory_addr = now[6:0];
        end
        WHEEL_RETURN: begin
          memory_ce = 1'b1;
          memory_we = 1'b1;
          memory_addr = now[6:0];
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

  // Find the lowest due entry, the one after it, and the lowest entry of a slot being read
  logic [WHEEL_WAYS-1:0] due_rest;
  source_t               rest_source;
  source_t               read_source;

  always_comb begin
    due_first = '0;
    for (int i = WHEEL_WAYS - 1; i >= 0; i--) begin
      if (due_valid[i]) begin
        due_first = WHEEL_WAYS'(1) << i;
      end
    end
    due_rest = due_valid & ~due_first;
    rest_source = due_sources[0];
    read_source = memory_rdata[8:0];
    for (int i = WHEEL_WAYS - 1; i >= 0; i--) begin
      if (due_rest[i]) begin
        rest_source = due_sources[i];
      end
      if (read_due[i]) begin
        read_source = memory_rdata[WHEEL_ENTRY_BITS*i +: 9];
      end
    end
  end

  // Offer the lowest due entry as a timer check from registers. Its source is chosen as the
  // slot is taken or the check ahead of it issues, which keeps the priority search off the
  // issue decision and its bank enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (state == WHEEL_DUE && due_capture) begin
      check_valid <= read_due != '0;
    end else if (defer_go) begin
      check_valid <= 1'b0;
    end else if (check_take) begin
      check_valid <= due_rest != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WHEEL_DUE && due_capture) begin
      check_source <= read_source;
    end else if (check_take || state == WHEEL_DEFER) begin
      check_source <= rest_source;
    end
  end

  // Count ticks that have not yet moved the pointer. The backlog stops at 125 so that the
  // target distance fits the lap bit; a tick beyond it is dropped, which only delays the wheel
  logic       advance_step;
  logic [6:0] pending_next;

  assign advance_step = advance_go && !(next_occupied && next_staged && staging_dirty);

  always_comb begin
    pending_next = ticks_pending;
    if (tick_held && !advance_step && ticks_pending != 7'(WHEEL_BACKLOG)) begin
      pending_next = ticks_pending + 1'b1;
    end else if (!tick_held && advance_step) begin
      pending_next = ticks_pending - 1'b1;
    end
  end

  // Register the target as a pointer position, so that it holds while the pointer moves. It
  // counts the backlog, the tick held here and one for the tick on its way from the west edge
  always_ff @(posedge clk) begin
    target <= now + 8'(ticks_pending) + 8'(tick_held) + 8'(tick) + 8'd1 + 8'(timeout);
    room_seen <= room_found;
  end

  // Sequence the port and the slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WHEEL_IDLE;
      now <= '0;
      ticks_pending <= '0;
      tick_held <= 1'b0;
      place_turn <= 1'b0;
      occupancy <= '0;
      staging_valid <= 1'b0;
      staging_dirty <= 1'b0;
      placed_valid <= 1'b0;
      placed_counted <= 1'b0;
      due_valid <= '0;
    end else begin
      tick_held <= tick && !sweep;
      if (advance_step) begin
        place_turn <= 1'b1;
      end else if (place_fire || !queue_valid) begin
        place_turn <= 1'b0;
      end
      ticks_pending <= pending_next;
      if (advance_step) begin
        now <= now + 1'b1;
      end

      if (check_take || state == WHEEL_DEFER) begin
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

      if (advance_step && next_staged) begin
        staging_valid <= 1'b0;
      end

      case (state)
        WHEEL_IDLE: begin
          if (sweep) begin
            state <= WHEEL_IDLE;
          end else if (placed_valid && !placed_hit && staging_valid && staging_dirty) begin
            state <= WHEEL_FLUSH;
          end else if (placed_valid && !placed_hit && placed_empty_slot) begin
            staging_valid <= 1'b1;
            staging_dirty <= 1'b0;
          end else if (placed_valid && !placed_hit) begin
            state <= WHEEL_LOAD;
            staging_valid <= 1'b0;
          end else if (defer_go) begin
            state <= WHEEL_DEFER;
          end else if (advance_go && next_occupied && next_staged && staging_dirty) begin
            state <= WHEEL_FLUSH;
          end else if (advance_step && next_occupied) begin
            state <= WHEEL_ADVANCE;
          end
        end
        WHEEL_FLUSH: begin
          state <= WHEEL_IDLE;
          staging_valid <= 1'b0;
          staging_dirty <= 1'b0;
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
          if (due_capture) begin
            state <= WHEEL_RETURN;
            due_valid <= read_due;
          end
        end
        WHEEL_RETURN: begin
          state <= WHEEL_IDLE;
          occupancy[now[6:0]] <= kept_count;
        end
        WHEEL_DEFER: begin
          if (due_rest == '0) begin
            state <= WHEEL_RETURN;
          end
        end
        default: begin
          state <= WHEEL_IDLE;
        end
      endcase
    end
  end

  // Capture the placed insert; it laps when its slot lies short of the distance it needs
  logic [6:0] placed_distance;
  logic       placed_lap;

  always_ff @(posedge clk) begin
    if (place_fire) begin
      placed_slot <= chosen_slot;
      placed_source <= queue_source;
      placed_required <= required;
    end
  end

  assign placed_distance = placed_slot - now[6:0];
  assign placed_lap = placed_required[7] || 8'(placed_distance) < placed_required;

  // Fill the staging register
  logic staging_switch;

  assign staging_switch = state == WHEEL_IDLE && !sweep && placed_valid && !placed_hit && !(staging_valid && staging_dirty);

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

  // Keep the due slot's sources and lapped entries, and append a deferred check each cycle, lowest
  // first, for the slot's second write
  always_ff @(posedge clk) begin
    if (state == WHEEL_DUE && due_capture) begin
      kept_entries <= read_kept;
      kept_count <= read_kept_count;
      for (int i = 0; i < WHEEL_WAYS; i++) begin
        due_sources[i] <= memory_rdata[WHEEL_ENTRY_BITS*i +: 9];
      end
    end else if (state == WHEEL_DEFER) begin
      kept_entries[kept_count] <= {1'b0, check_source};
      kept_count <= kept_count + 1'b1;
    end
  end

endmodule
