// Operation issue

module roe_issue
  import roe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          running,
  input  logic          receive_enable,
  input  logic          park_enable,
  input  logic          nack_enable,

  // Candidates
  input  logic          arrival_valid,
  input  packet_t       arrival,
  output logic          arrival_pop,
  input  logic          recirc_valid,
  input  packet_t       recirc,
  input  logic          recirc_park,
  output logic          recirc_pop,
  input  logic          reentry_valid,
  input  packet_t       reentry,
  input  logic          reentry_drop,
  output logic          reentry_pop,
  input  logic          reattach_valid,
  input  source_t       reattach_source,
  output logic          reattach_take,
  input  logic          check_valid,
  input  source_t       check_source,
  output logic          check_take,
  output logic          check_stalled,
  input  logic          init_valid,
  input  source_t       init_source,
  input  psn_t          init_psn,
  input  logic          init_blocked,
  output logic          init_ready,

  // Releases of the reserved resources
  input  logic [1:0]    buffer_freed,
  input  logic          delivery_pop,
  input  logic          resend_pop,
  input  logic          insert_pop,
  input  logic          record_push,
  input  logic          resend_push,
  input  logic          recirc_push,
  input  logic          insert_push,
  input  logic [2:0]    detach_count,

  // Operations in flight
  input  logic          ex_valid,
  input  op_t           ex_op,
  input  logic          fz_valid,
  input  op_t           fz_op,
  input  logic          wb_valid,
  input  op_t           wb_op,

  // Write-back buffer lookups, the granted candidate and the same-source ops ahead of each, and
  // the bank read
  output source_t [5:0] lookup_sources,
  input  logic [5:0]    lookup_hits,
  output logic [5:0]    lookup_granted,
  output logic [5:0]    lookup_ahead,
  output logic [5:0]    lookup_in_wb,
  output logic [2:0]    issue_bank,
  output logic [7:0]    candidate_banks,
  output logic          read_enable,
  output logic [5:0]    read_row,

  // Read stage
  output logic          rd_valid,
  output op_t           rd_op,
  output logic          detach_allowed
);

  localparam int RECIRC = 0;
  localparam int REENTRY = 1;
  localparam int REATTACH = 2;
  localparam int CHECK = 3;
  localparam int INIT = 4;
  localparam int ARRIVAL = 5;

  // Candidate operations in priority order. Each takes the enables in force at its issue as one
  // set; a recirculated descriptor keeps the park enable of its first issue, and a parked one
  // that re-enters was parked under a set park enable
  logic [5:0] present;
  op_t  [5:0] candidate;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      candidate[k].drop = 1'b0;
      candidate[k].park = park_enable;
      candidate[k].nack = nack_enable;
      candidate[k].packet = arrival;
    end
    candidate[RECIRC].kind = OP_RECIRC;
    candidate[RECIRC].park = recirc_park;
    candidate[RECIRC].packet = recirc;
    candidate[REENTRY].kind = OP_REENTRY;
    if (reentry_drop) begin
      candidate[REENTRY].kind = OP_RETURN;
    end
    candidate[REENTRY].park = 1'b1;
    candidate[REENTRY].packet = reentry;
    candidate[REATTACH].kind = OP_REATTACH;
    candidate[REATTACH].packet.source = reattach_source;
    candidate[CHECK].kind = OP_TIMER;
    candidate[CHECK].packet.source = check_source;
    candidate[INIT].kind = OP_INIT;
    candidate[INIT].packet.source = init_source;
    candidate[INIT].packet.psn = init_psn;
    candidate[ARRIVAL].kind = OP_ARRIVAL;
    candidate[ARRIVAL].drop = !receive_enable;
  end

  assign present = {arrival_valid, init_valid, check_valid, reattach_valid, reentry_valid, recirc_valid};

  // Keep a credit count for each resource that an operation reserves at issue and frees when
  // write-back does not use it or the queue entry leaves. Returns other than the write-back
  // buffer's are registered and land a cycle late, which only leaves a credit idle for that cycle
  logic       issue_fire;
  logic [5:0] candidate_waiting;
  op_t        issued;
  logic [5:0] ready;
  logic [5:0] grant;
  logic [4:0] buffer_credits;
  logic [3:0] delivery_credits;
  logic [2:0] resend_credits;
  logic [2:0] recirc_credits;
  logic [3:0] insert_credits;
  logic [1:0] delivery_returned;
  logic [1:0] resend_returned;
  logic       recirc_returned;
  logic [1:0] insert_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_returned <= '0;
      resend_returned <= '0;
      recirc_returned <= '0;
      insert_returned <= '0;
    end else begin
      delivery_returned <= 2'(delivery_pop) + 2'(wb_valid && op_has_record(wb_op.kind) && !record_push);
      resend_returned <= 2'(resend_pop) + 2'(wb_valid && wb_op.kind == OP_TIMER && !resend_push);
      recirc_returned <= wb_valid && op_classifies(wb_op.kind, wb_op.drop) && !recirc_push;
      insert_returned <= 2'(insert_pop) + 2'(wb_valid && op_may_arm(wb_op.kind, wb_op.drop) && !insert_push);
    end
  end

  // Take each credit from a count that already holds this cycle's return, so that the late grant
  // only selects. A recirculated op keeps the re-entry credit of its queue entry
  logic [5:0] needs_delivery;
  logic [5:0] needs_resend;
  logic [5:0] needs_recirc;
  logic [5:0] needs_insert;
  logic       take_delivery;
  logic       take_resend;
  logic       take_recirc;
  logic       take_insert;
  logic [4:0] buffer_kept;
  logic [3:0] delivery_kept;
  logic [2:0] resend_kept;
  logic [2:0] recirc_kept;
  logic [3:0] insert_kept;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      needs_delivery[k] = op_has_record(candidate[k].kind);
      needs_resend[k] = candidate[k].kind == OP_TIMER;
      needs_recirc[k] = op_classifies(candidate[k].kind, candidate[k].drop) && k != RECIRC;
      needs_insert[k] = op_may_arm(candidate[k].kind, candidate[k].drop);
    end
  end

  assign take_delivery = (grant & needs_delivery) != '0;
  assign take_resend = (grant & needs_resend) != '0;
  assign take_recirc = (grant & needs_recirc) != '0;
  assign take_insert = (grant & needs_insert) != '0;
  assign buffer_kept = buffer_credits + 5'(buffer_freed);
  assign delivery_kept = delivery_credits + 4'(delivery_returned);
  assign resend_kept = resend_credits + 3'(resend_returned);
  assign recirc_kept = recirc_credits + 3'(recirc_returned);
  assign insert_kept = insert_credits + 4'(insert_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_credits <= 5'(WB_ENTRIES);
      delivery_credits <= 4'(DELIVERY_DEPTH);
      resend_credits <= 3'(RESEND_DEPTH);
      recirc_credits <= 3'(RECIRC_DEPTH);
      insert_credits <= 4'(INSERT_DEPTH);
    end else begin
      buffer_credits <= issue_fire ? buffer_kept - 1'b1 : buffer_kept;
      delivery_credits <= take_delivery ? delivery_kept - 1'b1 : delivery_kept;
      resend_credits <= take_resend ? resend_kept - 1'b1 : resend_kept;
      recirc_credits <= take_recirc ? recirc_kept - 1'b1 : recirc_kept;
      insert_credits <= take_insert ? insert_kept - 1'b1 : insert_kept;
    end
  end

  // Compare candidate sources with operations in flight
  logic [5:0] in_rd;
  logic [5:0] in_ex;
  logic [5:0] in_fz;
  logic [5:0] in_wb;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      in_rd[k] = rd_valid && rd_op.packet.source == candidate[k].packet.source;
      in_ex[k] = ex_valid && ex_op.packet.source == candidate[k].packet.source;
      in_fz[k] = fz_valid && fz_op.packet.source == candidate[k].packet.source;
      in_wb[k] = wb_valid && wb_op.packet.source == candidate[k].packet.source;
      lookup_sources[k] = candidate[k].packet.source;
      lookup_ahead[k] = in_rd[k] || in_ex[k] || in_fz[k];
    end
  end

  // Judge a source init from the state of the cycle before, so that its conditions start from
  // registers. It needs a cycle of notice, in which the previous state already covers every op
  // of its source that can still reach the queues, and a detached-chain slot free of the inits
  // ahead of it. Write-back may detach only while its queue slot is not claimed by those inits.
  // Any op in write-back is counted as a detach, to keep its decision out of these registers
  logic       init_seen;
  logic       init_held;
  logic       init_flight;
  logic       init_room;
  logic [2:0] inits_flight;
  logic [5:0] same_init_source;

  assign inits_flight = 3'(rd_valid && rd_op.kind == OP_INIT) + 3'(ex_valid && ex_op.kind == OP_INIT) + 3'(fz_valid && fz_op.kind == OP_INIT);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      same_init_source[k] = present[k] && candidate[k].packet.source == init_source && k != INIT && k != ARRIVAL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      init_held <= 1'b1;
      init_flight <= 1'b1;
      init_room <= 1'b0;
      detach_allowed <= 1'b0;
    end else begin
      init_seen <= init_valid;
      init_held <= init_blocked;
      init_flight <= in_rd[INIT] || in_ex[INIT] || in_fz[INIT] || in_wb[INIT] || same_init_source != '0;
      init_room <= 4'(detach_count) + 4'(wb_valid) + 4'(inits_flight) + 4'd1 < 4'(DETACH_DEPTH);
      detach_allowed <= 4'(detach_count) + 4'(wb_valid) + 4'(init_valid) + 4'(rd_valid && rd_op.kind == OP_INIT) + 4'(ex_valid && ex_op.kind == OP_INIT) < 4'(DETACH_DEPTH);
    end
  end

  // Decide which candidates may go; a recirculated op waits until no op of its source is
  // ahead of execute, and holds back re-entries and arrivals of its source meanwhile. Arrivals
  // of a source with an init pending wait behind the init
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ready[k] = running && present[k] && buffer_credits != '0;
      if (needs_delivery[k] && delivery_credits == '0) begin
        ready[k] = 1'b0;
      end
      if (needs_resend[k] && resend_credits == '0) begin
        ready[k] = 1'b0;
      end
      if (needs_recirc[k] && recirc_credits == '0) begin
        ready[k] = 1'b0;
      end
      if (needs_insert[k] && insert_credits == '0) begin
        ready[k] = 1'b0;
      end
    end
    if (in_rd[RECIRC] || in_ex[RECIRC] || in_fz[RECIRC]) begin
      ready[RECIRC] = 1'b0;
    end
    if (recirc_valid && recirc.source == reentry.source) begin
      ready[REENTRY] = 1'b0;
    end
    if (recirc_valid && recirc.source == arrival.source) begin
      ready[ARRIVAL] = 1'b0;
    end
    if (init_valid && init_source == arrival.source) begin
      ready[ARRIVAL] = 1'b0;
    end
    if (!init_seen || init_held || init_flight || !init_room) begin
      ready[INIT] = 1'b0;
    end
    for (int k = 0; k < 6; k++) begin
      grant[k] = ready[k];
      for (int j = 0; j < 6; j++) begin
        if (j < k && ready[j]) begin
          grant[k] = 1'b0;
        end
      end
    end
  end

  assign lookup_granted = grant;
  assign lookup_in_wb = in_wb;
  assign recirc_pop = grant[RECIRC];
  assign reentry_pop = grant[REENTRY];
  assign reattach_take = grant[REATTACH];
  assign check_take = grant[CHECK];
  assign init_ready = grant[INIT];
  assign arrival_pop = grant[ARRIVAL];
  assign issue_fire = ready != '0;

  // Tell the wheel that its check waits for an insert credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stalled <= 1'b0;
    end else begin
      check_stalled <= check_valid && insert_credits == '0;
    end
  end
  assign candidate_waiting = running && buffer_credits != '0 ? present : '0;

  // Mark the banks that a waiting candidate could read, so that drains can avoid them without
  // waiting for the arbitration; with no write-back buffer credit nothing issues, so every
  // entry may drain then
  always_comb begin
    candidate_banks = '0;
    for (int k = 0; k < 6; k++) begin
      if (candidate_waiting[k]) begin
        candidate_banks[candidate[k].packet.source[2:0]] = 1'b1;
      end
    end
  end

  // Read the bank only when no newer copy of the context exists. The grant is one-hot, so the
  // issued op is an AND-OR of the candidates
  logic [5:0] fresh;

  always_comb begin
    issued = '0;
    for (int k = 0; k < 6; k++) begin
      issued = issued | (grant[k] ? candidate[k] : '0);
    end
    for (int k = 0; k < 6; k++) begin
      fresh[k] = !in_rd[k] && !in_ex[k] && !in_fz[k] && !in_wb[k] && !lookup_hits[k];
    end
  end

  assign issue_bank = issued.packet.source[2:0];
  assign read_row = issued.packet.source[8:3];
  assign read_enable = (grant & fresh) != '0;

  // Launch into the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    rd_op <= issued;
  end

endmodule
