// Source context banks

module roe_ctx_banks
  import roe_pkg::*;
(
  input  logic                    clk,
  input  logic                    sweep,
  input  logic [5:0]              sweep_row,
  input  logic                    read_enable,
  input  logic [2:0]              read_bank,
  input  logic [5:0]              read_row,
  input  logic [7:0]              candidate_banks,
  input  logic [2:0]              data_bank,
  output logic [CONTEXT_BITS-1:0] read_data,
  input  logic [1:0]              write_valid,
  input  logic [1:0][1:0]         write_bank,
  input  logic [1:0][5:0]         write_row,
  input  logic [1:0][CONTEXT_BITS-1:0] write_data
);

  logic [BANKS-1:0][CONTEXT_BITS-1:0] bank_data;
  logic [3:0][CONTEXT_BITS-1:0]       pair_data;

  logic [BANKS-1:0]      bank_ce;
  logic [BANKS-1:0]      bank_we;
  logic [BANKS-1:0][5:0] bank_addr;

  // Share each row's write bus; the sweep writes the idle bus, which carries zeros. A bank that
  // an issue candidate may read is never drained in that cycle, so its address can follow the
  // read row before the arbitration settles
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_control
    logic read_hit;
    logic write_hit;

    assign read_hit = read_enable && read_bank == 3'(b);
    assign write_hit = write_valid[b / 4] && write_bank[b / 4] == 2'(b % 4);
    assign bank_ce[b] = read_hit || write_hit || sweep;
    assign bank_we[b] = write_hit || sweep;
    assign bank_addr[b] = candidate_banks[b] ? read_row : sweep ? sweep_row : write_row[b / 4];
  end

  // North row holds banks 0 to 3, south row banks 4 to 7
  roe_sram_64x256 u_ctx_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data[0]),
    .rdata (bank_data[0])
  );

  roe_sram_64x256 u_ctx_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data[0]),
    .rdata (bank_data[1])
  );

  roe_sram_64x256 u_ctx_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data[0]),
    .rdata (bank_data[2])
  );

  roe_sram_64x256 u_ctx_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data[0]),
    .rdata (bank_data[3])
  );

  roe_sram_64x256 u_ctx_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (write_data[1]),
    .rdata (bank_data[4])
  );

  roe_sram_64x256 u_ctx_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (write_data[1]),
    .rdata (bank_data[5])
  );

  roe_sram_64x256 u_ctx_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (write_data[1]),
    .rdata (bank_data[6])
  );

  roe_sram_64x256 u_ctx_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (write_data[1]),
    .rdata (bank_data[7])
  );

  // Select within each pair, then among the pairs
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_data[p] = data_bank[0] ? bank_data[2 * p + 1] : bank_data[2 * p];
  end

  assign read_data = pair_data[data_bank[2:1]];

endmodule
