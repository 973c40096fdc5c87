// Fretwork-ROE receive reorder engine

module fretwork_roe #(
  parameter int WINDOW = roe_pkg::WINDOW
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tick,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         dlv_valid,
  input  logic         dlv_ready,
  output logic [63:0]  dlv_data,
  output logic         rsd_valid,
  input  logic         rsd_ready,
  output logic [63:0]  rsd_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import roe_pkg::*;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Synchronize both resets into both domains
  logic core_rst_n;
  logic ring_side_rst_n;
  logic ring_rst_core_n;
  logic core_rst_ring_n;

  roe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  roe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_side_rst_n)
  );

  roe_reset_sync u_ring_reset_core_sync (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_core_n)
  );

  roe_reset_sync u_core_reset_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_ring_n)
  );

  // Register ring and its crossings
  logic        cfg_req;
  logic [9:0]  cfg_data;
  logic        cfg_ack;
  logic        init_req;
  logic [8:0]  init_req_source;
  logic [23:0] init_req_psn;
  logic        init_ack;
  logic        snapshot_req;
  logic        snapshot_ack;
  logic [47:0] snapshot_drop_count;
  logic [47:0] snapshot_dup_count;
  logic        core_ready;
  logic        cfg_loaded;
  logic        cfg_receive_en;
  logic        cfg_park_en;
  logic        cfg_nack_en;
  logic [6:0]  cfg_timeout;
  logic        init_valid;
  source_t     init_source;
  psn_t        init_psn;
  logic        init_ready;
  logic        dup_event;
  logic        drop_event;
  logic        sweep;
  logic [6:0]  sweep_count;

  roe_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_side_rst_n),
    .core_rst_n          (core_rst_ring_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_ready       (ring_in_ready),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_ready      (ring_out_ready),
    .ring_out_data       (ring_out_data),
    .cfg_req             (cfg_req),
    .cfg_data            (cfg_data),
    .cfg_ack             (cfg_ack),
    .init_req            (init_req),
    .init_req_source     (init_req_source),
    .init_req_psn        (init_req_psn),
    .init_ack            (init_ack),
    .snapshot_req        (snapshot_req),
    .snapshot_ack        (snapshot_ack),
    .snapshot_drop_count (snapshot_drop_count),
    .snapshot_dup_count  (snapshot_dup_count),
    .core_ready          (core_ready)
  );

  roe_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ring_rst_n          (ring_rst_core_n),
    .cfg_req             (cfg_req),
    .cfg_data            (cfg_data),
    .cfg_ack             (cfg_ack),
    .init_req            (init_req),
    .init_req_source     (init_req_source),
    .init_req_psn        (init_req_psn),
    .init_ack            (init_ack),
    .snapshot_req        (snapshot_req),
    .snapshot_ack        (snapshot_ack),
    .snapshot_drop_count (snapshot_drop_count),
    .snapshot_dup_count  (snapshot_dup_count),
    .core_ready          (core_ready),
    .cfg_loaded          (cfg_loaded),
    .cfg_receive_en      (cfg_receive_en),
    .cfg_park_en         (cfg_park_en),
    .cfg_nack_en         (cfg_nack_en),
    .cfg_timeout         (cfg_timeout),
    .init_valid          (init_valid),
    .init_source         (init_source),
    .init_psn            (init_psn),
    .init_ready          (init_ready),
    .dup_event           (dup_event),
    .drop_event          (drop_event),
    .core_busy           (sweep)
  );

  // Sweep contexts and wheel slots after core reset
  roe_sweep u_sweep (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sweep       (sweep),
    .sweep_count (sweep_count)
  );

  // Descriptor intake
  logic    arrival_valid;
  packet_t arrival;
  logic    arrival_pop;

  roe_intake u_intake (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .enable      (!sweep && cfg_loaded),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .head_valid  (arrival_valid),
    .head        (arrival),
    .head_pop    (arrival_pop)
  );

  // Pipeline signals
  logic              recirc_valid;
  packet_t           recirc_head;
  logic              recirc_park;
  logic              recirc_pop;
  logic              reentry_valid;
  packet_t           reentry_head;
  logic              reentry_drop;
  logic              reentry_pop;
  logic              reattach_valid;
  source_t           reattach_source;
  logic              reattach_take;
  logic              check_valid;
  source_t           check_source;
  logic              check_take;
  logic              check_stalled;
  logic [1:0]        buffer_freed;
  logic              insert_pop;
  logic [2:0]        detach_count;
  source_t [5:0]     lookup_sources;
  logic [5:0]        lookup_hits;
  logic [5:0]        lookup_granted;
  logic [5:0]        lookup_ahead;
  logic [5:0]        lookup_in_wb;
  logic [2:0]        issue_bank;
  logic [7:0]        candidate_banks;
  logic              read_enable;
  logic [5:0]        read_row;
  logic              rd_valid;
  op_t               rd_op;
  logic              ex_valid;
  op_t               ex_op;
  context_t          ex_stored;
  logic [WINDOW-1:0] ex_stored_bitmap;
  logic              ex_from_bank;
  logic              ex_hit_ahead;
  logic              ex_hit_two;
  logic              fz_valid;
  op_t               fz_op;
  logic              wb_valid;
  op_t               wb_op;
  logic [WINDOW-1:0] wb_committed;
  psn_t              wb_offset_base;
  psn_t              wb_new_base;
  logic [7:0]        wb_new_index;
  psn_t              wb_last_delivered;
  logic              wb_in_window;
  logic              wb_duplicate;
  logic              wb_behind;
  commit_fields_t    wb_fields;
  logic              wb_hit_ahead;
  logic              wb_hit_two;
  psn_t              wb_park_trigger;
  logic              wb_newest_inside;
  logic              wb_newest_behind;
  logic              wb_stored_reached;
  logic              wb_older_reached;
  logic              wb_remainder_reached;
  psn_t              last_trigger;
  logic              commit_valid;
  source_t           commit_source;
  context_t          commit_context;
  logic [WINDOW-1:0] commit_bitmap;
  logic              buffer_hit;
  context_t          buffer_context;
  logic [WINDOW-1:0] buffer_bitmap;
  logic [CONTEXT_BITS-1:0] bank_data;
  logic [1:0]        drain_valid;
  logic [1:0][1:0]   drain_bank;
  logic [1:0][5:0]   drain_row;
  logic [1:0][CONTEXT_BITS-1:0] drain_word;
  logic [1:0]        stage_landed;
  logic              record_push;
  logic [1:0]        record_status;
  psn_t              record_psn;
  logic              resend_push;
  logic              recirc_push;
  logic              free_valid;
  park_ptr_t         free_pointer;
  logic              free_take;
  logic              park_write_valid;
  park_ptr_t         park_write_pointer;
  park_entry_t       park_write_entry;
  logic              detach_push;
  park_ptr_t         detach_head;
  logic              detach_drop;
  park_ptr_t         remainder_head;
  park_ptr_t         remainder_tail;
  park_entry_t       remainder_tail_entry;
  psn_t              remainder_trigger;
  logic              reattach_done;
  logic              insert_push;
  logic              init_blocked;
  logic              detach_allowed;

  // Issue
  roe_issue u_issue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .running         (!sweep),
    .receive_enable  (cfg_receive_en),
    .park_enable     (cfg_park_en),
    .nack_enable     (cfg_nack_en),
    .arrival_valid   (arrival_valid),
    .arrival         (arrival),
    .arrival_pop     (arrival_pop),
    .recirc_valid    (recirc_valid),
    .recirc          (recirc_head),
    .recirc_park     (recirc_park),
    .recirc_pop      (recirc_pop),
    .reentry_valid   (reentry_valid),
    .reentry         (reentry_head),
    .reentry_drop    (reentry_drop),
    .reentry_pop     (reentry_pop),
    .reattach_valid  (reattach_valid),
    .reattach_source (reattach_source),
    .reattach_take   (reattach_take),
    .check_valid     (check_valid),
    .check_source    (check_source),
    .check_take      (check_take),
    .check_stalled   (check_stalled),
    .init_valid      (init_valid),
    .init_source     (init_source),
    .init_psn        (init_psn),
    .init_blocked    (init_blocked),
    .init_ready      (init_ready),
    .buffer_freed    (buffer_freed),
    .delivery_pop    (dlv_valid && dlv_ready),
    .resend_pop      (rsd_valid && rsd_ready),
    .insert_pop      (insert_pop),
    .record_push     (record_push),
    .resend_push     (resend_push),
    .recirc_push     (recirc_push),
    .insert_push     (insert_push),
    .detach_count    (detach_count),
    .ex_valid        (ex_valid),
    .ex_op           (ex_op),
    .fz_valid        (fz_valid),
    .fz_op           (fz_op),
    .wb_valid        (wb_valid),
    .wb_op           (wb_op),
    .lookup_sources  (lookup_sources),
    .lookup_hits     (lookup_hits),
    .lookup_granted  (lookup_granted),
    .lookup_ahead    (lookup_ahead),
    .lookup_in_wb    (lookup_in_wb),
    .issue_bank      (issue_bank),
    .candidate_banks (candidate_banks),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .rd_valid        (rd_valid),
    .rd_op           (rd_op),
    .detach_allowed  (detach_allowed)
  );

  // Context banks
  roe_ctx_banks u_ctx_banks (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .sweep       (sweep && !sweep_count[6]),
    .sweep_row   (sweep_count[5:0]),
    .read_enable (read_enable),
    .read_bank   (issue_bank),
    .read_row    (read_row),
    .candidate_banks (candidate_banks),
    .data_bank   (rd_op.packet.source[2:0]),
    .read_data   (bank_data),
    .drain_valid (drain_valid),
    .drain_bank  (drain_bank),
    .drain_row   (drain_row),
    .drain_word  (drain_word),
    .stage_landed (stage_landed)
  );

  // Write-back buffer
  roe_wb_buffer #(
    .WINDOW (WINDOW)
  ) u_wb_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .issue_sources  (lookup_sources),
    .issue_hits     (lookup_hits),
    .issue_granted  (lookup_granted),
    .issue_ahead    (lookup_ahead),
    .issue_in_wb    (lookup_in_wb),
    .read_hit       (buffer_hit),
    .read_context   (buffer_context),
    .read_bitmap    (buffer_bitmap),
    .commit_valid   (commit_valid),
    .commit_source  (commit_source),
    .commit_context (commit_context),
    .commit_bitmap  (commit_bitmap),
    .freed          (buffer_freed),
    .candidate_banks (candidate_banks),
    .drain_valid    (drain_valid),
    .drain_bank     (drain_bank),
    .drain_row      (drain_row),
    .drain_word     (drain_word),
    .stage_landed   (stage_landed)
  );

  // Read stage
  roe_read #(
    .WINDOW (WINDOW)
  ) u_read (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .rd_valid         (rd_valid),
    .rd_op            (rd_op),
    .commit_valid     (commit_valid),
    .commit_source    (commit_source),
    .commit_context   (commit_context),
    .commit_bitmap    (commit_bitmap),
    .buffer_hit       (buffer_hit),
    .buffer_context   (buffer_context),
    .buffer_bitmap    (buffer_bitmap),
    .bank_data        (bank_data),
    .ex_ahead_valid   (ex_valid),
    .ex_ahead_source  (ex_op.packet.source),
    .fz_ahead_valid   (fz_valid),
    .fz_ahead_source  (fz_op.packet.source),
    .ex_valid         (ex_valid),
    .ex_op            (ex_op),
    .ex_stored        (ex_stored),
    .ex_stored_bitmap (ex_stored_bitmap),
    .ex_from_bank    (ex_from_bank),
    .ex_hit_ahead     (ex_hit_ahead),
    .ex_hit_two       (ex_hit_two)
  );

  // Execute and first-zero stages
  roe_window #(
    .WINDOW (WINDOW)
  ) u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .ex_valid         (ex_valid),
    .ex_op            (ex_op),
    .ex_stored        (ex_stored),
    .ex_stored_bitmap (ex_stored_bitmap),
    .ex_from_bank    (ex_from_bank),
    .ex_hit_ahead     (ex_hit_ahead),
    .ex_hit_two       (ex_hit_two),
    .fz_valid         (fz_valid),
    .fz_op            (fz_op),
    .ahead_trigger    (last_trigger),
    .remainder_trigger (remainder_trigger),
    .wb_valid         (wb_valid),
    .wb_op            (wb_op),
    .wb_committed     (wb_committed),
    .wb_offset_base   (wb_offset_base),
    .wb_new_base      (wb_new_base),
    .wb_new_index     (wb_new_index),
    .wb_last_delivered (wb_last_delivered),
    .wb_in_window     (wb_in_window),
    .wb_duplicate     (wb_duplicate),
    .wb_behind        (wb_behind),
    .wb_fields        (wb_fields),
    .wb_hit_ahead     (wb_hit_ahead),
    .wb_hit_two       (wb_hit_two),
    .wb_park_trigger  (wb_park_trigger),
    .wb_newest_inside (wb_newest_inside),
    .wb_newest_behind (wb_newest_behind),
    .wb_stored_reached (wb_stored_reached),
    .wb_older_reached (wb_older_reached),
    .wb_remainder_reached (wb_remainder_reached)
  );

  // Write-back stage
  roe_commit #(
    .WINDOW (WINDOW)
  ) u_commit (
    .clk                  (clk),
    .wb_valid             (wb_valid),
    .wb_op                (wb_op),
    .wb_committed         (wb_committed),
    .wb_offset_base       (wb_offset_base),
    .wb_new_base          (wb_new_base),
    .wb_new_index         (wb_new_index),
    .wb_last_delivered    (wb_last_delivered),
    .wb_in_window         (wb_in_window),
    .wb_duplicate         (wb_duplicate),
    .wb_behind            (wb_behind),
    .wb_fields            (wb_fields),
    .wb_hit_ahead         (wb_hit_ahead),
    .wb_hit_two           (wb_hit_two),
    .wb_park_trigger      (wb_park_trigger),
    .wb_newest_inside     (wb_newest_inside),
    .wb_newest_behind     (wb_newest_behind),
    .wb_stored_reached    (wb_stored_reached),
    .wb_older_reached     (wb_older_reached),
    .wb_remainder_reached (wb_remainder_reached),
    .last_trigger         (last_trigger),
    .detach_allowed       (detach_allowed),
    .commit_valid         (commit_valid),
    .commit_source        (commit_source),
    .commit_context       (commit_context),
    .commit_bitmap        (commit_bitmap),
    .record_push          (record_push),
    .record_status        (record_status),
    .record_psn           (record_psn),
    .resend_push          (resend_push),
    .recirc_push          (recirc_push),
    .free_valid           (free_valid),
    .free_pointer         (free_pointer),
    .free_take            (free_take),
    .park_write_valid     (park_write_valid),
    .park_write_pointer   (park_write_pointer),
    .park_write_entry     (park_write_entry),
    .detach_push          (detach_push),
    .detach_head          (detach_head),
    .detach_drop          (detach_drop),
    .remainder_head       (remainder_head),
    .remainder_tail       (remainder_tail),
    .remainder_tail_entry (remainder_tail_entry),
    .remainder_trigger    (remainder_trigger),
    .reattach_done        (reattach_done),
    .insert_push          (insert_push),
    .dup_event            (dup_event),
    .drop_event           (drop_event)
  );

  // Park buffer
  roe_park #(
    .WINDOW (WINDOW)
  ) u_park (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .write_valid          (park_write_valid),
    .write_pointer        (park_write_pointer),
    .write_entry          (park_write_entry),
    .free_valid           (free_valid),
    .free_pointer         (free_pointer),
    .free_take            (free_take),
    .detach_push          (detach_push),
    .detach_source        (wb_op.packet.source),
    .detach_head          (detach_head),
    .detach_base          (wb_new_base),
    .detach_drop          (detach_drop),
    .detach_count         (detach_count),
    .recirc_push          (recirc_push),
    .recirc_packet        (wb_op.packet),
    .recirc_park_in       (wb_op.park),
    .recirc_valid         (recirc_valid),
    .recirc_head          (recirc_head),
    .recirc_park          (recirc_park),
    .recirc_pop           (recirc_pop),
    .reentry_valid        (reentry_valid),
    .reentry_head         (reentry_head),
    .reentry_drop         (reentry_drop),
    .reentry_pop          (reentry_pop),
    .reattach_valid       (reattach_valid),
    .reattach_source      (reattach_source),
    .reattach_take        (reattach_take),
    .reattach_done        (reattach_done),
    .remainder_head       (remainder_head),
    .remainder_tail       (remainder_tail),
    .remainder_tail_entry (remainder_tail_entry),
    .remainder_trigger    (remainder_trigger),
    .init_source          (init_source),
    .init_blocked         (init_blocked)
  );

  // Register the timebase at the west edge; the wheel registers it again at its end of the block
  logic tick_west;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tick_west <= 1'b0;
    end else begin
      tick_west <= tick;
    end
  end

  // Timer wheel
  roe_wheel u_wheel (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .sweep         (sweep),
    .sweep_slot    (sweep_count),
    .tick          (tick_west),
    .timeout       (cfg_timeout),
    .insert_push   (insert_push),
    .insert_source (wb_op.packet.source),
    .insert_pop    (insert_pop),
    .check_valid   (check_valid),
    .check_source  (check_source),
    .check_take    (check_take),
    .check_stalled (check_stalled)
  );

  // Output queues
  roe_dlv_out u_dlv_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .push        (record_push),
    .source      (wb_op.packet.source),
    .handle      (wb_op.packet.handle),
    .opcode      (wb_op.packet.opcode),
    .psn         (record_psn),
    .status      (record_status),
    .dlv_valid   (dlv_valid),
    .dlv_ready   (dlv_ready),
    .dlv_data    (dlv_data)
  );

  roe_rsd_out u_rsd_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .push        (resend_push),
    .source      (wb_op.packet.source),
    .psn         (wb_new_base),
    .rsd_valid   (rsd_valid),
    .rsd_ready   (rsd_ready),
    .rsd_data    (rsd_data)
  );

endmodule
