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

  // Drain one of the two entries chosen last cycle for each row, which sit in different banks,
  // skipping any bank that a waiting issue candidate could read. The choice already skipped the
  // sources that are now in RD and EX
  logic [1:0]            first_valid;
  logic [WB_ENTRIES-1:0] first_select [2];
  source_t               first_source [2];
  logic [1:0]            second_valid;
  logic [WB_ENTRIES-1:0] second_select [2];
  source_t               second_source [2];
  logic [1:0]            first_go;
  logic [1:0]            second_go;
  logic [1:0]            drain_fire;
  logic [WB_ENTRIES-1:0] drain_select [2];
  source_t               drain_source [2];
  logic [WB_ENTRIES-1:0] drained;

  for (genvar r = 0; r < 2; r++) begin : g_candidate
    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   (9)
    ) u_first_source (
      .select (first_select[r]),
      .words  (entry_sources),
      .value  (first_source[r])
    );

    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   (9)
    ) u_second_source (
      .select (second_select[r]),
      .words  (entry_sources),
      .value  (second_source[r])
    );
  end

  always_comb begin
    drained = '0;
    for (int r = 0; r < 2; r++) begin
      first_go[r] = first_valid[r] && !candidate_banks[first_source[r][2:0]];
      second_go[r] = second_valid[r] && !candidate_banks[second_source[r][2:0]];
      drain_fire[r] = first_go[r] || second_go[r];
      drain_select[r] = first_go[r] ? first_select[r] : second_select[r];
      drain_source[r] = first_go[r] ? first_source[r] : second_source[r];
      if (drain_fire[r]) begin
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

  // Place each row's entry on its bus
  for (genvar r = 0; r < 2; r++) begin : g_bus
    context_t          selected;
    logic [WINDOW-1:0] selected_bitmap;

    roe_select #(
      .ENTRIES (WB_ENTRIES),
      .WIDTH   (WORD_BITS)
    ) u_drain_select (
      .select (drain_select[r]),
      .words  (entry_words),
      .value  ({selected, selected_bitmap})
    );

    roe_context_pack #(
      .WINDOW (WINDOW)
    ) u_pack (
      .value  (selected),
      .bitmap (selected_bitmap),
      .word   (write_data[r])
    );

    assign write_valid[r] = drain_fire[r];
    assign write_bank[r] = drain_source[r][1:0];
    assign write_row[r] = drain_source[r][8:3];
  end

  // Choose next cycle's drains for each row: the lowest entry of each bank, then the first two
  // banks that have one, counting from a rotating start. Skip last cycle's choices, which may
  // drain now, the source now in RD, which will be in EX, and the sources of the waiting issue
  // candidates, one of which will be in RD
  logic [1:0]            rotation;
  logic [WB_ENTRIES-1:0] eligible [2];
  logic [WB_ENTRIES-1:0] bank_lowest [2][4];
  logic [3:0]            bank_any [2];
  logic [WB_ENTRIES-1:0] chosen_first [2];
  logic [WB_ENTRIES-1:0] chosen_second [2];
  logic [1:0]            chosen_count [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        eligible[r][i] = entry_valid[i] && entry_source[i][2] == 1'(r) && !first_select[r][i] && !second_select[r][i] && !(rd_valid && rd_source == entry_source[i]) && !candidate_held[i];
      end
      for (int k = 0; k < 4; k++) begin
        bank_lowest[r][k] = '0;
        for (int i = WB_ENTRIES - 1; i >= 0; i--) begin
          if (eligible[r][i] && entry_source[i][1:0] == 2'(k)) begin
            bank_lowest[r][k] = WB_ENTRIES'(1) << i;
          end
        end
        bank_any[r][k] = bank_lowest[r][k] != '0;
      end
      chosen_first[r] = '0;
      chosen_second[r] = '0;
      chosen_count[r] = '0;
      for (int p = 0; p < 4; p++) begin
        if (bank_any[r][rotation + 2'(p)] && chosen_count[r] == 2'd1) begin
          chosen_second[r] = bank_lowest[r][rotation + 2'(p)];
          chosen_count[r] = 2'd2;
        end
        if (bank_any[r][rotation + 2'(p)] && chosen_count[r] == 2'd0) begin
          chosen_first[r] = bank_lowest[r][rotation + 2'(p)];
          chosen_count[r] = 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      first_valid <= '0;
      second_valid <= '0;
      rotation <= '0;
      for (int r = 0; r < 2; r++) begin
        first_select[r] <= '0;
        second_select[r] <= '0;
      end
    end else begin
      entry_valid <= entry_valid & ~drained | commit_write;
      rotation <= rotation + 1'b1;
      for (int r = 0; r < 2; r++) begin
        first_valid[r] <= chosen_first[r] != '0;
        second_valid[r] <= chosen_second[r] != '0;
        first_select[r] <= chosen_first[r];
        second_select[r] <= chosen_second[r];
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
