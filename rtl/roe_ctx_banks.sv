// Source context banks

module roe_ctx_banks
  import roe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    sweep,
  input  logic [5:0]              sweep_row,
  input  logic                    read_enable,
  input  logic [2:0]              read_bank,
  input  logic [5:0]              read_row,
  input  logic [7:0]              candidate_banks,
  input  logic [2:0]              data_bank,
  output logic [CONTEXT_BITS-1:0] read_data,
  input  logic [1:0]              drain_valid,
  input  logic [1:0][1:0]         drain_bank,
  input  logic [1:0][5:0]         drain_row,
  input  logic [1:0][CONTEXT_BITS-1:0] drain_word,
  output logic [1:0]              stage_landed
);

  logic [BANKS-1:0][CONTEXT_BITS-1:0] bank_data;
  logic [3:0][CONTEXT_BITS-1:0]       pair_data;

  // Stage each row's write next to the row, so that its bus starts from flip-flops. A staged write
  // lands in the first cycle in which no waiting issue candidate may read its bank, which leaves the
  // single port to the read and keeps every op of its source from issuing as it lands. A new offer
  // replaces a write that could not land, so that one busy bank never holds up the row
  logic [1:0]                    stage_valid;
  logic [1:0]                    stage_hold;
  logic [1:0][1:0]               stage_bank;
  logic [1:0][5:0]               stage_row;
  logic [1:0][CONTEXT_BITS-1:0]  stage_word;

  for (genvar r = 0; r < 2; r++) begin : g_stage
    logic stage_clk;

    assign stage_landed[r] = stage_valid[r] && !candidate_banks[4 * r + stage_bank[r]];
    assign stage_hold[r] = stage_valid[r] && !stage_landed[r] && !drain_valid[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[r] <= 1'b0;
      end else if (!stage_hold[r]) begin
        stage_valid[r] <= drain_valid[r];
      end
    end

    // Load the word unless a write waits with no offer behind it. After a core reset nothing is
    // selected, so the word is zero, which is what the sweep writes
    roe_clock_gate u_gate (
      .clk         (clk),
      .enable      (!stage_hold[r]),
      .test_enable (test_enable),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_bank[r] <= drain_bank[r];
      stage_row[r] <= drain_row[r];
      stage_word[r] <= drain_word[r];
    end
  end

  logic [BANKS-1:0]      bank_ce;
  logic [BANKS-1:0]      bank_we;
  logic [BANKS-1:0][5:0] bank_addr;

  // Share each row's write bus. A bank that an issue candidate may read takes no staged write in that
  // cycle, so its address can follow the read row before the arbitration settles
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_control
    logic read_hit;
    logic write_hit;

    assign read_hit = read_enable && read_bank == 3'(b);
    assign write_hit = stage_landed[b / 4] && stage_bank[b / 4] == 2'(b % 4);
    assign bank_ce[b] = read_hit || write_hit || sweep;
    assign bank_we[b] = write_hit || sweep;
    assign bank_addr[b] = candidate_banks[b] ? read_row : sweep ? sweep_row : stage_row[b / 4];
  end

  // North row holds banks 0 to 3, south row banks 4 to 7
  roe_sram_64x256 u_ctx_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (stage_word[0]),
    .rdata (bank_data[0])
  );

  roe_sram_64x256 u_ctx_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (stage_word[0]),
    .rdata (bank_data[1])
  );

  roe_sram_64x256 u_ctx_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (stage_word[0]),
    .rdata (bank_data[2])
  );

  roe_sram_64x256 u_ctx_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (stage_word[0]),
    .rdata (bank_data[3])
  );

  roe_sram_64x256 u_ctx_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (stage_word[1]),
    .rdata (bank_data[4])
  );

  roe_sram_64x256 u_ctx_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (stage_word[1]),
    .rdata (bank_data[5])
  );

  roe_sram_64x256 u_ctx_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (stage_word[1]),
    .rdata (bank_data[6])
  );

  roe_sram_64x256 u_ctx_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (stage_word[1]),
    .rdata (bank_data[7])
  );

  // Select within each pair, then among the pairs
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_data[p] = data_bank[0] ? bank_data[2 * p + 1] : bank_data[2 * p];
  end

  assign read_data = pair_data[data_bank[2:1]];

endmodule
