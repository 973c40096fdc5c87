// Window execute and first-zero stages

module roe_window
  import roe_pkg::*;
#(
  parameter int WINDOW = roe_pkg::WINDOW
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // Operation in EX
  input  logic              ex_valid,
  input  op_t               ex_op,
  input  context_t          ex_stored,
  input  logic [WINDOW-1:0] ex_stored_bitmap,
  input  logic              ex_from_bank,
  input  logic              ex_hit_ahead,
  input  logic              ex_hit_two,

  // Operation in FZ
  output logic              fz_valid,
  output op_t               fz_op,

  // Operation in WB
  output logic              wb_valid,
  output op_t               wb_op,
  output logic [WINDOW-1:0] wb_committed,
  output psn_t              wb_offset_base,
  output psn_t              wb_new_base,
  output logic [7:0]        wb_new_index,
  output psn_t              wb_last_delivered,
  output logic              wb_in_window,
  output logic              wb_duplicate,
  output logic              wb_behind,
  output commit_fields_t    wb_fields,
  output logic              wb_hit_ahead,
  output logic              wb_hit_two
);

  // FZ stage registers
  logic [WINDOW-1:0] fz_bitmap;
  logic [WINDOW-1:0] fz_onehot;
  logic [WINDOW-1:0] fz_below;
  psn_t              fz_base;
  logic [7:0]        fz_index;
  psn_t              fz_back_base;
  psn_t              fz_wrap_base;
  logic              fz_in_window;
  logic              fz_behind;
  commit_fields_t    fz_fields;
  logic              fz_hit_ahead;
  logic              fz_hit_two;

  // WB stage registers not driven to ports
  logic [WINDOW-1:0] wb_bypass;

  // Keep the new base as the PSN that sits at index 0 plus the new base index, so that each user
  // adds the index in its own sum instead of waiting for an extra adder in FZ
  psn_t wb_offset_prior;

  assign wb_new_base = wb_offset_base + psn_t'(wb_new_index);
  assign wb_last_delivered = wb_offset_prior + psn_t'(wb_new_index);

  // Restore the upper bits of a short park trigger from the base, and start a fresh window for an init
  localparam int TRIGGER_BITS = CONTEXT_BITS - WINDOW - 52 < 24 ? CONTEXT_BITS - WINDOW - 52 : 24;

  context_t          stored;
  logic [WINDOW-1:0] stored_bitmap;
  psn_t              stored_trigger;

  if (TRIGGER_BITS < 24) begin : g_short_trigger
    logic [TRIGGER_BITS-1:0] gap;

    assign gap = ex_stored.fields.trigger[TRIGGER_BITS-1:0] - ex_stored.base[TRIGGER_BITS-1:0];
    assign stored_trigger = ex_from_bank ? ex_stored.base + psn_t'(gap) : ex_stored.fields.trigger;
  end else begin : g_full_trigger
    assign stored_trigger = ex_stored.fields.trigger;
  end

  always_comb begin
    stored = ex_stored;
    stored_bitmap = ex_stored_bitmap;
    stored.fields.trigger = stored_trigger;
    if (ex_op.kind == OP_INIT) begin
      stored_bitmap = '0;
      stored.base = ex_op.packet.psn;
      stored.index = '0;
    end
  end

  // Take the op ahead with the op two ahead's advance applied, else the op two ahead, else the stored copy
  logic              correct;
  logic              from_ahead;
  logic              from_two;
  logic [WINDOW-1:0] version_bitmap;
  psn_t              version_base;
  logic [7:0]        version_index;

  assign correct = ex_hit_ahead && ex_hit_two;
  assign from_ahead = ex_hit_ahead && !ex_hit_two;
  assign from_two = ex_hit_two;

  always_comb begin
    if (ex_hit_ahead) begin
      version_bitmap = (fz_bitmap | fz_onehot) & ~(correct ? wb_bypass : '0);
    end else if (from_two) begin
      version_bitmap = wb_committed;
    end else begin
      version_bitmap = stored_bitmap;
    end

    if (from_two) begin
      version_base = wb_new_base;
      version_index = wb_new_index;
    end else if (from_ahead) begin
      version_base = fz_base;
      version_index = fz_index;
    end else begin
      version_base = stored.base;
      version_index = stored.index;
    end
  end

  // Classify against each possible version in parallel, then select; the distance to the op
  // two ahead's new base is formed from its old base and advance in one subtraction
  function automatic logic [7:0] wrap_index(input logic [8:0] value);
    return value >= 9'(WINDOW) ? 8'(value - 9'(WINDOW)) : value[7:0];
  endfunction

  psn_t        ahead_distance;
  psn_t        two_distance;
  psn_t        stored_distance;
  logic [7:0]  ahead_position;
  logic [7:0]  two_position;
  logic [7:0]  stored_position;
  psn_t        distance;
  logic        in_window;
  logic [7:0]  position;
  logic [WINDOW-1:0] onehot;
  logic [WINDOW-1:0] below;

  assign ahead_distance = ex_op.packet.psn - fz_base;
  assign two_distance = ex_op.packet.psn - wb_offset_base - psn_t'(wb_new_index);
  assign stored_distance = ex_op.packet.psn - stored.base;
  assign ahead_position = wrap_index(9'(fz_index) + 9'(ahead_distance[7:0]));
  assign two_position = wrap_index(9'(wb_new_index) + 9'(two_distance[7:0]));
  assign stored_position = wrap_index(9'(stored.index) + 9'(stored_distance[7:0]));

  always_comb begin
    if (from_two) begin
      distance = two_distance;
      position = two_position;
    end else if (from_ahead) begin
      distance = ahead_distance;
      position = ahead_position;
    end else begin
      distance = stored_distance;
      position = stored_position;
    end
  end

  assign in_window = distance < psn_t'(WINDOW);

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      onehot[i] = op_classifies(ex_op.kind, ex_op.drop) && in_window && position == 8'(i);
      below[i] = 8'(i) < version_index;
    end
  end

  // Register EX results
  logic fz_clk;

  roe_clock_gate u_fz_gate (
    .clk         (clk),
    .enable      (ex_valid),
    .test_enable (test_enable),
    .gclk        (fz_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fz_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      fz_valid <= ex_valid;
      wb_valid <= fz_valid;
    end
  end

  always_ff @(posedge fz_clk) begin
    fz_op <= ex_op;
    fz_bitmap <= version_bitmap;
    fz_onehot <= onehot;
    fz_below <= below;
    fz_base <= version_base;
    fz_index <= version_index;
    fz_back_base <= version_base - psn_t'(version_index);
    fz_wrap_base <= version_base + psn_t'(WINDOW) - psn_t'(version_index);
    fz_in_window <= in_window;
    fz_behind <= distance[23];
    fz_fields <= stored.fields;
    fz_hit_ahead <= ex_hit_ahead;
    fz_hit_two <= ex_hit_two;
  end

  // Merge the bit and find the first zero at or after the base index, wrapping once
  logic [WINDOW-1:0] merged;
  logic [WINDOW-1:0] upper_bits;
  logic [WINDOW-1:0] upper_run;
  logic [WINDOW-1:0] lower_run;
  logic              upper_found;
  logic [7:0]        upper_position;
  logic              lower_found;
  logic [7:0]        lower_position;
  logic [WINDOW-1:0] commit_mask;
  logic              duplicate;

  assign merged = fz_bitmap | fz_onehot;
  assign duplicate = (fz_bitmap & fz_onehot) != '0;
  assign upper_bits = merged | fz_below;

  roe_prefix_and #(
    .WIDTH (WINDOW)
  ) u_upper_run (
    .bits   (upper_bits),
    .prefix (upper_run)
  );

  roe_prefix_and #(
    .WIDTH (WINDOW)
  ) u_lower_run (
    .bits   (merged),
    .prefix (lower_run)
  );

  // Mark the first zero of each run and encode it as balanced ORs, and pick the PSN at index 0
  // for that run
  function automatic logic [WINDOW-1:0] index_bit_mask(input int bit_number);
    logic [WINDOW-1:0] mask;
    for (int i = 0; i < WINDOW; i++) begin
      mask[i] = ((i >> bit_number) & 1) == 1;
    end
    return mask;
  endfunction

  logic [WINDOW-1:0] upper_zero;
  logic [WINDOW-1:0] lower_zero;
  logic [7:0]        zero_position;
  psn_t              zero_base;
  psn_t              zero_prior;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      upper_zero[i] = !upper_bits[i] && (i == 0 || upper_run[i == 0 ? 0 : i - 1]);
      lower_zero[i] = !merged[i] && (i == 0 || lower_run[i == 0 ? 0 : i - 1]);
    end
    for (int k = 0; k < 8; k++) begin
      upper_position[k] = |(upper_zero & index_bit_mask(k));
      lower_position[k] = |(lower_zero & index_bit_mask(k));
    end
  end

  assign upper_found = !upper_run[WINDOW-1];
  assign lower_found = !lower_run[WINDOW-1];
  assign zero_position = upper_found ? upper_position : lower_found ? lower_position : fz_index;
  assign zero_base = upper_found ? fz_back_base : fz_wrap_base;
  assign zero_prior = upper_found ? fz_back_base - 1'b1 : fz_wrap_base - 1'b1;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      commit_mask[i] = upper_run[i] && !fz_below[i] || !upper_found && lower_run[i] && fz_below[i];
    end
  end

  // Form the bypass mask from the same-source op ahead's new base index, or from the version's
  logic [8:0]        lag;
  logic [WINDOW-1:0] ahead_below;
  logic [WINDOW-1:0] cleared_ahead;
  logic [WINDOW-1:0] bypass;

  assign lag = wb_offset_base[8:0] + 9'(wb_new_index) - fz_base[8:0];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      ahead_below[i] = 8'(i) < wb_new_index;
    end
    if (wb_new_index > fz_index) begin
      cleared_ahead = ~fz_below & ahead_below;
    end else if (wb_new_index < fz_index) begin
      cleared_ahead = ~fz_below | ahead_below;
    end else if (lag == 9'(WINDOW)) begin
      cleared_ahead = '1;
    end else begin
      cleared_ahead = '0;
    end
    bypass = commit_mask & ~(fz_hit_ahead ? cleared_ahead : '0);
  end

  // Register FZ results
  logic wb_clk;

  roe_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (fz_valid),
    .test_enable (test_enable),
    .gclk        (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_op <= fz_op;
    wb_committed <= merged & ~commit_mask;
    wb_bypass <= bypass;
    wb_new_index <= zero_position;
    wb_offset_base <= zero_base;
    wb_offset_prior <= zero_prior;
    wb_in_window <= fz_in_window;
    wb_duplicate <= duplicate;
    wb_behind <= fz_behind;
    wb_fields <= fz_fields;
    wb_hit_ahead <= fz_hit_ahead;
    wb_hit_two <= fz_hit_two;
  end

endmodule
