// Write-back buffer

module roe_wb_buffer
  import roe_pkg::*;
#(
  parameter int WINDOW = roe_pkg::WINDOW
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Lookups for the issue candidates
  input  source_t [5:0]        issue_sources,
  output logic [5:0]           issue_hits,

  // Lookup from the read stage
  input  source_t              read_source,
  output logic                 read_hit,
  output context_t             read_context,
  output logic [WINDOW-1:0]    read_bitmap,

  // Commit from write-back
  input  logic                 commit_valid,
  input  source_t              commit_source,
  input  context_t             commit_context,
  input  logic [WINDOW-1:0]    commit_bitmap,
  output logic [1:0]           freed,

  // Operations that hold an entry back
  input  logic [5:0]           candidate_waiting,
  input  logic [7:0]           candidate_banks,
  input  logic                 rd_valid,
  input  source_t              rd_source,

  // Row write buses
  output logic [1:0]           write_valid,
  output logic [1:0][1:0]      write_bank,
  output logic [1:0][5:0]      write_row,
  output logic [1:0][CONTEXT_BITS-1:0] write_data
);

  logic [WB_ENTRIES-1:0]            entry_valid;
  source_t                          entry_source [WB_ENTRIES];
  context_t                         entry_context [WB_ENTRIES];
  logic [WINDOW-1:0]                entry_bitmap [WB_ENTRIES];

  // Look sources up
  logic [WB_ENTRIES-1:0] read_match;
  logic [WB_ENTRIES-1:0] commit_match;

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      read_match[i] = entry_valid[i] && entry_source[i] == read_source;
      commit_match[i] = entry_valid[i] && entry_source[i] == commit_source;
    end
  end

  logic [WB_ENTRIES-1:0] candidate_match [6];
  logic [WB_ENTRIES-1:0] candidate_held;

  always_comb begin
    candidate_held = '0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        candidate_match[k][i] = entry_valid[i] && entry_source[i] == issue_sources[k];
      end
      issue_hits[k] = candidate_match[k] != '0;
      if (candidate_waiting[k]) begin
        candidate_held = candidate_held | candidate_match[k];
      end
    end
  end
  assign read_hit = read_match != '0;

  // Lay the entries side by side for the selects
  localparam int WORD_BITS = $bits(context_t) + WINDOW;

  logic [WB_ENTRIES*WORD_BITS-1:0] entry_words;
  logic [WB_ENTRIES*9-1:0]         entry_sources;

  for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_word
    assign entry_words[i * WORD_BITS +: WORD_BITS] = {entry_context[i], entry_bitmap[i]};
    assign entry_sources[i * 9 +: 9] = entry_source[i];
  end

  roe_select #(
    .ENTRIES (WB_ENTRIES),
    .WIDTH   (WORD_BITS)
  ) u_read_select (
    .select (read_match),
    .words  (entry_words),
    .value  ({read_context, read_bitmap})
  );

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

  // Drain the entry chosen last cycle for each row, unless an issue candidate may read its bank
  // now. The choice already skipped the sources that are now in RD and EX, so the word on each
  // bus comes straight from registered selects
  localparam int GAP_BITS = gap_bits(WINDOW);

  logic [1:0]                 drain_valid;
  logic [WB_ENTRIES-1:0]      drain_select [2];
  source_t                    drain_source [2];
  logic [1:0]                 drain_go;
  logic [WB_ENTRIES-1:0]      drained;
  logic [WB_ENTRIES-1:0]      commit_write_last;

  for (genvar r = 0; r < 2; r++) begin : g_drain_source
    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   (9)
    ) u_source_select (
      .select (drain_select[r]),
      .words  (entry_sources),
      .value  (drain_source[r])
    );
  end

  always_comb begin
    drained = '0;
    for (int r = 0; r < 2; r++) begin
      drain_go[r] = drain_valid[r] && !candidate_banks[drain_source[r][2:0]];
      if (drain_go[r]) begin
        drained = drained | drain_select[r];
      end
    end
  end

  // Count the entries freed this cycle: drained ones not written again, and a coalesced commit
  always_comb begin
    freed = 2'(commit_valid && commit_match != '0);
    for (int i = 0; i < WB_ENTRIES; i++) begin
      freed = freed + 2'(drained[i] && !commit_write[i]);
    end
  end

  // Keep each entry's park gap for the bank word. A short gap field saturates, and it is formed
  // a cycle after the commit, which is why an entry written this cycle is not chosen
  logic [WB_ENTRIES-1:0][GAP_BITS-1:0] entry_gap;

  if (GAP_BITS < 24) begin : g_short_gap
    context_t          written;
    psn_t              written_gap;
    logic [GAP_BITS-1:0] saturated;
    logic [WB_ENTRIES-1:0][$bits(context_t)-1:0] entry_values;

    for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_value
      assign entry_values[i] = entry_context[i];
    end

    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   ($bits(context_t))
    ) u_written_select (
      .select (commit_write_last),
      .words  (entry_values),
      .value  (written)
    );

    assign written_gap = written.fields.trigger - written.base;

    always_comb begin
      if (written_gap[23]) begin
        saturated = '0;
      end else if (written_gap[22:GAP_BITS] != '0) begin
        saturated = '1;
      end else begin
        saturated = written_gap[GAP_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        if (commit_write_last[i]) begin
          entry_gap[i] <= saturated;
        end
      end
    end
  end else begin : g_full_gap
    for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_value
      assign entry_gap[i] = entry_context[i].fields.trigger;
    end
  end

  // Place each row's entry on its bus
  for (genvar r = 0; r < 2; r++) begin : g_bus
    context_t            selected;
    logic [WINDOW-1:0]   selected_bitmap;
    logic [GAP_BITS-1:0] selected_gap;

    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   (WORD_BITS)
    ) u_drain_select (
      .select (drain_select[r]),
      .words  (entry_words),
      .value  ({selected, selected_bitmap})
    );

    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   (GAP_BITS)
    ) u_gap_select (
      .select (drain_select[r]),
      .words  (entry_gap),
      .value  (selected_gap)
    );

    roe_context_pack #(
      .WINDOW (WINDOW)
    ) u_pack (
      .value  (selected),
      .bitmap (selected_bitmap),
      .gap    (selected_gap),
      .word   (write_data[r])
    );

    assign write_valid[r] = drain_go[r];
    assign write_bank[r] = drain_source[r][1:0];
    assign write_row[r] = drain_source[r][8:3];
  end

  // Choose next cycle's drain for each row from a rotating start. Skip the entry draining now,
  // the source now in RD, which will be in EX, the sources of the waiting issue
  // candidates, one of which will be in RD, an entry written now, and the banks those candidates
  // may read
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
        eligible[r][i] = entry_valid[i] && entry_source[i][2] == 1'(r) && !(drain_go[r] && drain_select[r][i]) && !(rd_valid && rd_source == entry_source[i]) && !candidate_held[i] && !commit_write[i] && !candidate_banks[entry_source[i][2:0]];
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
      drain_valid <= '0;
      rotation <= '0;
      commit_write_last <= '0;
      for (int r = 0; r < 2; r++) begin
        drain_select[r] <= '0;
      end
    end else begin
      entry_valid <= entry_valid & ~drained | commit_write;
      rotation <= rotation == 4'(WB_ENTRIES - 1) ? '0 : rotation + 1'b1;
      commit_write_last <= commit_write;
      for (int r = 0; r < 2; r++) begin
        drain_valid[r] <= upper_found[r] || lower_found[r];
        drain_select[r] <= chosen[r];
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
