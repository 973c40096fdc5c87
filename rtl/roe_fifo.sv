// Queue with a registered head

module roe_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  parameter int KEY_LSB = 0,
  parameter int KEY_BITS = 1,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  output logic [COUNT_BITS-1:0] count,
  input  logic [KEY_BITS-1:0]   match_key,
  output logic                  match
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  logic [WIDTH-1:0]            store_data [STORE];
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [COUNT_BITS-1:0]       store_count;
  logic                        head_free;
  logic                        head_load;
  logic                        head_from_store;
  logic                        store_write;
  logic                        store_read;
  logic [WIDTH-1:0]            store_head;

  // Decide where a push lands
  assign head_free = !out_valid || pop;
  assign head_from_store = head_free && store_count != '0;
  assign head_load = head_from_store || (head_free && push);
  assign store_read = head_from_store;
  assign store_write = push && !(head_free && store_count == '0);
  assign store_head = store_data[read_pointer];
  assign count = COUNT_BITS'(out_valid) + store_count;

  // Track head and store occupancy. Next counts and pointers are formed ahead, so that a late
  // pop or push only selects among them
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] write_next;
  logic [STORE-1:0]        held;

  assign count_up = store_count + 1'b1;
  assign count_down = store_count - 1'b1;
  assign read_next = read_pointer == POINTER_BITS'(STORE - 1) ? '0 : read_pointer + 1'b1;
  assign write_next = write_pointer == POINTER_BITS'(STORE - 1) ? '0 : write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      store_count <= '0;
      held <= '0;
    end else begin
      if (head_free) begin
        out_valid <= head_load;
      end
      if (store_read) begin
        read_pointer <= read_next;
      end
      if (store_write) begin
        write_pointer <= write_next;
      end
      if (store_write && !store_read) begin
        store_count <= count_up;
      end else if (store_read && !store_write) begin
        store_count <= count_down;
      end
      for (int i = 0; i < STORE; i++) begin
        if (store_write && write_pointer == POINTER_BITS'(i)) begin
          held[i] <= 1'b1;
        end else if (store_read && read_pointer == POINTER_BITS'(i)) begin
          held[i] <= 1'b0;
        end
      end
    end
  end

  // Compare a key field of every held entry
  always_comb begin
    match = out_valid && out_data[KEY_LSB +: KEY_BITS] == match_key;
    for (int i = 0; i < STORE; i++) begin
      if (held[i] && store_data[i][KEY_LSB +: KEY_BITS] == match_key) begin
        match = 1'b1;
      end
    end
  end

  // Load the head through its own clock gate
  logic head_clk;

  roe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  // Select the head's next value without the pop, so that a late ready only opens the gate
  always_ff @(posedge head_clk) begin
    out_data <= store_count != '0 ? store_head : push_data;
  end

  // Write each store entry through its own clock gate
  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    // Open the gate of the free entry at the write pointer in every cycle, so that the enable comes from
    // registers alone. Nothing reads an entry that is not held, and a full store sees no push.
    roe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_pointer == POINTER_BITS'(i) && !held[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign store_data[i] = entry;
  end

endmodule
