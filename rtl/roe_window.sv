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

  // Operation in FZ, and the park triggers that write-back may compare next
  output logic              fz_valid,
  output op_t               fz_op,
  input  psn_t              ahead_trigger,
  input  psn_t              remainder_trigger,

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
  output logic              wb_hit_two,
  output psn_t              wb_park_trigger,
  output logic              wb_newest_inside,
  output logic              wb_newest_behind,
  output logic              wb_stored_reached,
  output logic              wb_older_reached,
  output logic              wb_remainder_reached
);

  // FZ stage registers
  logic [WINDOW-1:0] fz_bitmap;
  logic [WINDOW-1:0] fz_onehot;
  logic [WINDOW-1:0] fz_below;
  logic [8:0]        fz_base_low;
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
  logic              wb_zero_near;
  logic [8:0]        wb_zero_low;
  logic [9:0]        wb_zero_distance;
  logic [9:0]        wb_stored_trigger;
  logic [9:0]        wb_older_trigger;
  logic [9:0]        wb_remainder_trigger;

  // Keep a trigger's distance from the new PSN at index 0 as a behind flag, a near flag and its
  // low 8 bits; the trigger is reached when it is behind, or near and at most the new index
  function automatic logic [9:0] trigger_compact(input psn_t distance);
    return {distance[23], distance[22:8] == '0, distance[7:0]};
  endfunction

  function automatic logic trigger_reached(input logic [9:0] compact, input logic [7:0] index);
    return compact[9] || compact[8] && compact[7:0] <= index;
  endfunction

  // Keep the new base as the PSN that sits at index 0 plus the new base index, so that each user
  // adds the index in its own sum instead of waiting for an extra adder in FZ. The upper bits
  // of each sum are ready incremented, and the carry of the low byte selects them
  psn_t        wb_offset_prior;
  logic [15:0] wb_offset_high_next;
  logic [15:0] wb_prior_high_next;
  logic [8:0]  new_low;
  logic [8:0]  delivered_low;

  assign new_low = 9'(wb_offset_base[7:0]) + 9'(wb_new_index);
  assign delivered_low = 9'(wb_offset_prior[7:0]) + 9'(wb_new_index);
  assign wb_new_base = {new_low[8] ? wb_offset_high_next : wb_offset_base[23:8], new_low[7:0]};
  assign wb_last_delivered = {delivered_low[8] ? wb_prior_high_next : wb_offset_prior[23:8], delivered_low[7:0]};

  // Restore the park trigger of a bank word from a short gap
  localparam int GAP_BITS = gap_bits(WINDOW);

  context_t stored;
  logic     init;

  always_comb begin
    stored = ex_stored;
    if (ex_from_bank && GAP_BITS < 24) begin
      stored.fields.trigger = ex_stored.base + ex_stored.fields.trigger;
    end
  end

  assign init = ex_op.kind == OP_INIT;

  // Take the op ahead with the op two ahead's advance applied, else the op two ahead, else the
  // stored copy. The base comes from the op two ahead whenever it is of the same source. An init
  // starts a fresh window, which is applied last because an init never has a source op ahead
  logic              from_two;
  logic              from_ahead;
  logic [WINDOW-1:0] version_bitmap;
  logic [7:0]        version_index;

  assign from_two = ex_hit_two;
  assign from_ahead = ex_hit_ahead && !ex_hit_two;

  always_comb begin
    if (ex_hit_ahead) begin
      version_bitmap = (fz_bitmap | fz_onehot) & ~(ex_hit_two ? wb_bypass : '0);
    end else if (from_two) begin
      version_bitmap = wb_committed;
    end else if (init) begin
      version_bitmap = '0;
    end else begin
      version_bitmap = ex_stored_bitmap;
    end
    if (from_two) begin
      version_index = wb_new_index;
    end else if (from_ahead) begin
      version_index = fz_index;
    end else if (init) begin
      version_index = '0;
    end else begin
      version_index = stored.index;
    end
  end

  // Classify against each possible version in parallel, then select. A version from an op
  // ahead is measured from the PSN at its index 0 (e = d + index), which needs no add of the
  // index, and d < W then reads e from the index up to the index + W. Behind means d >= 2^23
  function automatic logic behind_offset(input psn_t offset_distance, input logic [7:0] index);
    return offset_distance[23] ^ (offset_distance[22:9] == '0 && offset_distance[8:0] < 9'(index));
  endfunction

  // Test e < 2^9 by comparing the upper PSN bits with those of the offset, or of the offset plus
  // one when the low bits borrow, which is shallower than the full subtraction
  function automatic logic near_offset(input psn_t psn, input psn_t offset);
    logic [9:0] low;
    low = {1'b0, psn[8:0]} - {1'b0, offset[8:0]};
    return low[9] ? psn[23:9] == offset[23:9] + 1'b1 : psn[23:9] == offset[23:9];
  endfunction

  function automatic logic window_range(input logic near, input logic [8:0] low, input logic [7:0] index);
    return near && low >= 9'(index) && low < 9'(index) + 9'(WINDOW);
  endfunction

  psn_t        two_offset_distance;
  psn_t        ahead_offset_distance;
  psn_t        stored_distance;
  logic        two_behind;
  logic        ahead_behind;
  logic        in_window;
  logic        behind;
  logic [8:0]  unwrapped;
  logic [2*WINDOW-1:0] decoded;
  logic [WINDOW-1:0] onehot;
  logic [WINDOW-1:0] below;

  assign two_offset_distance = ex_op.packet.psn - wb_offset_base;
  assign ahead_offset_distance = ex_op.packet.psn - fz_back_base;
  assign stored_distance = ex_op.packet.psn - stored.base;
  assign two_behind = behind_offset(two_offset_distance, wb_new_index);
  assign ahead_behind = behind_offset(ahead_offset_distance, fz_index);

  // Select the bit position before it is reduced mod W; the decode then folds the upper window
  // onto the lower, which keeps the compare and subtract of the reduction off the path
  always_comb begin
    if (from_two) begin
      in_window = window_range(near_offset(ex_op.packet.psn, wb_offset_base), two_offset_distance[8:0], wb_new_index);
      behind = two_behind;
      unwrapped = two_offset_distance[8:0];
    end else if (from_ahead) begin
      in_window = window_range(near_offset(ex_op.packet.psn, fz_back_base), ahead_offset_distance[8:0], fz_index);
      behind = ahead_behind;
      unwrapped = ahead_offset_distance[8:0];
    end else begin
      in_window = window_range(near_offset(ex_op.packet.psn, stored.base), stored_distance[8:0], '0);
      behind = stored_distance[23];
      unwrapped = 9'(stored.index) + 9'(stored_distance[7:0]);
    end
  end

  always_comb begin
    for (int j = 0; j < 2 * WINDOW; j++) begin
      decoded[j] = unwrapped == 9'(j);
    end
    for (int i = 0; i < WINDOW; i++) begin
      onehot[i] = op_classifies(ex_op.kind, ex_op.drop) && in_window && (decoded[i] || decoded[i + WINDOW]);
      below[i] = 8'(i) < version_index;
    end
  end

  // Form the PSN at index 0 of the version, one window later, and the low bits of its base
  psn_t       back_base;
  psn_t       wrap_base;
  logic [8:0] base_low;

  always_comb begin
    if (from_two) begin
      back_base = wb_offset_base;
      wrap_base = wb_offset_base + psn_t'(WINDOW);
      base_low = wb_offset_base[8:0] + 9'(wb_new_index);
    end else if (from_ahead) begin
      back_base = fz_back_base;
      wrap_base = fz_wrap_base;
      base_low = fz_base_low;
    end else if (init) begin
      back_base = ex_op.packet.psn;
      wrap_base = ex_op.packet.psn + psn_t'(WINDOW);
      base_low = ex_op.packet.psn[8:0];
    end else begin
      back_base = stored.base - psn_t'(stored.index);
      wrap_base = stored.base + psn_t'(9'(WINDOW) - 9'(stored.index));
      base_low = stored.base[8:0];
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
    fz_base_low <= base_low;
    fz_index <= version_index;
    fz_back_base <= back_base;
    fz_wrap_base <= wrap_base;
    fz_in_window <= in_window;
    fz_behind <= behind;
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
  psn_t              zero_prior_back;
  psn_t              zero_prior_wrap;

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

  assign upper_found = !(&upper_bits);
  assign lower_found = !(&merged);
  assign zero_position = upper_found ? upper_position : lower_found ? lower_position : fz_index;
  assign zero_base = upper_found ? fz_back_base : fz_wrap_base;
  assign zero_prior_back = fz_back_base - 1'b1;
  assign zero_prior_wrap = fz_wrap_base - 1'b1;
  assign zero_prior = upper_found ? zero_prior_back : zero_prior_wrap;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      commit_mask[i] = upper_run[i] && !fz_below[i] || !upper_found && lower_run[i] && fz_below[i];
    end
  end

  // Measure the PSN and the park triggers that write-back compares from the new PSN at index 0,
  // so that write-back only compares the low bits with the new index. Each is subtracted from
  // the version's PSN at index 0 alone, and the form one window later is derived from the low
  // bits, so that the late first-zero result only selects
  function automatic logic [9:0] wrapped_low(input psn_t back_distance);
    logic       borrow;
    logic [8:0] low;
    logic       near;
    borrow = back_distance[8:0] < 9'(WINDOW);
    low = back_distance[8:0] - 9'(WINDOW);
    near = borrow ? back_distance[23:9] == 15'd1 : back_distance[23:9] == '0;
    return {near, low};
  endfunction

  function automatic logic [9:0] wrapped_trigger(input psn_t back_distance);
    logic       borrow;
    logic [8:0] low;
    logic       behind;
    logic       near;
    borrow = back_distance[8:0] < 9'(WINDOW);
    low = back_distance[8:0] - 9'(WINDOW);
    behind = back_distance[23] ^ (borrow && back_distance[22:9] == '0);
    near = !low[8] && (borrow ? back_distance[22:9] == 14'd1 : back_distance[22:9] == '0);
    return {behind, near, low[7:0]};
  endfunction

  psn_t       zero_back_distance;
  psn_t       stored_back_distance;
  psn_t       ahead_back_distance;
  psn_t       remainder_back_distance;
  logic [9:0] zero_wrapped;

  assign zero_back_distance = fz_op.packet.psn - fz_back_base;
  assign stored_back_distance = fz_fields.trigger - fz_back_base;
  assign ahead_back_distance = ahead_trigger - fz_back_base;
  assign remainder_back_distance = remainder_trigger - fz_back_base;
  assign zero_wrapped = wrapped_low(zero_back_distance);

  // Form the bypass mask from the same-source op ahead's new base index, or from the version's
  logic [8:0]        lag;
  logic [WINDOW-1:0] ahead_below;
  logic [WINDOW-1:0] cleared_ahead;
  logic [WINDOW-1:0] bypass;

  assign lag = wb_offset_base[8:0] + 9'(wb_new_index) - fz_base_low;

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
    wb_offset_high_next <= upper_found ? fz_back_base[23:8] + 1'b1 : fz_wrap_base[23:8] + 1'b1;
    wb_prior_high_next <= upper_found ? zero_prior_back[23:8] + 1'b1 : zero_prior_wrap[23:8] + 1'b1;
    wb_in_window <= fz_in_window;
    wb_duplicate <= duplicate;
    wb_behind <= fz_behind;
    wb_fields <= fz_fields;
    wb_hit_ahead <= fz_hit_ahead;
    wb_hit_two <= fz_hit_two;
    wb_park_trigger <= fz_op.packet.psn - psn_t'(WINDOW - 1);
    wb_zero_near <= upper_found ? zero_back_distance[23:9] == '0 : zero_wrapped[9];
    wb_zero_low <= upper_found ? zero_back_distance[8:0] : zero_wrapped[8:0];
    wb_zero_distance <= upper_found ? trigger_compact(zero_back_distance) : wrapped_trigger(zero_back_distance);
    wb_stored_trigger <= upper_found ? trigger_compact(stored_back_distance) : wrapped_trigger(stored_back_distance);
    wb_older_trigger <= upper_found ? trigger_compact(ahead_back_distance) : wrapped_trigger(ahead_back_distance);
    wb_remainder_trigger <= upper_found ? trigger_compact(remainder_back_distance) : wrapped_trigger(remainder_back_distance);
  end

  // Judge at write-back whether the PSN lies in the newest window, and whether each park trigger
  // has been reached by the new base
  assign wb_newest_inside = wb_zero_near && wb_zero_low >= 9'(wb_new_index) && wb_zero_low < 9'(wb_new_index) + 9'(WINDOW);

  // Judge the PSN behind the newest base, since the version's base lags it by the advance of
  // the ops ahead; the borrow of the index flips the sign only when the upper bits are zero
  assign wb_newest_behind = wb_zero_distance[9] ^ (wb_zero_distance[8] && wb_zero_distance[7:0] < wb_new_index);
  assign wb_stored_reached = trigger_reached(wb_stored_trigger, wb_new_index);
  assign wb_older_reached = trigger_reached(wb_older_trigger, wb_new_index);
  assign wb_remainder_reached = trigger_reached(wb_remainder_trigger, wb_new_index);

endmodule
