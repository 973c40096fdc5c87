// Park buffer, chain walker and re-entry queues

module roe_park
  import roe_pkg::*;
#(
  parameter int WINDOW = roe_pkg::WINDOW
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Entry writes and allocation from write-back
  input  logic        write_valid,
  input  park_ptr_t   write_pointer,
  input  park_entry_t write_entry,
  output logic        free_valid,
  output park_ptr_t   free_pointer,
  input  logic        free_take,

  // Detached chains from write-back
  input  logic        detach_push,
  input  source_t     detach_source,
  input  park_ptr_t   detach_head,
  input  psn_t        detach_base,
  input  logic        detach_drop,
  output logic [2:0]  detach_count,

  // Recirculated operations from write-back
  input  logic        recirc_push,
  input  packet_t     recirc_packet,
  input  logic        recirc_park_in,
  output logic        recirc_valid,
  output packet_t     recirc_head,
  output logic        recirc_park,
  input  logic        recirc_pop,

  // Re-entries from the walker
  output logic        reentry_valid,
  output packet_t     reentry_head,
  output logic        reentry_drop,
  input  logic        reentry_pop,

  // Remainder chain returned by a reattach operation
  output logic        reattach_valid,
  output source_t     reattach_source,
  input  logic        reattach_take,
  input  logic        reattach_done,
  output park_ptr_t   remainder_head,
  output park_ptr_t   remainder_tail,
  output park_entry_t remainder_tail_entry,
  output psn_t        remainder_trigger,

  // Source init check
  input  source_t     init_source,
  output logic        init_blocked
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_WAIT,
    WALK_HOLD,
    WALK_FINISH,
    WALK_REATTACH
  } walk_state_t;

  typedef struct packed {
    logic      drop;
    psn_t      base;
    park_ptr_t head;
    source_t   source;
  } detached_t;

  // Stage write-back's entry write by one cycle
  logic        staged_valid;
  park_ptr_t   staged_pointer;
  park_entry_t staged_entry;
  logic        staged_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= write_valid;
    end
  end

  roe_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gclk        (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_pointer <= write_pointer;
    staged_entry <= write_entry;
  end

  // Hold a detach from write-back for a cycle before it enters the queue, which keeps the queue
  // logic off the end of the write-back decision. The held detach counts as queued, and its
  // fields load every cycle so that the late decision drives only the valid bit
  logic      held_detach_valid;
  detached_t held_detach;
  logic [2:0] queued_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_detach_valid <= 1'b0;
    end else begin
      held_detach_valid <= detach_push;
    end
  end

  always_ff @(posedge clk) begin
    held_detach <= {detach_drop, detach_base, detach_head, detach_source};
  end

  assign detach_count = queued_count + 3'(held_detach_valid);

  // Detached-chain queue
  logic      detached_valid;
  detached_t detached_head;
  logic      detached_pop;
  logic      detached_match;

  roe_fifo #(
    .WIDTH    ($bits(detached_t)),
    .DEPTH    (DETACH_DEPTH),
    .KEY_LSB  (0),
    .KEY_BITS (9)
  ) u_detach_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (held_detach_valid),
    .push_data   (held_detach),
    .pop         (detached_pop),
    .out_valid   (detached_valid),
    .out_data    (detached_head),
    .count       (queued_count),
    .match_key   (init_source),
    .match       (detached_match)
  );

  // Recirculation queue
  logic recirc_match;

  roe_fifo #(
    .WIDTH    ($bits(packet_t) + 1),
    .DEPTH    (RECIRC_DEPTH),
    .KEY_LSB  (0),
    .KEY_BITS (9)
  ) u_recirc_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (recirc_push),
    .push_data   ({recirc_park_in, recirc_packet}),
    .pop         (recirc_pop),
    .out_valid   (recirc_valid),
    .out_data    ({recirc_park, recirc_head}),
    .count       (),
    .match_key   (init_source),
    .match       (recirc_match)
  );

  // Walker registers
  walk_state_t state;
  source_t     walk_source;
  psn_t        walk_base;
  logic        walk_drop;
  park_ptr_t   walk_pointer;
  park_entry_t walk_entry;
  logic        remainder_valid;
  psn_t        remainder_distance;

  // Walker re-entry queue
  logic       reentry_push;
  packet_t    reentry_packet;
  logic [2:0] reentry_count;
  logic       reentry_match;

  roe_fifo #(
    .WIDTH    ($bits(packet_t) + 1),
    .DEPTH    (REENTRY_DEPTH),
    .KEY_LSB  (0),
    .KEY_BITS (9)
  ) u_reentry_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (reentry_push),
    .push_data   ({walk_drop, reentry_packet}),
    .pop         (reentry_pop),
    .out_valid   (reentry_valid),
    .out_data    ({reentry_drop, reentry_head}),
    .count       (reentry_count),
    .match_key   (init_source),
    .match       (reentry_match)
  );

  // Classify each entry against the base at detach as it arrives from the macro
  logic [63:0] memory_rdata [2];
  park_entry_t read_entry;
  logic        walk_inside;
  logic        walk_returns;
  logic walk_port_free;
  logic next_port_free;
  logic walk_push;
  logic walk_relink;
  logic walk_read;

  assign read_entry = park_entry_t'(memory_rdata[walk_pointer[8]][61:0]);

  // Test an entry against the PSNs beyond the window of the base at detach with two compares
  // against registered bounds, because the entry arrives late from the macro
  psn_t beyond_low;
  psn_t beyond_high;
  logic beyond_wraps;
  logic read_beyond;

  assign read_beyond = beyond_wraps ? read_entry.psn >= beyond_low || read_entry.psn < beyond_high : read_entry.psn >= beyond_low && read_entry.psn < beyond_high;
  assign walk_returns = walk_drop || walk_inside;
  assign walk_port_free = !(staged_valid && staged_pointer[8] == walk_pointer[8]);
  assign next_port_free = !(staged_valid && staged_pointer[8] == walk_entry.next[8]);
  assign walk_push = state == WALK_HOLD && walk_returns && reentry_count != 3'(REENTRY_DEPTH);
  assign walk_relink = state == WALK_HOLD && !walk_returns && walk_port_free;
  assign walk_read = state == WALK_READ && walk_port_free || walk_push && !walk_entry.last && next_port_free;
  assign reentry_push = walk_push;
  assign detached_pop = state == WALK_IDLE && detached_valid;

  always_comb begin
    reentry_packet.source = walk_source;
    reentry_packet.psn = walk_entry.psn;
    reentry_packet.opcode = walk_entry.opcode;
    reentry_packet.handle = walk_entry.handle;
  end

  // Drive both park macros
  logic [1:0]      memory_ce;
  logic [1:0]      memory_we;
  logic [1:0][7:0] memory_addr;
  logic [1:0][63:0] memory_wdata;
  park_ptr_t       access_pointer;
  park_entry_t     relink_entry;

  assign access_pointer = state == WALK_HOLD ? (walk_relink ? walk_pointer : walk_entry.next) : walk_pointer;

  always_comb begin
    relink_entry = walk_entry;
    relink_entry.next = remainder_head;
    relink_entry.last = !remainder_valid;
  end

  for (genvar m = 0; m < 2; m++) begin : g_port
    logic staged_hit;
    logic walker_hit;

    assign staged_hit = staged_valid && staged_pointer[8] == 1'(m);
    assign walker_hit = (walk_read || walk_relink) && access_pointer[8] == 1'(m);
    assign memory_ce[m] = staged_hit || walker_hit;
    assign memory_we[m] = staged_hit || walk_relink;
    assign memory_addr[m] = staged_hit ? staged_pointer[7:0] : access_pointer[7:0];
    assign memory_wdata[m] = staged_hit ? 64'(staged_entry) : 64'(relink_entry);
  end

  roe_sram_256x64 u_park_mem0 (
    .clk   (clk),
    .ce    (memory_ce[0]),
    .we    (memory_we[0]),
    .addr  (memory_addr[0]),
    .wdata (memory_wdata[0]),
    .rdata (memory_rdata[0])
  );

  roe_sram_256x64 u_park_mem1 (
    .clk   (clk),
    .ce    (memory_ce[1]),
    .we    (memory_we[1]),
    .addr  (memory_addr[1]),
    .wdata (memory_wdata[1]),
    .rdata (memory_rdata[1])
  );

  // Step the walker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      remainder_valid <= 1'b0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (detached_valid) begin
            state <= WALK_READ;
            remainder_valid <= 1'b0;
          end
        end
        WALK_READ: begin
          if (walk_read) begin
            state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          state <= WALK_HOLD;
        end
        WALK_HOLD: begin
          if ((walk_push || walk_relink) && walk_entry.last) begin
            state <= WALK_FINISH;
          end else if (walk_read) begin
            state <= WALK_WAIT;
          end else if (walk_push || walk_relink) begin
            state <= WALK_READ;
          end
          if (walk_relink) begin
            remainder_valid <= 1'b1;
          end
        end
        WALK_FINISH: begin
          if (!remainder_valid || walk_drop) begin
            state <= WALK_IDLE;
          end else if (reattach_take) begin
            state <= WALK_REATTACH;
          end
        end
        WALK_REATTACH: begin
          if (reattach_done) begin
            state <= WALK_IDLE;
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  // Load the chain, follow its links and collect the remainder
  always_ff @(posedge clk) begin
    if (detached_pop) begin
      walk_source <= detached_head.source;
      walk_base <= detached_head.base;
      walk_drop <= detached_head.drop;
      walk_pointer <= detached_head.head;
      beyond_low <= detached_head.base + psn_t'(WINDOW);
      beyond_high <= detached_head.base + psn_t'(1 << 23);
      beyond_wraps <= detached_head.base[23] && detached_head.base + psn_t'(WINDOW) >= psn_t'(WINDOW);
    end else if (state == WALK_HOLD && (walk_push || walk_relink)) begin
      walk_pointer <= walk_entry.next;
    end
    if (state == WALK_WAIT) begin
      walk_entry <= read_entry;
      walk_inside <= !read_beyond;
    end
    if (walk_relink) begin
      remainder_head <= walk_pointer;
    end
    if (walk_relink && !remainder_valid) begin
      remainder_tail <= walk_pointer;
      remainder_tail_entry <= relink_entry;
    end
  end

  // Fold each relinked entry into the lowest remainder PSN a cycle later, off the walker's own
  // path; the reattach that uses it issues later still
  logic relinked_valid;
  logic relinked_first;
  psn_t relinked_psn;
  psn_t relinked_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relinked_valid <= 1'b0;
    end else begin
      relinked_valid <= walk_relink;
    end
  end

  always_ff @(posedge clk) begin
    relinked_first <= !remainder_valid;
    relinked_psn <= walk_entry.psn;
  end

  assign relinked_distance = relinked_psn - walk_base;

  always_ff @(posedge clk) begin
    if (relinked_valid && (relinked_first || relinked_distance < remainder_distance)) begin
      remainder_distance <= relinked_distance;
      remainder_trigger <= relinked_psn - psn_t'(WINDOW - 1);
    end
  end

  assign reattach_valid = state == WALK_FINISH && remainder_valid && !walk_drop;
  assign reattach_source = walk_source;

  // Free-entry map with one prefetched entry
  logic [PARK_ENTRIES-1:0] free_map;
  logic                    search_found;
  park_ptr_t               search_pointer;
  logic                    prefetch_load;
  logic                    entry_release;

  roe_first_one #(
    .WIDTH (PARK_ENTRIES)
  ) u_free_search (
    .bits  (free_map),
    .found (search_found),
    .index (search_pointer)
  );

  assign prefetch_load = (!free_valid || free_take) && search_found;
  assign entry_release = walk_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_valid <= 1'b0;
    end else begin
      for (int i = 0; i < PARK_ENTRIES; i++) begin
        if (prefetch_load && search_pointer == park_ptr_t'(i)) begin
          free_map[i] <= 1'b0;
        end else if (entry_release && walk_pointer == park_ptr_t'(i)) begin
          free_map[i] <= 1'b1;
        end
      end
      if (prefetch_load) begin
        free_valid <= 1'b1;
      end else if (free_take) begin
        free_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_load) begin
      free_pointer <= search_pointer;
    end
  end

  // Hold a source init while anything of its source waits here
  assign init_blocked = state != WALK_IDLE && walk_source == init_source || held_detach_valid && held_detach.source == init_source || detached_match || recirc_match || reentry_match;

endmodule
