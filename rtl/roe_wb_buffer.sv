// Write-back buffer

module roe_wb_buffer
  import roe_pkg::*;
#(
  parameter int WINDOW = roe_pkg::WINDOW
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Lookups for the issue candidates, the granted one, and the same-source ops ahead of each
  input  source_t [5:0]        issue_sources,
  output logic [5:0]           issue_hits,
  input  logic [5:0]           issue_granted,
  input  logic [5:0]           issue_ahead,
  input  logic [5:0]           issue_in_wb,

  // Copy for the read stage
  output logic                 read_hit,
  output context_t             read_context,
  output logic [WINDOW-1:0]    read_bitmap,

  // Commit from write-back
  input  logic                 commit_valid,
  input  source_t              commit_source,
  input  context_t             commit_context,
  input  logic [WINDOW-1:0]    commit_bitmap,
  output logic [1:0]           freed,

  // Banks that a waiting issue candidate may read
  input  logic [7:0]           candidate_banks,

  // Drain offers to the write-staging registers at the macro rows
  output logic [1:0]           drain_valid,
  output logic [1:0][1:0]      drain_bank,
  output logic [1:0][5:0]      drain_row,
  output logic [1:0][CONTEXT_BITS-1:0] drain_word,
  input  logic [1:0]           stage_landed
);

  logic [WB_ENTRIES-1:0]            entry_valid;
  source_t                          entry_source [WB_ENTRIES];
  context_t                         entry_context [WB_ENTRIES];
  logic [WINDOW-1:0]                entry_bitmap [WB_ENTRIES];

  // Look sources up
  logic [WB_ENTRIES-1:0] commit_match;

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      commit_match[i] = entry_valid[i] && entry_source[i] == commit_source;
    end
  end

  logic [WB_ENTRIES-1:0] candidate_match [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        candidate_match[k][i] = entry_valid[i] && entry_source[i] == issue_sources[k];
      end
      issue_hits[k] = candidate_match[k] != '0;
    end
  end

  // Lay the entries side by side for the selects
  localparam int WORD_BITS = $bits(context_t) + WINDOW;

  logic [WB_ENTRIES*WORD_BITS-1:0] entry_words;
  logic [WB_ENTRIES*9-1:0]         entry_sources;

  for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_word
    assign entry_words[i * WORD_BITS +: WORD_BITS] = {entry_context[i], entry_bitmap[i]};
    assign entry_sources[i * 9 +: 9] = entry_source[i];
  end

  // Coalesce a commit into its source's entry, else take the first free entry
  logic [WB_ENTRIES-1:0] free_first;
  logic [WB_ENTRIES-1:0] commit_write;

  always_comb begin
    free_first = '0;
    for (int i = WB_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_first = WB_ENTRIES'(1) << i;
      end
    end
    commit_write = commit_match != '0 ? commit_match : free_first;
    if (!commit_valid) begin
      commit_write = '0;
    end
  end

  // Register the entry that RD will copy, one cycle ahead. The granted op needs the copy when no
  // op of its source is in RD, EX or FZ, which would hand it a newer version, and it copies the
  // entry that it found or the one that the commit in WB writes now. The entry cannot leave before
  // RD, because a write does not land while an op of its bank waits to issue
  logic [WB_ENTRIES-1:0] read_select_next;
  logic [WB_ENTRIES-1:0] read_select;
  logic                  read_takes;
  logic [1:0]            choice_valid;
  logic [WB_ENTRIES-1:0] choice_select [2];

  always_comb begin
    read_select_next = '0;
    for (int k = 0; k < 6; k++) begin
      if (issue_granted[k] && !issue_ahead[k]) begin
        read_select_next = read_select_next | (issue_in_wb[k] ? commit_write : candidate_match[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_takes <= 1'b0;
    end else begin
      read_takes <= read_select_next != '0;
    end
    read_select <= read_select_next;
  end

  assign read_hit = read_takes;

  // Keep each entry's park gap for the bank word. A short gap field saturates, and it is formed in
  // the cycle after the commit from registered copies of the committed trigger and base, so an offer
  // in that cycle takes the new gap straight from the subtraction
  localparam int GAP_BITS = gap_bits(WINDOW);

  logic [WB_ENTRIES-1:0] written_last;
  logic [GAP_BITS-1:0]   offer_gap [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_last <= '0;
    end else begin
      written_last <= commit_write;
    end
  end

  if (GAP_BITS < 24) begin : g_short_gap
    psn_t                                 written_trigger;
    psn_t                                 written_base;
    psn_t                                 distance;
    logic [GAP_BITS-1:0]                  written_gap;
    logic [WB_ENTRIES-1:0][GAP_BITS-1:0] entry_gap;

    always_ff @(posedge clk) begin
      written_trigger <= commit_context.fields.trigger;
      written_base <= commit_context.base;
    end

    assign distance = written_trigger - written_base;

    always_comb begin
      if (distance[23]) begin
        written_gap = '0;
      end else if (distance[22:GAP_BITS] != '0) begin
        written_gap = '1;
      end else begin
        written_gap = distance[GAP_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        if (written_last[i]) begin
          entry_gap[i] <= written_gap;
        end
      end
    end

    for (genvar r = 0; r < 2; r++) begin : g_row
      logic [GAP_BITS-1:0] stored_gap;

      roe_select #(
        .ENTRIES (WB_ENTRIES),
        .WIDTH   (GAP_BITS)
      ) u_gap_select (
        .select (choice_select[r]),
        .words  (entry_gap),
        .value  (stored_gap)
      );

      assign offer_gap[r] = (choice_select[r] & written_last) != '0 ? written_gap : stored_gap;
    end
  end

  // Offer each row's chosen entry to the row's write-staging register, which always takes it. The
  // entry stays valid here until its write lands, so issue and RD keep finding it and never read a
  // bank word older than the staged one
  logic [WB_ENTRIES-1:0] word_select [2];
  context_t              selected [2];
  logic [WINDOW-1:0]     selected_bitmap [2];

  // Share the north row's select with RD, which seldom needs a buffer copy. In a cycle in which it
  // does, the north offer is withdrawn and chosen again
  assign word_select[0] = read_takes ? read_select : choice_select[0];
  assign word_select[1] = choice_select[1];
  assign drain_valid[0] = choice_valid[0] && !read_takes;
  assign drain_valid[1] = choice_valid[1];
  assign read_context = selected[0];
  assign read_bitmap = selected_bitmap[0];

  for (genvar r = 0; r < 2; r++) begin : g_offer
    source_t             selected_source;

    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   (WORD_BITS)
    ) u_word_select (
      .select (word_select[r]),
      .words  (entry_words),
      .value  ({selected[r], selected_bitmap[r]})
    );

    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   (9)
    ) u_source_select (
      .select (choice_select[r]),
      .words  (entry_sources),
      .value  (selected_source)
    );

    // A full-width field holds the trigger itself
    if (GAP_BITS >= 24) begin : g_full_gap
      assign offer_gap[r] = selected[r].fields.trigger;
    end

    roe_context_pack #(
      .WINDOW (WINDOW)
    ) u_pack (
      .value  (selected[r]),
      .bitmap (selected_bitmap[r]),
      .gap    (offer_gap[r]),
      .word   (drain_word[r])
    );

    assign drain_bank[r] = selected_source[1:0];
    assign drain_row[r] = selected_source[8:3];
  end

  // Track the entry held in each staging register, and whether a commit has rewritten it since
  // it was taken. A rewritten entry stays valid when the older word lands, and so does an entry
  // whose write was replaced by a new offer
  logic [WB_ENTRIES-1:0] staged_entry [2];
  logic [1:0]            staged_current;
  logic [WB_ENTRIES-1:0] landed;

  always_comb begin
    landed = '0;
    for (int r = 0; r < 2; r++) begin
      if (stage_landed[r] && staged_current[r]) begin
        landed = landed | staged_entry[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_current <= '0;
      for (int r = 0; r < 2; r++) begin
        staged_entry[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (drain_valid[r]) begin
          staged_entry[r] <= choice_select[r];
          staged_current[r] <= (commit_write & choice_select[r]) == '0;
        end else if (stage_landed[r]) begin
          staged_entry[r] <= '0;
          staged_current[r] <= 1'b0;
        end else if ((commit_write & staged_entry[r]) != '0) begin
          staged_current[r] <= 1'b0;
        end
      end
    end
  end

  // Count the entries freed this cycle: landed ones not written again, and a coalesced commit
  always_comb begin
    freed = 2'(commit_valid && commit_match != '0);
    for (int i = 0; i < WB_ENTRIES; i++) begin
      freed = freed + 2'(landed[i] && !commit_write[i]);
    end
  end

  // Choose next cycle's offer for each row from a rotating start, counting an entry written now
  // with its new source. Skip the entries in the staging register and on offer now, and the banks
  // that a waiting issue candidate may read, whose writes would only wait in the staging register
  logic [3:0]            rotation;
  logic [WB_ENTRIES-1:0] from_rotation;
  logic [WB_ENTRIES-1:0] eligible [2];
  logic [1:0]            upper_found;
  logic [1:0][3:0]       upper_index;
  logic [1:0]            lower_found;
  logic [1:0][3:0]       lower_index;
  logic [WB_ENTRIES-1:0] chosen [2];

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      from_rotation[i] = 4'(i) >= rotation;
    end
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        eligible[r][i] = (entry_valid[i] && !commit_write[i] && entry_source[i][2] == 1'(r) || commit_write[i] && commit_source[2] == 1'(r)) && !staged_entry[r][i] && !(choice_valid[r] && choice_select[r][i]);
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_choice
    roe_first_one #(
      .WIDTH (WB_ENTRIES)
    ) u_upper_choice (
      .bits  (eligible[r] & from_rotation),
      .found (upper_found[r]),
      .index (upper_index[r])
    );

    roe_first_one #(
      .WIDTH (WB_ENTRIES)
    ) u_lower_choice (
      .bits  (eligible[r]),
      .found (lower_found[r]),
      .index (lower_index[r])
    );

    always_comb begin
      chosen[r] = '0;
      if (upper_found[r]) begin
        chosen[r][upper_index[r]] = 1'b1;
      end else if (lower_found[r]) begin
        chosen[r][lower_index[r]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      choice_valid <= '0;
      rotation <= '0;
      for (int r = 0; r < 2; r++) begin
        choice_select[r] <= '0;
      end
    end else begin
      entry_valid <= entry_valid & ~landed | commit_write;
      rotation <= rotation == 4'(WB_ENTRIES - 1) ? '0 : rotation + 1'b1;
      for (int r = 0; r < 2; r++) begin
        choice_valid[r] <= upper_found[r] || lower_found[r];
        choice_select[r] <= chosen[r];
      end
    end
  end

  // Write each entry through its own clock gate
  for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_entry
    logic              entry_clk;
    source_t           source;
    context_t          held;
    logic [WINDOW-1:0] bitmap;

    roe_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_write[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      source <= commit_source;
      held <= commit_context;
      bitmap <= commit_bitmap;
    end

    assign entry_source[i] = source;
    assign entry_context[i] = held;
    assign entry_bitmap[i] = bitmap;
  end

endmodule
