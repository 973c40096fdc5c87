// Write-back stage

module roe_commit
  import roe_pkg::*;
#(
  parameter int WINDOW = roe_pkg::WINDOW
) (
  input  logic              clk,

  // Operation in WB
  input  logic              wb_valid,
  input  op_t               wb_op,
  input  logic [WINDOW-1:0] wb_committed,
  input  psn_t              wb_offset_base,
  input  psn_t              wb_new_base,
  input  psn_t              wb_last_delivered,
  input  logic [7:0]        wb_new_index,
  input  logic              wb_in_window,
  input  logic              wb_duplicate,
  input  logic              wb_behind,
  input  commit_fields_t    wb_fields,
  input  logic              wb_hit_ahead,
  input  logic              wb_hit_two,
  input  psn_t              wb_park_trigger,
  input  logic              wb_newest_inside,
  input  logic              wb_newest_behind,
  input  logic              wb_stored_reached,
  input  logic              wb_older_reached,
  input  logic              wb_remainder_reached,
  output psn_t              last_trigger,

  // Detached-chain slot free of the inits in flight
  input  logic              detach_allowed,

  // Context commit
  output logic              commit_valid,
  output source_t           commit_source,
  output context_t          commit_context,
  output logic [WINDOW-1:0] commit_bitmap,

  // Delivery record
  output logic              record_push,
  output logic [1:0]        record_status,
  output psn_t              record_psn,

  // Resend request
  output logic              resend_push,

  // Park buffer
  output logic              recirc_push,
  input  logic              free_valid,
  input  park_ptr_t         free_pointer,
  output logic              free_take,
  output logic              park_write_valid,
  output park_ptr_t         park_write_pointer,
  output park_entry_t       park_write_entry,
  output logic              detach_push,
  output park_ptr_t         detach_head,
  output logic              detach_drop,
  input  park_ptr_t         remainder_head,
  input  park_ptr_t         remainder_tail,
  input  park_entry_t       remainder_tail_entry,
  input  psn_t              remainder_trigger,
  output logic              reattach_done,

  // Timer wheel
  output logic              insert_push,

  // Counter events
  output logic              dup_event,
  output logic              drop_event
);

  // Forward the write-back fields from the last two commits of the same source
  commit_fields_t last_fields;
  commit_fields_t older_fields;
  commit_fields_t fields;
  commit_fields_t new_fields;

  assign fields = wb_hit_ahead ? last_fields : wb_hit_two ? older_fields : wb_fields;

  // Classify the descriptor
  logic classify;
  logic behind;
  logic accepted;
  logic duplicate;
  logic beyond;
  logic recirculate;
  logic park;
  logic dropped;

  // A PSN behind the version's base but within its advance of the newest base is beyond
  assign classify = wb_valid && op_classifies(wb_op.kind, wb_op.drop);
  assign behind = wb_behind && wb_newest_behind;
  assign accepted = classify && wb_in_window && !wb_duplicate;
  assign duplicate = classify && (wb_in_window && wb_duplicate || !wb_in_window && behind);
  assign beyond = classify && !wb_in_window && !behind;
  assign recirculate = beyond && wb_newest_inside;
  assign park = beyond && !recirculate && wb_op.park && free_valid;
  assign dropped = beyond && !recirculate && !park || wb_valid && (wb_op.kind == OP_RETURN || wb_op.kind == OP_ARRIVAL && wb_op.drop);

  // Push a parked descriptor onto its chain, or link a returned remainder in front of the chain
  logic reattach;
  psn_t added_trigger;
  logic added_earlier;
  logic old_reached;
  logic added_reached;

  assign reattach = wb_valid && wb_op.kind == OP_REATTACH;
  assign added_trigger = reattach ? remainder_trigger : wb_park_trigger;

  // Compare the added trigger with each possible copy of the old one in parallel
  function automatic logic earlier(input psn_t first, input psn_t second);
    psn_t difference;
    difference = first - second;
    return difference[23];
  endfunction

  assign added_earlier = wb_hit_ahead ? earlier(added_trigger, last_fields.trigger) : wb_hit_two ? earlier(added_trigger, older_fields.trigger) : earlier(added_trigger, wb_fields.trigger);

  // Compare the trigger of the last commit with the new base here; the other copies were
  // measured in FZ. A parked entry lies beyond the newest window, so only a returned remainder
  // can be reached at once
  psn_t last_gap;

  assign last_gap = last_fields.trigger - wb_offset_base;
  assign added_reached = reattach && wb_remainder_reached;
  assign old_reached = wb_hit_ahead ? last_gap[23] || last_gap[22:8] == '0 && wb_new_index >= last_gap[7:0] : wb_hit_two ? wb_older_reached : wb_stored_reached;
  assign last_trigger = last_fields.trigger;

  assign free_take = park;
  assign park_write_valid = park || reattach && fields.head_valid;
  assign park_write_pointer = park ? free_pointer : remainder_tail;

  always_comb begin
    if (park) begin
      park_write_entry.psn = wb_op.packet.psn;
      park_write_entry.handle = wb_op.packet.handle;
      park_write_entry.opcode = wb_op.packet.opcode;
    end else begin
      park_write_entry.psn = remainder_tail_entry.psn;
      park_write_entry.handle = remainder_tail_entry.handle;
      park_write_entry.opcode = remainder_tail_entry.opcode;
    end
    park_write_entry.next = fields.head;
    park_write_entry.last = !fields.head_valid;
  end

  // Detach the chain once its lowest PSN is inside the window; an init hands it over to be dropped.
  // A chain that must stay gets the new base as its trigger, so the stored trigger never falls
  // behind the base
  logic init;
  logic chain_valid;
  logic chain_reached;

  assign init = wb_valid && wb_op.kind == OP_INIT;
  assign chain_valid = fields.head_valid || park || reattach;
  assign chain_reached = fields.head_valid && old_reached || reattach && added_reached;
  assign detach_push = init && fields.head_valid || wb_valid && !init && chain_reached && detach_allowed;
  assign detach_drop = init;
  assign detach_head = park ? free_pointer : reattach ? remainder_head : fields.head;
  assign reattach_done = reattach;

  // Arm on a hole, and let a timer check request a resend when the base has not moved; a chain
  // whose gap is zero may hold only PSNs at or behind the base, so it retries the detach instead
  logic hole;
  logic bitmap_hole;
  logic timer;
  logic progress;
  logic missing;
  logic arm;

  assign bitmap_hole = wb_committed != '0;
  assign hole = bitmap_hole || chain_valid;
  assign timer = wb_valid && wb_op.kind == OP_TIMER;
  assign progress = wb_new_base[7:0] != fields.arm_base;
  assign missing = bitmap_hole || fields.head_valid && !old_reached;
  assign arm = wb_valid && op_may_arm(wb_op.kind, wb_op.drop) && hole && (timer || !fields.armed);
  assign insert_push = arm;
  assign resend_push = timer && fields.armed && !fields.stale && hole && missing && !progress && wb_op.nack;

  always_comb begin
    new_fields = fields;
    if (park || reattach) begin
      new_fields.head = detach_head;
      new_fields.head_valid = 1'b1;
      new_fields.trigger = fields.head_valid && !added_earlier ? fields.trigger : added_trigger;
    end
    if (detach_push) begin
      new_fields.head_valid = 1'b0;
    end else if (chain_reached) begin
      new_fields.trigger = wb_new_base;
    end
    if (init) begin
      new_fields.stale = fields.armed;
    end else if (arm) begin
      new_fields.armed = 1'b1;
      new_fields.stale = 1'b0;
      new_fields.arm_base = wb_new_base[7:0];
    end else if (timer) begin
      new_fields.armed = 1'b0;
      new_fields.stale = 1'b0;
    end
  end

  // Commit the context
  assign commit_valid = wb_valid;
  assign commit_source = wb_op.packet.source;
  assign commit_bitmap = wb_committed;
  assign commit_context.base = wb_new_base;
  assign commit_context.index = wb_new_index;
  assign commit_context.fields = new_fields;

  // Report the outcome
  assign recirc_push = recirculate;
  assign record_push = accepted || duplicate || dropped;
  assign record_status = dropped ? STATUS_DROPPED : duplicate ? STATUS_DUPLICATE : STATUS_ACCEPTED;
  assign record_psn = dropped ? wb_op.packet.psn : wb_last_delivered;
  assign dup_event = duplicate;
  assign drop_event = dropped;

  // Remember the fields of the last two cycles' commits
  always_ff @(posedge clk) begin
    last_fields <= new_fields;
    older_fields <= last_fields;
  end

endmodule
