// Fretwork-ROE top-level testbench

module fretwork_roe_tb;
  import roe_ref_pkg::*;

  // The window width follows the RTL package unless a build sets ROE_WINDOW.
`ifdef ROE_WINDOW
  parameter int WINDOW = `ROE_WINDOW;
`else
  parameter int WINDOW = roe_pkg::WINDOW;
`endif

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RESET_MIN_NS = 8 * RING_PERIOD_NS;
  localparam real DRIVE_NS = 0.1;
  localparam real RING_DRIVE_NS = 0.5;
  localparam longint RUN_LIMIT_CYCLES = 4000000;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int LATENCY_LIMIT = 8;
  localparam int DELIVERY_DEPTH = 8;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tick = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic dlv_valid;
  logic dlv_ready = 1'b1;
  logic [63:0] dlv_data;
  logic rsd_valid;
  logic rsd_ready = 1'b1;
  logic [63:0] rsd_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  fretwork_roe dut (
    .clk(clk),
    .rst_n(rst_n),
    .tick(tick),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .dlv_valid(dlv_valid),
    .dlv_ready(dlv_ready),
    .dlv_data(dlv_data),
    .rsd_valid(rsd_valid),
    .rsd_ready(rsd_ready),
    .rsd_data(rsd_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state

  string test_name = "";
  int seed = 1;
  int passes = 1;
  int verbose = 0;
  real clk_period_ns = 0.888889;
  real clk_stretch_ns = 0.0;
  real ring_stretch_ns = 0.0;
  bit scan_shifting = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint ticks = 0;
  longint last_progress = 0;
  longint bench_start_cycle = 0;
  bit bench_running = 1'b0;
  bit [63:0] rng_state = 64'h9E3779B97F4A7C15;
  roe_ref_model model;

  // Failure and random numbers

  function automatic void fail(string message);
    $display("[%0d] %s: MISMATCH %s", cycle, test_name, message);
    $display("BENCH FAIL");
    $fatal(1, "%s failed", test_name);
  endfunction

  function automatic void seed_random(int value);
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(value) * 64'hD1B54A32D192ED03);
    void'(random32());
  endfunction

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return 32'((rng_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Clocks

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.888889;
    high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(clk_period_ns - high_ns + clk_stretch_ns);
    end
  end

  // start the ring clock off the core edges
  initial begin
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 + ring_stretch_ns);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Configuration as the core holds it

  int cfg_ctrl = CTRL_RESET;
  int cfg_ctrl_other = CTRL_RESET;
  bit cfg_settled = 1'b1;
  int cfg_timeout = NACK_TIMEOUT_RESET;
  int timeout_floor = NACK_TIMEOUT_RESET;
  longint nack_off_since = -1;

  function automatic bit receive_maybe_off();
    return !cfg_ctrl[0] || (!cfg_settled && !cfg_ctrl_other[0]);
  endfunction

  function automatic bit park_maybe_off();
    return !cfg_ctrl[1] || (!cfg_settled && !cfg_ctrl_other[1]);
  endfunction

  // Descriptor bookkeeping

  typedef struct {
    int source;
    int psn;
    int opcode;
    int handle;
    int gap;
    int expect_status;
    int expect_field;
    int latency_limit;
    bit old_only;
    logic [66:0] parser;
  } send_item_t;

  typedef struct {
    int source;
    int psn;
    int opcode;
    int handle;
    longint accept_cycle;
    longint accept_tick;
    int expect_status;
    int expect_field;
    int latency_limit;
    bit receive_off;
    bit receive_off_sure;
    bit park_off;
    bit park_full;
    bit init_drop;
    bit old_only;
    bit measured;
  } desc_entry_t;

  typedef struct {
    int base;
    longint tick;
    longint entered;
    longint left;
  } base_epoch_t;

  typedef struct {
    int source;
    int psn;
    longint seen_cycle;
    longint seen_tick;
  } request_t;

  send_item_t send_queue[$];
  send_item_t handle_info[int];
  desc_entry_t outstanding[int];
  int psn_inflight[longint];
  int outstanding_of[SOURCES];
  int tx_next[SOURCES];
  int sent_max[SOURCES];
  bit sent_any[SOURCES];
  bit init_pending[SOURCES];
  bit init_switched[SOURCES];
  bit init_ok_seen[SOURCES];
  longint init_ok_cycle[SOURCES];
  int init_psn_of[SOURCES];
  longint init_tick_of[SOURCES];
  longint last_accept_tick[SOURCES];
  longint first_request_tick[SOURCES];
  int last_request_psn[SOURCES];
  base_epoch_t base_history[SOURCES][$];
  request_t pending_requests[$];
  longint last_request_tick[SOURCES];
  longint last_request_cycle[SOURCES];
  int requests_of[SOURCES];
  longint request_tick_of[SOURCES];
  int next_handle = 0;
  bit park_full_mode = 1'b0;
  bit park_margin = 1'b1;
  bit auto_resend = 1'b0;
  bit spacing_check = 1'b1;
  longint accepted_total = 0;
  longint records_total = 0;
  longint requests_total = 0;
  longint last_rsd_stall = -1;
  longint rsd_stall_run = 0;
  longint rsd_empty_ticks = 0;
  longint rsd_empty_cycle = 0;
  longint request_entry_ticks[SOURCES];
  longint request_entry_cycle[SOURCES];

  // Counts after each record since the last core reset, for the counter reads during traffic
  longint dup_after[$];
  longint drop_after[$];
  real last_record_time = -1.0;

  typedef struct {
    int address;
    longint value;
    longint first;
    longint last;
  } counter_read_t;

  counter_read_t counter_reads[$];

  // measurement window
  bit measuring = 1'b0;
  longint measure_accepted = 0;
  int measure_latency = 0;

  function automatic longint psn_key(int source, int psn);
    return (longint'(source) << 24) | longint'(psn & PSN_MASK);
  endfunction

  function automatic int inflight(int source, int psn);
    longint key;
    key = psn_key(source, psn);
    return psn_inflight.exists(key) ? psn_inflight[key] : 0;
  endfunction

  function automatic int alloc_handle();
    do
      next_handle = (next_handle + 1) & 20'hFFFFF;
    while (handle_info.exists(next_handle));
    return next_handle;
  endfunction

  // queue one descriptor for the driver
  function automatic int push_desc(int source, int psn, int gap = 0, int expect_status = -1,
                                   int expect_field = -1, int latency_limit = 0, bit far = 1'b0);
    send_item_t item;
    longint key;
    item.source = source;
    item.psn = psn & PSN_MASK;
    item.opcode = random_range(0, 255);
    item.handle = alloc_handle();
    item.gap = gap;
    item.expect_status = expect_status;
    item.expect_field = expect_field;
    item.latency_limit = latency_limit;
    item.old_only = 1'b0;
    item.parser = {random32(), random32(), 3'(random32())};
    handle_info[item.handle] = item;
    send_queue.push_back(item);
    key = psn_key(source, item.psn);
    psn_inflight[key] = inflight(source, item.psn) + 1;
    if (!far && !psn_after(tx_next[source], item.psn))
      tx_next[source] = psn_add(item.psn, 1);
    return item.handle;
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  function automatic void on_accept(logic [127:0] data);
    desc_entry_t entry;
    send_item_t item;
    entry.source = int'(data[8:0]);
    entry.psn = int'(data[32:9]);
    entry.opcode = int'(data[40:33]);
    entry.handle = int'(data[60:41]);
    if (!handle_info.exists(entry.handle))
      fail($sformatf("bench accepted an unknown handle %0d", entry.handle));
    if (outstanding.exists(entry.handle))
      fail($sformatf("bench sent handle %0d twice", entry.handle));
    item = handle_info[entry.handle];
    entry.accept_cycle = cycle;
    entry.accept_tick = ticks;
    entry.expect_status = item.expect_status;
    entry.expect_field = item.expect_field;
    entry.latency_limit = item.latency_limit;
    entry.receive_off = receive_maybe_off();
    entry.receive_off_sure = cfg_settled && !cfg_ctrl[0];
    entry.park_off = park_maybe_off();
    entry.park_full = park_full_mode || (park_margin && outstanding.num() >= PARK_ENTRIES);
    entry.init_drop = init_pending[entry.source];
    entry.old_only = item.old_only;
    entry.measured = measuring;
    if (verbose > 1)
      $display("[%0d] descriptor source %0d PSN 0x%06x handle %0d", cycle, entry.source, entry.psn, entry.handle);
    outstanding[entry.handle] = entry;
    outstanding_of[entry.source]++;
    last_accept_tick[entry.source] = ticks;
    if (!sent_any[entry.source] || psn_after(entry.psn, sent_max[entry.source]))
      sent_max[entry.source] = entry.psn;
    sent_any[entry.source] = 1'b1;
    accepted_total++;
    if (measuring)
      measure_accepted++;
    note_progress();
  endfunction

  function automatic void forget_entry(int handle);
    desc_entry_t entry;
    longint key;
    entry = outstanding[handle];
    key = psn_key(entry.source, entry.psn);
    if (psn_inflight.exists(key)) begin
      psn_inflight[key]--;
      if (psn_inflight[key] <= 0)
        psn_inflight.delete(key);
    end
    outstanding_of[entry.source]--;
    outstanding.delete(handle);
    handle_info.delete(handle);
  endfunction

  // Resend request checks

  function automatic void validate_request(int source, int psn, longint seen_tick, longint start_tick);
    base_epoch_t epoch;
    bit alias_ok;
    if (seen_tick - start_tick < timeout_floor) begin
      // The timer compares only the low 8 bits of the base, so an advance of a multiple of 256
      // looks like no progress. Accept the request when such an earlier base is old enough.
      alias_ok = 1'b0;
      for (int i = 0; i < base_history[source].size(); i++) begin
        epoch = base_history[source][i];
        if (epoch.base[7:0] == psn[7:0] && epoch.base != psn && seen_tick - epoch.tick >= timeout_floor)
          alias_ok = 1'b1;
      end
      if (!alias_ok)
        fail($sformatf("resend source %0d PSN 0x%06x after %0d ticks, timeout %0d",
                       source, psn, seen_tick - start_tick, timeout_floor));
    end
    if (!sent_any[source] || !psn_after(sent_max[source], psn))
      fail($sformatf("resend source %0d PSN 0x%06x with no hole above it (highest sent 0x%06x)",
                     source, psn, sent_max[source]));
  endfunction

  function automatic void on_request(logic [63:0] data);
    int source;
    int psn;
    int found;
    longint lag;
    request_t request;
    source = int'(data[8:0]);
    psn = int'(data[32:9]);
    requests_total++;
    if (verbose > 0)
      $display("[%0d] resend source %0d PSN 0x%06x at tick %0d, base 0x%06x", cycle, source, psn, ticks,
               model.base[source]);
    note_progress();
    if (data[63:33] != '0)
      fail($sformatf("resend request 0x%016x has reserved bits set", data));
    if (nack_off_since >= 0 && cycle - nack_off_since > 64 + rsd_stall_run)
      fail($sformatf("resend source %0d PSN 0x%06x while nack_en is 0", source, psn));
    lag = 48 + rsd_stall_run;
    if (init_pending[source]) begin
      if (init_ok_seen[source] && psn != init_psn_of[source] && cycle - init_ok_cycle[source] > lag)
        fail($sformatf("resend source %0d PSN 0x%06x for the old window after the init's WRITE_OK", source, psn));
      return;
    end
    found = -1;
    for (int i = base_history[source].size() - 1; i >= 0 && found < 0; i--) begin
      if (base_history[source][i].base == psn &&
          (base_history[source][i].left < 0 || cycle - base_history[source][i].left <= lag))
        found = i;
    end
    if (found >= 0) begin
      validate_request(source, psn, ticks, base_history[source][found].tick);
    end
    else if (psn_after(psn, model.base[source])) begin
      request.source = source;
      request.psn = psn;
      request.seen_cycle = cycle;
      request.seen_tick = ticks;
      pending_requests.push_back(request);
    end
    else begin
      fail($sformatf("resend source %0d PSN 0x%06x, but the base is 0x%06x", source, psn, model.base[source]));
    end

    // One wheel entry per source. Without a stall since the earlier request could have entered
    // the FIFO, both left as they entered.
    if (spacing_check && requests_of[source] > 0 && last_rsd_stall < request_entry_cycle[source] &&
        ticks - last_request_tick[source] < timeout_floor)
      fail($sformatf("two resend requests for source %0d within %0d ticks", source,
                     ticks - last_request_tick[source]));

    // A request held by rsd_ready entered the FIFO after the FIFO was last seen empty, so two
    // requests of one source that leave together must still have entered a timeout apart
    if (spacing_check && requests_of[source] > 0 && ticks - request_entry_ticks[source] < timeout_floor)
      fail($sformatf("two resend requests for source %0d entered the FIFO at most %0d ticks apart, timeout %0d",
                     source, ticks - request_entry_ticks[source], timeout_floor));
    request_entry_ticks[source] = rsd_empty_ticks;
    request_entry_cycle[source] = rsd_empty_cycle;
    if (requests_of[source] == 0)
      first_request_tick[source] = ticks;
    last_request_tick[source] = ticks;
    last_request_cycle[source] = cycle;
    last_request_psn[source] = psn;
    requests_of[source]++;
    request_tick_of[source] = ticks;

    // retransmit like a sender would
    if (auto_resend && !model.is_received(source, psn) && inflight(source, psn) == 0)
      void'(push_desc(source, psn));
  endfunction

  // settle requests that arrived before the records that moved their base
  function automatic void base_moved(int source, longint start_tick);
    base_epoch_t epoch;
    int size;
    size = base_history[source].size();
    if (size > 0)
      base_history[source][size - 1].left = cycle;
    epoch.base = model.base[source];
    epoch.tick = start_tick;
    epoch.entered = cycle;
    epoch.left = -1;
    base_history[source].push_back(epoch);
    if (base_history[source].size() > 400)
      void'(base_history[source].pop_front());
    for (int i = pending_requests.size() - 1; i >= 0; i--) begin
      if (pending_requests[i].source == source) begin
        if (pending_requests[i].psn == model.base[source]) begin
          validate_request(source, pending_requests[i].psn, pending_requests[i].seen_tick, start_tick);
          pending_requests.delete(i);
        end
        else if (!psn_after(pending_requests[i].psn, model.base[source])) begin
          fail($sformatf("resend source %0d PSN 0x%06x was never the base", source, pending_requests[i].psn));
        end
      end
    end
  endfunction

  function automatic void restart_history(int source, int base, longint start_tick);
    base_epoch_t epoch;
    int size;
    size = base_history[source].size();
    if (size > 0)
      base_history[source][size - 1].left = cycle;
    epoch.base = base;
    epoch.tick = start_tick;
    epoch.entered = cycle;
    epoch.left = -1;
    base_history[source].push_back(epoch);
    requests_of[source] = 0;
  endfunction

  // Record checks

  // apply a record to the model, or leave the model as it was
  function automatic string try_record(desc_entry_t entry, int status, int field);
    int base;
    bit [255:0] received;
    longint dups;
    longint drops;
    string why;
    base = model.base[entry.source];
    received = model.received[entry.source];
    dups = model.dup_count;
    drops = model.drop_count;
    why = model.check_record(entry.source, entry.psn, status, field, entry.receive_off, entry.receive_off_sure,
                             entry.park_off || entry.park_full, entry.init_drop);
    if (why != "") begin
      model.base[entry.source] = base;
      model.received[entry.source] = received;
      model.dup_count = dups;
      model.drop_count = drops;
    end
    return why;
  endfunction

  function automatic string switch_to_new_window(desc_entry_t entry, int status, int field);
    int base;
    bit [255:0] received;
    string why;
    base = model.base[entry.source];
    received = model.received[entry.source];
    model.init_source(entry.source, init_psn_of[entry.source]);
    why = try_record(entry, status, field);
    if (why != "") begin
      model.base[entry.source] = base;
      model.received[entry.source] = received;
      return why;
    end
    init_switched[entry.source] = 1'b1;
    restart_history(entry.source, init_psn_of[entry.source], init_tick_of[entry.source]);
    return "";
  endfunction

  function automatic void on_record(logic [63:0] data);
    int source;
    int handle;
    int opcode;
    int field;
    int status;
    int old_base;
    int latency;
    string why;
    string why_new;
    desc_entry_t entry;
    source = int'(data[8:0]);
    handle = int'(data[28:9]);
    opcode = int'(data[36:29]);
    field = int'(data[60:37]);
    status = int'(data[62:61]);
    records_total++;
    note_progress();
    if (verbose > 1)
      $display("[%0d] record 0x%016x", cycle, data);
    if (!outstanding.exists(handle))
      fail($sformatf("record 0x%016x for handle %0d, which has no outstanding descriptor", data, handle));
    entry = outstanding[handle];
    if (data[63] || status == 3 || entry.source != source || entry.opcode != opcode)
      fail($sformatf("record 0x%016x does not match descriptor source %0d PSN 0x%06x opcode 0x%02x",
                     data, entry.source, entry.psn, entry.opcode));
    latency = int'(cycle - entry.accept_cycle);
    if (entry.expect_status >= 0 && status != entry.expect_status)
      fail($sformatf("source %0d PSN 0x%06x: status %s, expected %s", source, entry.psn, status_name(status),
                     status_name(entry.expect_status)));
    if (entry.expect_field >= 0 && field != entry.expect_field)
      fail($sformatf("source %0d PSN 0x%06x: PSN field 0x%06x, expected 0x%06x", source, entry.psn, field,
                     entry.expect_field));
    if (entry.latency_limit > 0 && latency > entry.latency_limit)
      fail($sformatf("source %0d PSN 0x%06x: latency %0d cycles, limit %0d", source, entry.psn, latency,
                     entry.latency_limit));
    old_base = model.base[source];
    why = try_record(entry, status, field);

    // A descriptor still waiting for issue when a source init arrives meets the new window.
    if (why != "" && init_pending[source] && !init_switched[source] && !entry.old_only) begin
      why_new = switch_to_new_window(entry, status, field);
      if (why_new == "")
        why = "";
      else
        why = {why, "; in the new window: ", why_new};
      old_base = model.base[source];
    end
    if (why != "")
      fail($sformatf("source %0d PSN 0x%06x handle %0d %s (record 0x%016x, accepted at cycle %0d)", source,
                     entry.psn, handle, why, data, entry.accept_cycle));
    if (model.base[source] != old_base)
      base_moved(source, entry.accept_tick);
    if (entry.measured && latency > measure_latency)
      measure_latency = latency;
    forget_entry(handle);
    dup_after.push_back(model.dup_count);
    drop_after.push_back(model.drop_count);
    last_record_time = $realtime;
    settle_counter_reads(1'b0);
  endfunction

  function automatic longint count_after(int address, longint records);
    if (records <= 0)
      return 0;
    return address == REG_DUP_COUNT_LO ? dup_after[records - 1] : drop_after[records - 1];
  endfunction

  // A snapshot holds every record that left before its request was taken, and none committed
  // after the core took it, which is at most a delivery FIFO beyond those that left by the answer
  function automatic void settle_counter_reads(bit all);
    longint last;
    longint low;
    longint high;
    for (int i = counter_reads.size() - 1; i >= 0; i--) begin
      last = counter_reads[i].last;
      if (last > dup_after.size()) begin
        if (!all)
          continue;
        last = dup_after.size();
      end
      low = count_after(counter_reads[i].address, counter_reads[i].first);
      high = count_after(counter_reads[i].address, last);
      if (counter_reads[i].value < (low & 32'hFFFFFFFF) || counter_reads[i].value > (high & 32'hFFFFFFFF))
        fail($sformatf("counter at 0x%02x read %0d during traffic, but the records around the snapshot give %0d to %0d",
                       counter_reads[i].address, counter_reads[i].value, low, high));
      counter_reads.delete(i);
    end
  endfunction

  // Core edge monitor

  int core_reset_edges = 0;
  longint core_release_cycle = -1;
  longint core_up_cycle = 0;
  real core_assert_time = -1.0;
  real core_release_time = 0.0;
  real core_up_time = -1.0;
  int core_resets = 0;
  bit core_up = 1'b0;
  bit core_release_ring_up = 1'b0;
  int ring_low_edges = 0;
  bit dlv_held = 1'b0;
  logic [63:0] dlv_held_data;
  bit rsd_held = 1'b0;
  logic [63:0] rsd_held_data;

  // forget everything the core held
  function automatic void core_reset_purge();
    int handles[$];
    foreach (outstanding[h])
      handles.push_back(h);
    foreach (handles[i])
      forget_entry(handles[i]);
    model.core_reset();
    pending_requests.delete();
    dup_after.delete();
    drop_after.delete();
    counter_reads.delete();
    for (int s = 0; s < SOURCES; s++) begin
      base_history[s].delete();
      restart_history(s, 0, ticks);
      sent_any[s] = 1'b0;
      init_pending[s] = 1'b0;
      init_switched[s] = 1'b0;
      tx_next[s] = 0;
    end
    timeout_floor = 127;
    config_begin(model.reg_ctrl, model.reg_timeout);
  endfunction

  bit reset_acted = 1'b0;
  int desc_wait_run = 0;
  int desc_wait_longest = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rsd_valid) begin
      rsd_empty_ticks = ticks;
      rsd_empty_cycle = cycle;
    end
    if (tick)
      ticks++;

    // core reset and the context sweep after it
    if (!rst_n) begin
      core_reset_edges++;
      core_up = 1'b0;
      core_up_time = -1.0;
      if (core_reset_edges == 5)
        core_reset_purge();
      if (core_reset_edges >= 5 && (desc_ready || dlv_valid || rsd_valid))
        fail($sformatf("core in reset: desc_ready %0d dlv_valid %0d rsd_valid %0d", desc_ready, dlv_valid,
                       rsd_valid));
    end
    else begin
      if (core_reset_edges > 0) begin
        core_release_cycle = cycle;
        core_release_ring_up = ring_rst_n;
        for (int s = 0; s < SOURCES; s++)
          if (base_history[s].size() == 1)
            base_history[s][0].tick = ticks;
      end
      core_reset_edges = 0;
      if (!core_up && core_release_ring_up && ring_rst_n && core_release_cycle >= 0 &&
          cycle - core_release_cycle > 256)
        fail("desc_ready still low 256 cycles after rst_n rose");
      if (!core_up && desc_ready) begin
        if (core_release_cycle >= 0 && cycle - core_release_cycle < 128)
          fail($sformatf("desc_ready rose %0d cycles after core reset, before the 128-cycle sweep",
                         cycle - core_release_cycle));
        core_up = 1'b1;
        core_up_cycle = cycle;
        core_up_time = $realtime;
      end
      if (!core_up && core_release_cycle >= 0 && (dlv_valid || rsd_valid))
        fail("record or request before the core finished initializing");
    end

    // a ring reset stops the intake
    if (!ring_rst_n)
      ring_low_edges++;
    else
      ring_low_edges = 0;
    if (ring_low_edges >= 5 && desc_ready)
      fail("desc_ready high during a ring reset");

    // valid and data hold while stalled
    if (scan_shifting) begin
      dlv_held = 1'b0;
      rsd_held = 1'b0;
    end
    if (rst_n && dlv_held && (!dlv_valid || dlv_data != dlv_held_data))
      fail($sformatf("dlv record 0x%016x withdrawn or changed while dlv_ready was low", dlv_held_data));
    if (rst_n && rsd_held && (!rsd_valid || rsd_data != rsd_held_data))
      fail($sformatf("resend request 0x%016x withdrawn or changed while rsd_ready was low", rsd_held_data));
    dlv_held = dlv_valid && !dlv_ready && !scan_shifting;
    dlv_held_data = dlv_data;
    rsd_held = rsd_valid && !rsd_ready && !scan_shifting;
    rsd_held_data = rsd_data;
    if (rsd_valid && !rsd_ready) begin
      last_rsd_stall = cycle;
      rsd_stall_run++;
    end
    if (!rsd_valid)
      rsd_stall_run = 0;

    // transfers, judged once the power-on reset has passed the synchronizer and acted, since a netlist
    // starts from random state
    if (reset_acted && !scan_shifting && desc_valid && desc_ready)
      on_accept(desc_data);
    if (reset_acted && !scan_shifting && dlv_valid && dlv_ready)
      on_record(dlv_data);
    if (reset_acted && !scan_shifting && rsd_valid && rsd_ready)
      on_request(rsd_data);

    // longest hold of an offered descriptor
    if (desc_valid && !desc_ready)
      desc_wait_run++;
    else
      desc_wait_run = 0;
    if (desc_wait_run > desc_wait_longest)
      desc_wait_longest = desc_wait_run;
    if (core_reset_edges >= 5)
      reset_acted = 1'b1;

    // waits and watchdog
    watch_wait();
    if (cycle - last_progress > WATCHDOG_CYCLES)
      dump_outstanding();
    if (cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d cycles", WATCHDOG_CYCLES));
    if (cycle > RUN_LIMIT_CYCLES)
      fail("run exceeded its cycle limit");
  end

  // Drivers on the core clock

  int tick_period = 0;
  int tick_phase = 0;
  int desc_idle_percent = 0;
  int dlv_stall_percent = 0;
  int rsd_stall_percent = 0;
  bit dlv_hold = 1'b0;
  bit rsd_hold = 1'b0;
  bit desc_presenting = 1'b0;
  send_item_t desc_current;
  int desc_gap = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (desc_valid && desc_ready)
        desc_presenting = 1'b0;
      #(DRIVE_NS);

      // descriptor
      if (!desc_presenting) begin
        if (desc_gap > 0) begin
          desc_gap--;
        end
        else if (send_queue.size() > 0) begin
          if (send_queue[0].gap > 0) begin
            desc_gap = send_queue[0].gap - 1;
            send_queue[0].gap = 0;
          end
          else if (!chance(desc_idle_percent)) begin
            desc_current = send_queue.pop_front();
            desc_presenting = 1'b1;
          end
        end
      end
      desc_valid = desc_presenting;
      if (desc_presenting)
        desc_data = pack_descriptor(desc_current.source, desc_current.psn, desc_current.opcode,
                                    desc_current.handle, desc_current.parser);

      // output readiness and tick
      dlv_ready = !dlv_hold && !chance(dlv_stall_percent);
      rsd_ready = !rsd_hold && !chance(rsd_stall_percent);
      tick = 1'b0;
      if (tick_period > 0) begin
        tick_phase++;
        if (tick_phase >= tick_period) begin
          tick = 1'b1;
          tick_phase = 0;
        end
      end
    end
  end

  function automatic bit sending();
    return desc_presenting || send_queue.size() > 0;
  endfunction

  function automatic void dump_outstanding();
    int shown;
    shown = 0;
    foreach (outstanding[h]) begin
      if (shown < 12)
        $display("  outstanding: source %0d PSN 0x%06x handle %0d accepted at %0d (base 0x%06x)",
                 outstanding[h].source, outstanding[h].psn, h, outstanding[h].accept_cycle,
                 model.base[outstanding[h].source]);
      shown++;
    end
  endfunction

  // Waits

  // The monitor evaluates the condition a test waits for and fails the run at its deadline.
  // Tests only poll a flag, so the wait stays small wherever it is used.
  localparam int WAIT_SENT = 1;
  localparam int WAIT_RECORDS = 2;
  localparam int WAIT_SOURCE = 3;
  localparam int WAIT_OTHERS = 4;
  localparam int WAIT_CORE_UP = 5;
  localparam int WAIT_REQUESTS = 6;

  int wait_condition = 0;
  int wait_source = 0;
  int wait_count = 0;
  longint wait_deadline = 0;
  bit wait_met = 1'b0;

  function automatic bit condition_met(int condition);
    case (condition)
      WAIT_SENT: return !sending();
      WAIT_RECORDS: return !sending() && outstanding.num() == 0;
      WAIT_SOURCE: return !sending() && outstanding_of[wait_source] == 0;
      WAIT_OTHERS: return !sending() && outstanding.num() == outstanding_of[wait_source];
      WAIT_CORE_UP: return core_up && rst_n;
      WAIT_REQUESTS: return requests_of[wait_source] >= wait_count;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void wait_expired();
    dump_outstanding();
    case (wait_condition)
      WAIT_SENT: fail($sformatf("descriptors not taken in time (%0d queued)", send_queue.size()));
      WAIT_CORE_UP: fail("desc_ready still low long after reset");
      WAIT_REQUESTS: fail($sformatf("no resend request for source %0d in time", wait_source));
      default: fail($sformatf("%0d descriptors without a record in time", outstanding.num()));
    endcase
  endfunction

  function automatic void watch_wait();
    if (wait_condition == 0 || wait_met)
      return;
    if (condition_met(wait_condition))
      wait_met = 1'b1;
    else if (cycle > wait_deadline)
      wait_expired();
  endfunction

  task automatic wait_for(int condition, int limit, int source = 0, int count = 0);
    if (wait_condition != 0)
      fail("two waits at once in the bench");
    wait_condition = condition;
    wait_source = source;
    wait_count = count;
    wait_deadline = cycle + limit;
    wait_met = condition_met(condition);
    while (!wait_met)
      @(posedge clk);
    wait_condition = 0;
  endtask

  task automatic wait_sent(int limit = 200000);
    wait_for(WAIT_SENT, limit);
  endtask

  task automatic wait_records(int limit = 20000);
    wait_for(WAIT_RECORDS, limit);
  endtask

  task automatic wait_outstanding_of(int source, int limit = 20000);
    wait_for(WAIT_SOURCE, limit, source);
  endtask

  task automatic wait_records_except(int source, int limit = 20000);
    wait_for(WAIT_OTHERS, limit, source);
    wait_cycles(16);
  endtask

  task automatic wait_core_up(int limit = 3000);
    wait_for(WAIT_CORE_UP, limit);
  endtask

  task automatic wait_request_of(int source, int count, int limit = 20000);
    wait_for(WAIT_REQUESTS, limit, source, count);
  endtask

  // Ring agent

  logic [47:0] ring_received[$];
  longint ring_out_count = 0;
  int ring_resets = 0;
  int ring_reset_edges = 0;
  longint ring_release_cycle = -1;
  real ring_release_time = 0.0;
  int ring_out_stall_percent = 0;
  bit ring_out_hold = 1'b0;
  bit ring_held = 1'b0;
  bit ring_ready_since_release = 1'b1;
  logic [47:0] ring_held_data;
  bit ring_answer_seen = 1'b0;
  longint ring_taken_records = 0;
  longint ring_answer_records = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 5 && (ring_in_ready || ring_out_valid))
        fail($sformatf("ring node in reset: ring_in_ready %0d ring_out_valid %0d", ring_in_ready,
                       ring_out_valid));
      ring_held = 1'b0;
    end
    else begin
      if (ring_reset_edges > 0) begin
        ring_ready_since_release = 1'b0;
        ring_release_cycle = ring_cycle;
        ring_release_time = $realtime;
      end
      ring_reset_edges = 0;
      if (ring_in_ready)
        ring_ready_since_release = 1'b1;
      if (!ring_ready_since_release && ring_cycle - ring_release_cycle > 4)
        fail("ring_in_ready did not rise within 3 ring_clk cycles of ring_rst_n rising");
      if (!scan_shifting && ring_held && (!ring_out_valid || ring_out_data != ring_held_data))
        fail($sformatf("ring frame 0x%012x withdrawn or changed while ring_out_ready was low", ring_held_data));
      if (!scan_shifting && ring_out_valid && ring_in_ready)
        fail("ring_in_ready is high while the node holds a frame");
      ring_held = ring_out_valid && !ring_out_ready && !scan_shifting;
      ring_held_data = ring_out_data;
      if (ring_out_valid && ring_out_ready) begin
        ring_received.push_back(ring_out_data);
        ring_out_count++;
        note_progress();
      end

      // records seen when a frame is taken and when its answer appears; a record on a core edge
      // at the same instant counts as later
      if (ring_out_valid && !ring_answer_seen)
        ring_answer_records = dup_after.size();
      ring_answer_seen = ring_out_valid;
      if (ring_in_valid && ring_in_ready) begin
        ring_taken_records = dup_after.size() - (last_record_time == $realtime ? 1 : 0);
        note_progress();
      end
    end
  end

  initial begin
    forever begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_out_ready = !ring_out_hold && !chance(ring_out_stall_percent);
    end
  end

  // Send one frame and collect the frame that comes back. Returns 0 when a ring reset lost it.
  longint exchange_taken_records = 0;
  longint exchange_answer_records = 0;

  task automatic ring_exchange(input logic [47:0] frame, output logic [47:0] response, output bit delivered,
                               input int limit = 4000);
    int count;
    int resets_at_send;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_received.delete();
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    count = 0;
    do begin
      @(posedge ring_clk);
      count++;
      if (count > limit)
        fail($sformatf("ring frame 0x%012x not taken within %0d ring cycles", frame, limit));
    end while (!(ring_in_valid && ring_in_ready && ring_rst_n));
    resets_at_send = ring_resets;
    #(RING_DRIVE_NS);
    exchange_taken_records = ring_taken_records;
    ring_in_valid = 1'b0;
    count = 0;
    delivered = 1'b0;
    response = '0;
    while (ring_received.size() == 0) begin
      @(posedge ring_clk);
      count++;
      if (ring_resets != resets_at_send && ring_rst_n && ring_cycle - ring_release_cycle > 40)
        return;
      if (count > limit)
        fail($sformatf("no ring response to frame 0x%012x within %0d ring cycles", frame, limit));
    end
    response = ring_received.pop_front();
    exchange_answer_records = ring_answer_records;
    delivered = 1'b1;
  endtask

  // whether the node must see the core as busy (1), up (0) or either (2)
  function automatic int core_busy_expected(real sent_time);
    real now;
    now = $realtime;
    if (!rst_n && sent_time - core_assert_time >= 4 * RING_PERIOD_NS)
      return 1;
    if (core_assert_time >= 0.0 && sent_time >= core_assert_time + 4 * RING_PERIOD_NS &&
        now < core_release_time + 100.0 * clk_period_ns && core_release_time >= core_assert_time)
      return 1;
    if (core_up_time >= 0.0 && sent_time >= core_up_time + 6 * RING_PERIOD_NS &&
        (core_assert_time < 0.0 || core_assert_time < core_up_time) &&
        sent_time >= ring_release_time + 16 * RING_PERIOD_NS)
      return 0;
    return 2;
  endfunction

  // check a register response against the model
  function automatic void check_register_response(int command, int address, logic [31:0] data, real sent_time,
                                                   logic [47:0] frame, logic [47:0] reply);
    int busy;
    int response;
    int expected;
    int expected_data;
    bit data_known;
    logic [31:0] value;
    busy = core_busy_expected(sent_time);
    response = int'(reply[47:44]);
    value = reply[31:0];
    if (reply[43:40] != 0 || reply[39:32] != address[7:0])
      fail($sformatf("ring response 0x%012x to frame 0x%012x: hop or address wrong", reply, frame));
    if (busy == 2 && model.is_core_register(address) && response == CMD_ERROR) begin
      if (value != 0)
        fail($sformatf("ERROR response 0x%012x carries data", reply));
      return;
    end
    model.register_access(command, address, data, busy == 1, expected, expected_data, data_known);
    if (response != expected)
      fail($sformatf("ring response 0x%012x to frame 0x%012x: command 0x%0x, expected 0x%0x", reply, frame,
                     response, expected));
    if (data_known && value != expected_data)
      fail($sformatf("ring response 0x%012x to frame 0x%012x: data 0x%08x, expected 0x%08x", reply, frame, value,
                     expected_data));
  endfunction

  // One process owns the ring ports. Tests queue frames for it and wait for the answer, which
  // keeps the transfer code in one place instead of expanded at every call.
  typedef struct {
    int id;
    logic [47:0] frame;
    bit checked;
  } ring_job_t;

  ring_job_t ring_jobs[$];
  logic [47:0] ring_reply_of[int];
  bit ring_delivered_of[int];
  longint ring_taken_of[int];
  longint ring_answer_of[int];
  int ring_job_count = 0;

  initial begin
    ring_job_t job;
    logic [47:0] reply;
    bit delivered;
    real sent_time;
    forever begin
      while (ring_jobs.size() == 0)
        @(posedge ring_clk);
      job = ring_jobs.pop_front();
      sent_time = $realtime;
      ring_exchange(job.frame, reply, delivered);
      if (delivered && job.checked)
        check_register_response(int'(job.frame[47:44]), int'(job.frame[39:32]), job.frame[31:0], sent_time,
                                job.frame, reply);
      ring_reply_of[job.id] = reply;
      ring_taken_of[job.id] = exchange_taken_records;
      ring_answer_of[job.id] = exchange_answer_records;
      ring_delivered_of[job.id] = delivered;
    end
  end

  task automatic ring_call(input logic [47:0] frame, input bit checked, output logic [47:0] reply,
                           output bit delivered, output longint taken_records, output longint answer_records);
    ring_job_t job;
    job.id = ring_job_count;
    job.frame = frame;
    job.checked = checked;
    ring_job_count++;
    ring_jobs.push_back(job);
    while (!ring_delivered_of.exists(job.id))
      @(posedge ring_clk);
    reply = ring_reply_of[job.id];
    delivered = ring_delivered_of[job.id];
    taken_records = ring_taken_of[job.id];
    answer_records = ring_answer_of[job.id];
    ring_reply_of.delete(job.id);
    ring_delivered_of.delete(job.id);
    ring_taken_of.delete(job.id);
    ring_answer_of.delete(job.id);
  endtask

  task automatic ring_transfer(input logic [47:0] frame, output logic [47:0] response, output bit delivered);
    longint taken_records;
    longint answer_records;
    ring_call(frame, 1'b0, response, delivered, taken_records, answer_records);
  endtask

  // register access checked against the model; counter and status values go back to the caller
  task automatic reg_access(input int command, input int address, input logic [31:0] data,
                            output logic [31:0] value, output int response);
    logic [47:0] reply;
    bit delivered;
    longint taken_records;
    longint answer_records;
    ring_call(pack_frame(command, 0, address, data), 1'b1, reply, delivered, taken_records, answer_records);
    value = reply[31:0];
    response = delivered ? int'(reply[47:44]) : -1;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] value;
    int response;
    reg_access(CMD_WRITE, address, data, value, response);
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    int response;
    reg_access(CMD_READ, address, 0, value, response);
  endtask

  // wait until the core holds the configuration
  task automatic wait_config_held();
    logic [31:0] status;
    int count;
    count = 0;
    do begin
      reg_read(REG_STATUS, status);
      count++;
      if (count > 200)
        fail("STATUS keeps a configuration transfer pending");
    end while (status[1] || status[0]);
    wait_cycles(8);
  endtask

  // descriptors in flight may meet either configuration until the core holds the new one
  function automatic void config_begin(int ctrl, int timeout);
    cfg_ctrl_other = cfg_ctrl;
    cfg_ctrl = ctrl & 7;
    cfg_settled = 1'b0;
    foreach (outstanding[h]) begin
      if (!cfg_ctrl[0])
        outstanding[h].receive_off = 1'b1;
      else
        outstanding[h].receive_off_sure = 1'b0;
      if (!cfg_ctrl[1])
        outstanding[h].park_off = 1'b1;
    end
    if (timeout < timeout_floor)
      timeout_floor = timeout;
    cfg_timeout = timeout;
    if (cfg_ctrl[2])
      nack_off_since = -1;
  endfunction

  task automatic config_end();
    wait_config_held();
    cfg_settled = 1'b1;
    if (!cfg_ctrl[2])
      nack_off_since = cycle;
  endtask

  task automatic set_config(int ctrl, int timeout);
    timeout = (timeout & 127) == 0 ? 1 : timeout & 127;
    config_begin(ctrl, timeout);
    reg_write(REG_CTRL, ctrl);
    reg_write(REG_NACK_TIMEOUT, timeout);
    config_end();
  endtask

  // take over whatever the ring registers hold
  task automatic resettle();
    config_begin(model.reg_ctrl, model.reg_timeout);
    config_end();
  endtask

  // only the present timeout applies once no source has a hole
  function automatic void tighten_timeout_floor();
    timeout_floor = cfg_timeout;
  endfunction

  // Resets

  task automatic core_reset_pulse(real length_ns = RESET_MIN_NS);
    core_resets++;
    core_assert_time = $realtime;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic ring_reset_pulse(real length_ns = RESET_MIN_NS);
    ring_resets++;
    begin_ring_reset_config();
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns = RESET_MIN_NS);
    core_resets++;
    ring_resets++;
    begin_ring_reset_config();
    core_assert_time = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // the ring registers return to their defaults and the core takes them over
  function automatic void begin_ring_reset_config();
    model.ring_reset();
    config_begin(CTRL_RESET, NACK_TIMEOUT_RESET);
  endfunction

  // wait for desc_ready after a reset and for the configuration to settle
  task automatic settle_after_reset();
    wait_core_up();
    resettle();
  endtask

  // Traffic helpers

  // Send every PSN inside the window that is neither received nor on its way. PSNs further out
  // wait for the window, because long parked chains make every advance walk them again.
  function automatic int send_missing(int source, int limit = 1000);
    int span;
    int count;
    int psn;
    span = psn_distance(tx_next[source], model.base[source]);
    if (span >= PSN_HALF)
      return 0;
    if (span > WINDOW)
      span = WINDOW;
    count = 0;
    for (int d = 0; d < span && count < limit; d++) begin
      psn = psn_add(model.base[source], d);
      if (!model.is_received(source, psn) && inflight(source, psn) == 0) begin
        void'(push_desc(source, psn));
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit source_complete(int source);
    return outstanding_of[source] == 0 && model.base[source] == tx_next[source] && !init_pending[source];
  endfunction

  // fill every hole until all sources are complete
  task automatic drain(int limit = 60000);
    longint start;
    bit done;
    start = cycle;
    forever begin
      wait_sent();
      done = 1'b1;
      for (int s = 0; s < SOURCES; s++) begin
        if (psn_after(window_top(s), tx_next[s]))
          tx_next[s] = window_top(s);
        if (!source_complete(s)) begin
          done = 1'b0;
          void'(send_missing(s, 32));
        end
      end
      if (done)
        break;
      wait_cycles(48);
      if (cycle - start > limit) begin
        dump_outstanding();
        fail($sformatf("traffic did not drain within %0d cycles", limit));
      end
    end
  endtask

  // no record, request or transfer left in flight
  task automatic wait_quiet(int limit = 20000);
    wait_records(limit);
    wait_cycles(16);
    settle_counter_reads(1'b1);
    if (pending_requests.size() > 0)
      fail($sformatf("resend source %0d PSN 0x%06x was never the base", pending_requests[0].source,
                     pending_requests[0].psn));
  endtask

  // in-order descriptors from many sources
  task automatic send_in_order(int sources[$], int count, int gap_percent = 0);
    int source;
    for (int i = 0; i < count; i++) begin
      source = sources[random_range(0, sources.size() - 1)];
      void'(push_desc(source, tx_next[source], chance(gap_percent) ? 1 : 0));
    end
  endtask

  // Random traffic from a set of sources with loss, reordering, duplicates and beyond-window jumps.
  // Lost and held PSNs stay missing until a resend request or the drain sends them.
  task automatic send_random(int sources[$], int count, int loss_percent, int reorder_percent,
                             int duplicate_percent, int jump_percent);
    int source;
    int psn;
    int held[$];
    int held_source[$];
    for (int i = 0; i < count; i++) begin
      source = sources[random_range(0, sources.size() - 1)];
      if (held.size() > 0 && chance(30)) begin
        void'(push_desc(held_source[0], held[0]));
        void'(held.pop_front());
        void'(held_source.pop_front());
        continue;
      end
      if (chance(duplicate_percent)) begin
        if (chance(50))
          psn = psn_add(model.base[source], -random_range(1, 3 * WINDOW));
        else
          psn = psn_add(tx_next[source], -random_range(1, 8));
        void'(push_desc(source, psn, 0, -1, -1, 0, 1'b1));
        continue;
      end
      if (chance(jump_percent) && psn_distance(tx_next[source], model.base[source]) < 2 * WINDOW)
        tx_next[source] = psn_add(tx_next[source], random_range(1, WINDOW));
      psn = tx_next[source];
      tx_next[source] = psn_add(psn, 1);
      if (chance(loss_percent))
        continue;
      if (chance(reorder_percent)) begin
        held.push_back(psn);
        held_source.push_back(source);
        continue;
      end
      void'(push_desc(source, psn));
    end
    foreach (held[i])
      void'(push_desc(held_source[i], held[i]));
  endtask

  // check the counters against the records seen, with nothing in flight
  task automatic check_counters();
    logic [31:0] value;
    settle_counter_reads(1'b1);
    reg_read(REG_DROP_COUNT_LO, value);
    if (value != 32'(model.drop_count))
      fail($sformatf("DROP_COUNT_LO 0x%08x, expected 0x%08x", value, 32'(model.drop_count)));
    reg_read(REG_DROP_COUNT_HI, value);
    if (value != 32'(model.drop_count >> 32))
      fail($sformatf("DROP_COUNT_HI 0x%08x, expected 0x%08x", value, 32'(model.drop_count >> 32)));
    reg_read(REG_DUP_COUNT_LO, value);
    if (value != 32'(model.dup_count))
      fail($sformatf("DUP_COUNT_LO 0x%08x, expected 0x%08x", value, 32'(model.dup_count)));
    reg_read(REG_DUP_COUNT_HI, value);
    if (value != 32'(model.dup_count >> 32))
      fail($sformatf("DUP_COUNT_HI 0x%08x, expected 0x%08x", value, 32'(model.dup_count >> 32)));
    $display("[%0d] %s: counters match: %0d dropped, %0d duplicate", cycle, test_name, model.drop_count,
             model.dup_count);
  endtask

  // Read a counter while traffic runs. The value must equal the count over some prefix of the
  // record stream, from the records that left before the request was taken to those that can
  // have been committed when the core took the snapshot. The upper end is judged once those
  // records have left.
  task automatic check_counter_bounds(int address);
    logic [47:0] reply;
    bit delivered;
    longint taken_records;
    longint answer_records;
    counter_read_t read;
    ring_call(pack_frame(CMD_READ, 0, address, 0), 1'b1, reply, delivered, taken_records, answer_records);
    if (!delivered)
      fail($sformatf("counter read at 0x%02x lost", address));
    read.address = address;
    read.value = longint'(reply[31:0]);
    read.first = taken_records;
    read.last = answer_records + DELIVERY_DEPTH + 1;
    if (verbose > 0)
      $display("[%0d] counter 0x%02x reads %0d, records %0d to %0d", cycle, address, read.value, read.first,
               read.last);
    counter_reads.push_back(read);
    settle_counter_reads(1'b0);
  endtask

  task automatic check_status_idle();
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value != 0)
      fail($sformatf("STATUS 0x%08x at idle, expected 0", value));
  endtask

  // highest received PSN plus one, or the base
  function automatic int window_top(int source);
    int top;
    top = model.base[source];
    for (int d = 0; d < WINDOW; d++)
      if (model.received[source][d])
        top = psn_add(model.base[source], d + 1);
    return top;
  endfunction

  // Source init through the ring. The old window's descriptors finish or come back dropped,
  // then the window restarts at the new PSN.
  task automatic start_init(int source, int psn);
    init_pending[source] = 1'b1;
    init_switched[source] = 1'b0;
    init_psn_of[source] = psn & PSN_MASK;
    init_tick_of[source] = ticks;
    foreach (outstanding[h])
      if (outstanding[h].source == source)
        outstanding[h].init_drop = 1'b1;
    init_ok_seen[source] = 1'b0;
    reg_write(REG_INIT_PSN, psn & PSN_MASK);
    reg_write(REG_INIT_SOURCE, source);
    init_ok_seen[source] = 1'b1;
    init_ok_cycle[source] = cycle;
  endtask

  task automatic finish_init(int source);
    logic [31:0] status;
    int count;
    wait_outstanding_of(source);
    count = 0;
    do begin
      reg_read(REG_STATUS, status);
      count++;
      if (count > 200)
        fail("STATUS keeps an init pending");
    end while (status[2]);
    wait_outstanding_of(source);
    if (!init_switched[source]) begin
      model.init_source(source, init_psn_of[source]);
      restart_history(source, init_psn_of[source], init_tick_of[source]);
    end
    tx_next[source] = window_top(source);
    sent_any[source] = tx_next[source] != model.base[source];
    sent_max[source] = psn_add(tx_next[source], -1);
    init_pending[source] = 1'b0;
    init_switched[source] = 1'b0;
  endtask

  task automatic init_source(int source, int psn);
    start_init(source, psn);
    finish_init(source);
  endtask

  // Park capacity. Exactly 512 beyond-window descriptors park, and the next one is dropped.

  task automatic check_park_capacity(int first_source);
    int sources[4];
    int handle;
    int psn;
    $display("[%0d] %s: filling the park buffer", cycle, test_name);
    tick_period = 0;
    wait_quiet();
    for (int i = 0; i < 4; i++)
      sources[i] = (first_source + 17 * i) % SOURCES;
    for (int k = 0; k < 128; k++)
      foreach (sources[i])
        void'(push_desc(sources[i], psn_add(model.base[sources[i]], WINDOW + k), 0, -1, -1, 0, 1'b1));
    park_margin = 1'b0;
    wait_sent();
    wait_cycles(64);
    if (outstanding.num() != PARK_ENTRIES)
      fail($sformatf("%0d of 512 beyond-window descriptors parked", outstanding.num()));
    park_full_mode = 1'b1;
    psn = psn_add(model.base[(first_source + 100) % SOURCES], WINDOW + 3);
    handle = push_desc((first_source + 100) % SOURCES, psn, 0, STATUS_DROPPED, psn, 0, 1'b1);
    wait_sent();
    wait_cycles(32);
    if (outstanding.num() != PARK_ENTRIES)
      fail("the descriptor after 512 parked ones was not dropped");
    park_full_mode = 1'b0;

    // Release the chains of every other source, which were parked interleaved with the rest, and
    // fill the buffer again, first for the even sources and then for the odd ones. Every entry
    // freed between held ones must be found again.
    for (int half = 0; half < 2; half++) begin
      for (int i = half; i < 4; i += 2) begin
        for (int k = 0; k < WINDOW; k++)
          void'(push_desc(sources[i], psn_add(model.base[sources[i]], k)));
        tx_next[sources[i]] = psn_add(model.base[sources[i]], WINDOW + 128);
      end
      wait_sent();
      wait_outstanding_of(sources[half]);
      wait_outstanding_of(sources[half + 2]);
      for (int k = 0; k < 128; k++)
        for (int i = half; i < 4; i += 2)
          void'(push_desc(sources[i], psn_add(tx_next[sources[i]], WINDOW + k), 0, -1, -1, 0, 1'b1));
      wait_sent();
      wait_cycles(64);
      if (outstanding.num() != PARK_ENTRIES)
        fail($sformatf("%0d of 512 beyond-window descriptors parked after half the entries were freed",
                       outstanding.num()));
      park_full_mode = 1'b1;
      psn = psn_add(model.base[(first_source + 100) % SOURCES], WINDOW + 4 + half);
      handle = push_desc((first_source + 100) % SOURCES, psn, 0, STATUS_DROPPED, psn, 0, 1'b1);
      wait_sent();
      wait_cycles(32);
      if (outstanding.num() != PARK_ENTRIES)
        fail("the descriptor after 512 parked ones was not dropped on a refill");
      park_full_mode = 1'b0;
    end
    park_margin = 1'b1;
    tick_period = 16;

    // fill the windows so every parked descriptor re-enters
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < WINDOW; k++)
        void'(push_desc(sources[i], psn_add(model.base[sources[i]], k)));
      tx_next[sources[i]] = psn_add(model.base[sources[i]], WINDOW + 128);
    end
    drain();
    wait_quiet();
    $display("[%0d] %s: 512 entries parked and re-entered", cycle, test_name);
  endtask

  // Tests

  function automatic void all_sources(ref int sources[$]);
    sources.delete();
    for (int s = 0; s < SOURCES; s++)
      sources.push_back(s);
  endfunction

  function automatic void source_range(ref int sources[$], input int first, input int count, input int stride = 1);
    sources.delete();
    for (int i = 0; i < count; i++)
      sources.push_back((first + i * stride) % SOURCES);
  endfunction

  // push a run of in-order PSNs of one source with their exact records
  function automatic void push_run(int source, int count, int gap = 0, int latency_limit = LATENCY_LIMIT);
    int psn;
    for (int i = 0; i < count; i++) begin
      psn = tx_next[source];
      void'(push_desc(source, psn, gap, STATUS_ACCEPTED, psn, latency_limit));
    end
  endfunction

  function automatic void push_shuffled_block(int source, int count);
    int psns[$];
    int j;
    int swap;
    for (int i = 0; i < count; i++)
      psns.push_back(psn_add(tx_next[source], i));
    for (int i = count - 1; i > 0; i--) begin
      j = random_range(0, i);
      swap = psns[i];
      psns[i] = psns[j];
      psns[j] = swap;
    end
    foreach (psns[i])
      void'(push_desc(source, psns[i]));
  endfunction

  // workload: sustained in-order traffic, then loss and reordering for activity

  task automatic test_workload();
    int sources[$];
    longint window_cycles;
    all_sources(sources);
    tick_period = 256;
    window_cycles = 10240;

    // warm-up and measured window, one descriptor offered every cycle
    send_in_order(sources, 300 + int'(window_cycles) + 400);
    while (accepted_total < 300)
      @(posedge clk);
    @(posedge clk);
    #(DRIVE_NS);
    measuring = 1'b1;
    $display("[%0d] workload: measuring %0d cycles of in-order traffic from 512 sources", cycle, window_cycles);
    repeat (int'(window_cycles)) @(posedge clk);
    #(DRIVE_NS);
    measuring = 1'b0;
    wait_records();
    $display("[%0d] workload: %0d descriptors accepted in %0d cycles, largest latency %0d cycles", cycle,
             measure_accepted, window_cycles, measure_latency);
    // Average over the measured run, rounded to the nearest integer
    $display("FIGURE desc_per_kcycle %0d", (measure_accepted * 1000 + window_cycles / 2) / window_cycles);
    $display("FIGURE latency_cycles %0d", measure_latency);

    // loss, reordering, parking and resends
    $display("[%0d] workload: lossy traffic for switching activity", cycle);
    tick_period = 16;
    set_config(7, 6);
    auto_resend = 1'b1;
    source_range(sources, 0, 64, 8);
    send_random(sources, 1500, 4, 20, 4, 3);
    source_range(sources, 3, 16, 32);
    send_random(sources, 800, 2, 10, 2, 2);
    drain();
    wait_quiet();
    check_counters();
  endtask

  // same_source: back-to-back operations of one source through the bypass network

  // PSN base + 2^23 + j arrives a few cycles behind a descriptor that advanced the base by k > j.
  // Against the advanced base it lies just under 2^23 ahead, so it is beyond and parks. An
  // optional descriptor of the source sits between them: a duplicate, a new PSN inside the
  // window, or another PSN beyond. The source init at the end returns the parked ones dropped.
  localparam int BETWEEN_NONE = 0;
  localparam int BETWEEN_DUPLICATE = 1;
  localparam int BETWEEN_INSIDE = 2;
  localparam int BETWEEN_BEYOND = 3;

  task automatic half_space_case(int source, int advance, int offset, int spacing, int between, int between_cycle);
    int base;
    int far_psn;
    int parked;
    base = model.base[source];
    far_psn = psn_add(base, PSN_HALF + offset);

    // bits 1 to k-1
    for (int d = 1; d < advance; d++)
      void'(push_desc(source, psn_add(base, d), 0, STATUS_ACCEPTED, psn_add(base, -1)));
    wait_records();

    // the advance, the descriptor between and the far PSN
    void'(push_desc(source, base, 0, STATUS_ACCEPTED, psn_add(base, advance - 1), LATENCY_LIMIT));
    parked = 1;
    case (between)
      BETWEEN_DUPLICATE:
        void'(push_desc(source, psn_add(base, advance - 1), between_cycle - 1, STATUS_DUPLICATE,
                        psn_add(base, advance - 1), 0, 1'b1));
      BETWEEN_INSIDE:
        void'(push_desc(source, psn_add(base, advance + 1), between_cycle - 1, STATUS_ACCEPTED,
                        psn_add(base, advance - 1), 0, 1'b1));
      BETWEEN_BEYOND: begin
        void'(push_desc(source, psn_add(base, PSN_HALF + advance - 1), between_cycle - 1, -1, -1, 0, 1'b1));
        parked = 2;
      end
      default:
        between_cycle = 0;
    endcase
    void'(push_desc(source, far_psn, spacing - between_cycle - 1, -1, -1, 0, 1'b1));
    wait_sent();
    wait_cycles(32);
    if (outstanding_of[source] != parked)
      fail($sformatf("source %0d: PSN 0x%06x %0d cycles behind an advance of %0d to 0x%06x did not park",
                     source, far_psn, spacing, advance, psn_add(base, advance)));

    // return the parked descriptors as dropped
    init_source(source, model.base[source]);
  endtask

  task automatic same_source_half_space();
    int advances[$];
    int offsets[$];
    int spacings[$];
    int betweens[$];
    int between_cycles[$];
    int source;
    tick_period = 0;
    advances = '{2, 2, 3, 5, 9, 17, WINDOW / 2, WINDOW - 1, WINDOW, WINDOW, 4, 33, WINDOW, 64};
    offsets = '{0, 1, 2, 4, 3, 0, WINDOW / 4, 0, WINDOW - 1, 0, 3, 16, 7, 63};
    spacings = '{1, 1, 2, 2, 3, 3, 4, 4, 1, 2, 3, 4, 4, 2};
    betweens = '{BETWEEN_NONE, BETWEEN_NONE, BETWEEN_DUPLICATE, BETWEEN_INSIDE, BETWEEN_BEYOND, BETWEEN_DUPLICATE,
                 BETWEEN_INSIDE, BETWEEN_BEYOND, BETWEEN_NONE, BETWEEN_BEYOND, BETWEEN_NONE, BETWEEN_DUPLICATE,
                 BETWEEN_NONE, BETWEEN_NONE};
    between_cycles = '{0, 0, 1, 1, 2, 1, 3, 2, 0, 1, 0, 3, 0, 0};
    foreach (advances[i]) begin
      source = 1 + 8 * i;
      $display("[%0d] same_source: PSN base+2^23+%0d, %0d cycles behind an advance of %0d (between: %0d at %0d)",
               cycle, offsets[i], spacings[i], advances[i], betweens[i], between_cycles[i]);
      half_space_case(source, advances[i], offsets[i], spacings[i], betweens[i], between_cycles[i]);
    end
    wait_quiet();
  endtask

  task automatic test_same_source();
    int sources[$];
    int high_offset[$];
    int source;
    int base;
    longint start;
    longint span;
    tick_period = 0;

    // one source, 4W in order at one a cycle and at one every two cycles
    source = 12;
    $display("[%0d] same_source: %0d in-order descriptors of source 12 at one a cycle", cycle, 4 * WINDOW);
    start = cycle;
    push_run(source, 4 * WINDOW);
    wait_sent();
    span = cycle - start;
    if (span > 4 * WINDOW + 12)
      fail($sformatf("%0d back-to-back descriptors of one source took %0d cycles", 4 * WINDOW, span));
    wait_records();
    $display("[%0d] same_source: %0d in-order descriptors of source 12 at one every two cycles", cycle,
             4 * WINDOW);
    start = cycle;
    push_run(source, 4 * WINDOW, 1);
    wait_sent();
    span = cycle - start;
    if (span > 8 * WINDOW + 12)
      fail($sformatf("%0d descriptors at one every two cycles took %0d cycles", 4 * WINDOW, span));
    wait_records();

    // The version from the op two ahead must carry that op's new base: issue, gap, issue, issue, gap
    $display("[%0d] same_source: %0d in-order descriptors in the pattern issue, gap, issue", cycle, 4 * WINDOW);
    start = cycle;
    for (int i = 0; i < 4 * WINDOW; i++) begin
      base = tx_next[source];
      void'(push_desc(source, base, i % 2, STATUS_ACCEPTED, base, LATENCY_LIMIT));
    end
    wait_sent();
    span = cycle - start;
    if (span > 6 * WINDOW + 12)
      fail($sformatf("%0d descriptors in the pattern issue, gap, issue took %0d cycles", 4 * WINDOW, span));
    wait_records();

    // two and three sources in rotation, so the bypass comes from two and three ops ahead
    $display("[%0d] same_source: sources in rotation of two and three", cycle);
    for (int i = 0; i < 2 * WINDOW; i++)
      push_run(13 + i % 2, 1, 0, 0);
    for (int i = 0; i < 3 * WINDOW; i++)
      push_run(20 + 8 * (i % 3), 1, 0, 0);
    wait_records();

    // bypass clear mask: PSN 0, 1, W, 2 back to back, then W is neither requested again nor accepted twice
    $display("[%0d] same_source: PSN 0, 1, W, 2 back to back", cycle);
    source = 40;
    base = model.base[source];
    void'(push_desc(source, base, 0, STATUS_ACCEPTED, base, LATENCY_LIMIT));
    void'(push_desc(source, psn_add(base, 1), 0, STATUS_ACCEPTED, psn_add(base, 1), LATENCY_LIMIT));
    void'(push_desc(source, psn_add(base, WINDOW), 0, STATUS_ACCEPTED, psn_add(base, 1), LATENCY_LIMIT));
    void'(push_desc(source, psn_add(base, 2), 0, STATUS_ACCEPTED, psn_add(base, 2), LATENCY_LIMIT));
    wait_records();
    set_config(7, 4);
    tick_period = 16;
    wait_request_of(source, 1);
    if (last_request_psn[source] != psn_add(base, 3))
      fail($sformatf("resend for PSN 0x%06x, expected 0x%06x", last_request_psn[source], psn_add(base, 3)));
    for (int k = 3; k < WINDOW; k++)
      void'(push_desc(source, psn_add(base, k), 0, STATUS_ACCEPTED,
                      k == WINDOW - 1 ? psn_add(base, WINDOW) : psn_add(base, k)));
    wait_records();
    void'(push_desc(source, psn_add(base, WINDOW), 0, STATUS_DUPLICATE, psn_add(base, WINDOW)));
    wait_records();
    wait_cycles(16 * 4 * 3);
    tick_period = 0;

    // a recirculating op holds back later arrivals of its source
    $display("[%0d] same_source: PSN W recirculates after the base jumps, W+1 onward wait behind it", cycle);
    source = 41;
    base = model.base[source];
    for (int k = 1; k < WINDOW; k++)
      void'(push_desc(source, psn_add(base, k), 0, STATUS_ACCEPTED, psn_add(base, -1)));
    wait_records();
    void'(push_desc(source, base, 0, STATUS_ACCEPTED, psn_add(base, WINDOW - 1), LATENCY_LIMIT));
    void'(push_desc(source, psn_add(base, WINDOW), 0, STATUS_ACCEPTED, -1, 32));
    for (int k = 1; k <= 24; k++)
      void'(push_desc(source, psn_add(base, WINDOW + k), 0, STATUS_ACCEPTED, -1, 48));
    tx_next[source] = psn_add(base, WINDOW + 25);
    wait_records();

    // Recirculate with parking off after a base jump that stops below the top of the bitmap.
    // Source 43 starts at index 0, so the first zero after the jump lies above the base index.
    $display("[%0d] same_source: park_en clear, PSN W recirculates behind a jump of the base to 151", cycle);
    set_config(5, 4);
    source = 43;
    base = model.base[source];
    for (int k = 1; k <= 150; k++)
      void'(push_desc(source, psn_add(base, k), 0, STATUS_ACCEPTED, psn_add(base, -1)));
    wait_records();
    void'(push_desc(source, base, 0, STATUS_ACCEPTED, psn_add(base, 150), LATENCY_LIMIT));
    void'(push_desc(source, psn_add(base, WINDOW), 0, STATUS_ACCEPTED, psn_add(base, 150), 32));
    void'(push_desc(source, psn_add(base, WINDOW + 1), 0, STATUS_ACCEPTED, psn_add(base, 150), 48));
    wait_records();
    for (int k = 151; k < WINDOW; k++)
      void'(push_desc(source, psn_add(base, k), 0, STATUS_ACCEPTED));
    wait_records();
    if (model.base[source] != psn_add(base, WINDOW + 2))
      fail($sformatf("source 43 base 0x%06x after the fill, expected 0x%06x", model.base[source],
                     psn_add(base, WINDOW + 2)));
    set_config(7, 4);

    // Fill the write-back buffer from 24 new sources in bank 5, two descriptors each, setting the
    // bits at index W-7 and W-8 above a hole. The entries drain those bits on the south bus, so
    // copies must then be duplicates from the bank word, and the fill must pass over both bits.
    $display("[%0d] same_source: 24 sources of bank 5 drain index W-7 through the write-back buffer", cycle);
    source_range(sources, 21, 24, 8);
    high_offset.delete();
    foreach (sources[i]) begin
      base = model.base[sources[i]];
      high_offset.push_back((WINDOW - 7 - base % WINDOW + WINDOW) % WINDOW);
      if (high_offset[i] < 2)
        fail($sformatf("source %0d already has its base near index W-7", sources[i]));
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (sources[i]) begin
        base = model.base[sources[i]];
        for (int k = 0; k < 2; k++)
          void'(push_desc(sources[i], psn_add(base, high_offset[i] - k), 0,
                          pass == 0 ? STATUS_ACCEPTED : STATUS_DUPLICATE, psn_add(base, -1)));
      end
      wait_records();
      wait_cycles(32);
    end
    foreach (sources[i]) begin
      base = model.base[sources[i]];
      for (int k = 0; k < high_offset[i] - 1; k++)
        void'(push_desc(sources[i], psn_add(base, k), 0, STATUS_ACCEPTED,
                        psn_add(base, k + 2 == high_offset[i] ? k + 2 : k)));
    end
    wait_records();

    // The review's livelock: 1 to W-1, 0, then W onward and duplicates of 1, all back to back
    $display("[%0d] same_source: 1 to W-1, 0, W to W+3 and duplicates back to back", cycle);
    source = 42;
    base = model.base[source];
    for (int k = 1; k < WINDOW; k++)
      void'(push_desc(source, psn_add(base, k)));
    void'(push_desc(source, base));
    for (int k = 0; k < 4; k++)
      void'(push_desc(source, psn_add(base, WINDOW + k), 0, STATUS_ACCEPTED, -1, 32));
    for (int k = 0; k < 6; k++)
      void'(push_desc(source, psn_add(base, 1), 0, STATUS_DUPLICATE, -1, 32, 1'b1));
    wait_records(2000);

    // Bank-conflict storm: a new source of bank 5 every cycle needs a read and a write of that one
    // bank for each descriptor, so the intake falls to half rate, and the write-back buffer fills
    // while the reads keep its drains out. The next descriptor of each source then reads the base
    // back from the bank.
    $display("[%0d] same_source: bank-conflict storm of 38 new sources in bank 5", cycle);
    source_range(sources, 213, 38, 8);
    start = cycle;
    foreach (sources[i])
      push_run(sources[i], 1, 0, 0);
    wait_sent();
    span = cycle - start;
    $display("[%0d] same_source: %0d descriptors of the storm taken in %0d cycles", cycle, sources.size(), span);
    if (span > 2 * sources.size() + 24)
      fail($sformatf("%0d descriptors to new sources of one bank took %0d cycles, below half rate",
                     sources.size(), span));
    wait_records();
    foreach (sources[i])
      push_run(sources[i], 1, 0, 0);
    wait_records();

    // Write-back drain hazard: source 9 commits while its next op issues without a bank read, and
    // bank 2 is read in the cycle its write-back entry could drain.
    $display("[%0d] same_source: write-back drain against a bank read, spacing 1 to 10", cycle);
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      for (int spacing = 1; spacing <= 10; spacing++) begin
        push_run(9, 1, 0, 0);
        for (int k = 1; k < spacing; k++)
          push_run(repeat_index == 1 ? 1 + 8 * random_range(2, 63) : 2 + 8 * random_range(0, 63), 1, 0, 0);
        push_run(9, 1, 0, 0);
        for (int k = 0; k < 4; k++)
          push_run(2 + 8 * random_range(0, 63), 1, 0, 0);
      end
    end
    wait_records();

    // Staged writes: source 11 (bank 3, north row) or 15 (bank 7, south row) commits, new sources
    // of its bank read the bank while its write waits in the row's staging register, and the
    // source issues again before, while or after the write is staged. The new sources' entries
    // then drain to that bank back to back while fillers keep to the other row. The last PSN of
    // each source is sent again at the end and must be a duplicate from the landed bank word.
    $display("[%0d] same_source: staged writes against reads of their bank, spacing 1 to 10", cycle);
    sources.delete();
    for (int row = 0; row < 2; row++) begin
      source = row == 0 ? 11 : 15;
      sources.push_back(source);
      for (int spacing = 1; spacing <= 10; spacing++) begin
        push_run(source, 1, 0, 0);
        for (int k = 1; k < spacing; k++) begin
          sources.push_back(source % 8 + 8 * random_range(2, 63));
          push_run(sources[$], 1, 0, 0);
        end
        push_run(source, 1, 0, 0);
        for (int k = 0; k < 6; k++) begin
          sources.push_back(source % 8 + 8 * random_range(2, 63));
          push_run(sources[$], 1, 0, 0);
        end
        for (int k = 0; k < 6; k++)
          push_run((source + 4) % 8 + 8 * random_range(0, 63), 1, 0, 0);
      end
    end
    wait_records();
    wait_cycles(32);
    foreach (sources[i]) begin
      base = tx_next[sources[i]];
      void'(push_desc(sources[i], psn_add(base, -1), 0, STATUS_DUPLICATE, psn_add(base, -1), 0, 1'b1));
    end
    wait_records();

    same_source_half_space();

    // random traffic over few sources, every record checked against the model
    $display("[%0d] same_source: random traffic over four sources", cycle);
    tick_period = 16;
    auto_resend = 1'b1;
    sources.delete();
    sources.push_back(9);
    sources.push_back(17);
    sources.push_back(2);
    sources.push_back(10);
    send_random(sources, 1500, 3, 20, 5, 2);
    sources.delete();
    sources.push_back(9);
    send_random(sources, 400, 5, 30, 5, 3);
    drain();
    wait_quiet();
    check_counters();
  endtask

  // reorder: classification at the window edges, shuffled blocks and duplicates

  task automatic test_reorder();
    int sources[$];
    int sparse_base[48];
    bit [WINDOW-1:0] sparse_sent[48];
    int source;
    int base;
    tick_period = 16;

    // window edges on a fresh source
    $display("[%0d] reorder: window edges", cycle);
    source = 100;
    base = model.base[source];
    void'(push_desc(source, psn_add(base, WINDOW - 1), 0, STATUS_ACCEPTED, psn_add(base, -1)));
    void'(push_desc(source, psn_add(base, WINDOW), 0, -1, -1, 0, 1'b1));
    void'(push_desc(source, psn_add(base, PSN_HALF), 0, STATUS_DUPLICATE, psn_add(base, -1), 0, 1'b1));
    void'(push_desc(source, psn_add(base, -1), 0, STATUS_DUPLICATE, psn_add(base, -1), 0, 1'b1));
    wait_sent();
    wait_cycles(32);
    if (outstanding_of[source] != 1)
      fail("the descriptor at distance W did not park");
    for (int k = 0; k < WINDOW - 1; k++)
      void'(push_desc(source, psn_add(base, k), 0, STATUS_ACCEPTED));
    tx_next[source] = psn_add(base, WINDOW + 1);
    wait_records();
    if (model.base[source] != psn_add(base, WINDOW + 1))
      fail("the parked descriptor at distance W did not re-enter");

    // parking disabled: beyond descriptors come back dropped with their own PSN
    $display("[%0d] reorder: parking disabled", cycle);
    set_config(5, NACK_TIMEOUT_RESET);
    base = model.base[source];
    void'(push_desc(source, psn_add(base, WINDOW), 0, STATUS_DROPPED, psn_add(base, WINDOW), 0, 1'b1));
    void'(push_desc(source, psn_add(base, PSN_HALF - 1), 0, STATUS_DROPPED, psn_add(base, PSN_HALF - 1), 0, 1'b1));
    void'(push_desc(source, psn_add(base, PSN_HALF), 0, STATUS_DUPLICATE, psn_add(base, -1), 0, 1'b1));
    void'(push_desc(source, base, 0, STATUS_ACCEPTED, base));
    wait_records();

    // receiving disabled: every new descriptor comes back dropped
    $display("[%0d] reorder: receiving disabled", cycle);
    set_config(6, NACK_TIMEOUT_RESET);
    base = model.base[source];
    for (int k = 0; k < 8; k++)
      void'(push_desc(source, psn_add(base, k), 0, STATUS_DROPPED, psn_add(base, k), 0, 1'b1));
    void'(push_desc(source, psn_add(base, -5), 0, STATUS_DROPPED, psn_add(base, -5), 0, 1'b1));
    wait_records();
    set_config(7, NACK_TIMEOUT_RESET);
    tx_next[source] = model.base[source];

    // shuffled blocks of one window from eight sources at one a cycle
    $display("[%0d] reorder: shuffled blocks from eight sources", cycle);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        source = 200 + 3 * i;
        push_shuffled_block(source, WINDOW);
      end
    end
    wait_records();
    for (int i = 0; i < 8; i++)
      if (model.base[200 + 3 * i] != tx_next[200 + 3 * i])
        fail($sformatf("source %0d stopped at base 0x%06x after its shuffled blocks", 200 + 3 * i,
                       model.base[200 + 3 * i]));

    // blocks wider than the window interleaved across sources, so some descriptors park
    $display("[%0d] reorder: shuffled blocks wider than the window", cycle);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) begin
        source = 300 + i;
        push_shuffled_block(source, WINDOW + WINDOW / 2);
      end
    end
    drain();

    // duplicates, old PSNs and reordering mixed on many sources
    $display("[%0d] reorder: random reordering with duplicates", cycle);
    tick_period = 16;
    auto_resend = 1'b1;
    source_range(sources, 5, 32, 13);
    send_random(sources, 3000, 2, 35, 10, 2);
    drain();
    wait_quiet();

    // Sparse windows on many sources of one bank keep the write-back buffer full of contexts
    // with different bitmaps while others drain. Every hole filled later must still be accepted.
    $display("[%0d] reorder: sparse windows on 48 sources, then their holes", cycle);
    tick_period = 0;
    auto_resend = 1'b0;
    source_range(sources, 4, 48, 8);
    foreach (sources[i]) begin
      sparse_base[i] = model.base[sources[i]];
      sparse_sent[i] = '0;
    end
    for (int k = 1; k < WINDOW; k++)
      foreach (sources[i])
        if (chance(50)) begin
          void'(push_desc(sources[i], psn_add(sparse_base[i], k)));
          sparse_sent[i][k] = 1'b1;
        end
    wait_records();
    foreach (sources[i])
      tx_next[sources[i]] = psn_add(sparse_base[i], WINDOW);
    for (int k = 0; k < WINDOW; k++)
      foreach (sources[i])
        if (!sparse_sent[i][k])
          void'(push_desc(sources[i], psn_add(sparse_base[i], k), 0, STATUS_ACCEPTED));
    wait_records();
    foreach (sources[i])
      if (model.base[sources[i]] != psn_add(sparse_base[i], WINDOW))
        fail($sformatf("source %0d stopped at base 0x%06x after its holes were filled", sources[i],
                       model.base[sources[i]]));
    check_counters();
  endtask

  // park: chains, detach and reattach, capacity

  task automatic test_park();
    int sources[$];
    int step_base[8];
    int source;
    int base;
    int count;
    longint start;
    longint span;
    tick_period = 0;

    // back-to-back parks on one source
    $display("[%0d] park: back-to-back parks", cycle);
    source = 7;
    base = model.base[source];
    for (int k = 0; k < 4; k++)
      void'(push_desc(source, psn_add(base, WINDOW + k), 0, -1, -1, 0, 1'b1));
    wait_sent();
    wait_cycles(32);
    if (outstanding_of[source] != 4)
      fail("back-to-back beyond-window descriptors did not all park");
    for (int k = 0; k < WINDOW; k++)
      void'(push_desc(source, psn_add(base, k)));
    tx_next[source] = psn_add(base, WINDOW + 4);
    wait_records(4000);

    // back-to-back advances over a non-empty chain
    $display("[%0d] park: back-to-back advances over a parked chain", cycle);
    source = 8;
    base = model.base[source];
    for (int k = 10; k < 20; k++)
      void'(push_desc(source, psn_add(base, WINDOW + k), 0, -1, -1, 0, 1'b1));
    for (int k = 0; k < WINDOW + 10; k++)
      void'(push_desc(source, psn_add(base, k), 0, STATUS_ACCEPTED, -1));
    tx_next[source] = psn_add(base, WINDOW + 20);
    wait_records(4000);

    // the review's PSN 128 and 129 case with a remainder that must detach again at once
    $display("[%0d] park: W and W+1 park back to back, the remainder reattaches and detaches again", cycle);
    source = 7;
    base = model.base[source];
    void'(push_desc(source, psn_add(base, WINDOW), 0, -1, -1, 0, 1'b1));
    void'(push_desc(source, psn_add(base, WINDOW + 1), 0, -1, -1, 0, 1'b1));
    void'(push_desc(source, psn_add(base, 2 * WINDOW + 44), 0, -1, -1, 0, 1'b1));
    for (int k = 0; k < WINDOW; k++)
      void'(push_desc(source, psn_add(base, k)));
    for (int k = WINDOW + 2; k < 2 * WINDOW + 44; k++)
      void'(push_desc(source, psn_add(base, k)));
    tx_next[source] = psn_add(base, 2 * WINDOW + 45);
    wait_records(4000);

    // many short chains at once; ticks run so that a refused detach is retried
    $display("[%0d] park: chains on 32 sources", cycle);
    tick_period = 16;
    source_range(sources, 64, 32, 5);
    foreach (sources[i]) begin
      base = model.base[sources[i]];
      for (int k = 0; k < 8; k++)
        void'(push_desc(sources[i], psn_add(base, WINDOW + 3 * k), 0, -1, -1, 0, 1'b1));
    end
    foreach (sources[i]) begin
      base = model.base[sources[i]];
      tx_next[sources[i]] = psn_add(base, WINDOW + 22);
    end
    drain();

    // A parked run far beyond the window while the base advances one at a time. Intake from
    // every source must stay near one descriptor a cycle.
    $display("[%0d] park: parked run far beyond the window, base advancing one at a time", cycle);
    source = 30;
    base = model.base[source];
    for (int k = 0; k < 50; k++)
      void'(push_desc(source, psn_add(base, 2 * WINDOW + 44 + k), 0, -1, -1, 0, 1'b1));
    wait_records_except(source);
    source_range(sources, 31, 200, 1);
    start = cycle;
    count = 0;
    for (int k = 0; k < 2 * WINDOW + 44; k++) begin
      void'(push_desc(source, psn_add(base, k), 0, STATUS_ACCEPTED, -1));
      send_in_order(sources, 3);
      count += 4;
    end
    tx_next[source] = psn_add(base, 2 * WINDOW + 94);
    wait_sent();
    span = cycle - start;
    $display("[%0d] park: %0d descriptors in %0d cycles beside the parked run", cycle, count, span);
    if (span * 100 > count * 105 + 2000)
      fail($sformatf("intake fell to %0d descriptors in %0d cycles beside a parked run", count, span));
    wait_records(4000);

    // parking disabled
    $display("[%0d] park: parking disabled drops beyond-window descriptors", cycle);
    set_config(5, NACK_TIMEOUT_RESET);
    source = 31;
    base = model.base[source];
    for (int k = 0; k < 4; k++)
      void'(push_desc(source, psn_add(base, WINDOW + k), 0, STATUS_DROPPED, psn_add(base, WINDOW + k), 0, 1'b1));
    wait_records();
    set_config(7, NACK_TIMEOUT_RESET);

    // saturated park gap: a descriptor far beyond the window stays parked until an init drops it
    $display("[%0d] park: saturated park gap", cycle);
    source = 60;
    base = model.base[source];
    void'(push_desc(source, psn_add(base, 1 << 22), 0, -1, -1, 0, 1'b1));
    void'(push_desc(source, psn_add(base, WINDOW + 5), 0, -1, -1, 0, 1'b1));
    for (int k = 0; k < WINDOW + 5; k++)
      void'(push_desc(source, psn_add(base, k)));
    tx_next[source] = psn_add(base, WINDOW + 6);
    wait_sent();
    wait_cycles(200);
    if (outstanding_of[source] != 1 || model.base[source] != tx_next[source])
      fail("the near parked descriptor did not re-enter beside a far one");
    init_source(source, 0);

    // back-to-back hole-opening arrivals arm once
    $display("[%0d] park: back-to-back hole-opening arrivals on eight sources", cycle);
    set_config(7, 6);
    tick_period = 16;
    tighten_timeout_floor();
    auto_resend = 1'b1;
    for (int i = 0; i < 8; i++) begin
      source = 400 + i;
      base = model.base[source];
      requests_of[source] = 0;
      void'(push_desc(source, psn_add(base, 1)));
      void'(push_desc(source, psn_add(base, 2)));
      tx_next[source] = psn_add(base, 3);
    end
    for (int i = 0; i < 8; i++)
      wait_request_of(400 + i, 1);
    wait_records();
    wait_cycles(16 * 6 * 3);
    for (int i = 0; i < 8; i++)
      if (requests_of[400 + i] != 1)
        fail($sformatf("source %0d sent %0d resend requests for one hole", 400 + i, requests_of[400 + i]));
    auto_resend = 1'b0;
    tick_period = 0;

    // A chain due to re-enter while the detached-chain queue is full stays attached at gap 0.
    // Its timer checks must not ask for the base, which is the parked PSN itself.
    $display("[%0d] park: detach refused while six chains are walked with dlv_ready low", cycle);
    set_config(7, 2);
    tighten_timeout_floor();
    tick_period = 16;
    auto_resend = 1'b0;
    for (int i = 0; i < 7; i++) begin
      source = 440 + i;
      base = model.base[source];
      for (int k = 1; k < WINDOW; k++)
        void'(push_desc(source, psn_add(base, k)));
      for (int k = 0; k < (i < 6 ? 30 : 1); k++)
        void'(push_desc(source, psn_add(base, WINDOW + k), 0, -1, -1, 0, 1'b1));
      tx_next[source] = psn_add(base, WINDOW + (i < 6 ? 30 : 1));
    end
    wait_sent();
    wait_cycles(64);
    dlv_hold = 1'b1;
    for (int i = 0; i < 7; i++)
      void'(push_desc(440 + i, model.base[440 + i]));
    wait_cycles(16 * 2 * 6);
    dlv_hold = 1'b0;
    drain();
    wait_quiet();
    set_config(7, NACK_TIMEOUT_RESET);
    tick_period = 0;

    // Each parked descriptor re-enters once the base has come within W of it. The base stops
    // exactly where the next parked PSN comes inside, so a re-entry left waiting for more
    // traffic is late.
    $display("[%0d] park: parked descriptors re-enter as the base steps towards them", cycle);
    tick_period = 0;
    for (int i = 0; i < 8; i++) begin
      source = 480 + i;
      step_base[i] = model.base[source];
      for (int k = 0; k < 4; k++)
        void'(push_desc(source, psn_add(step_base[i], WINDOW + 37 * i + 80 * k), 0, -1, -1, 0, 1'b1));
    end
    wait_sent();
    wait_cycles(32);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        source = 480 + i;
        while (psn_after(psn_add(step_base[i], 37 * i + 80 * k + 1), tx_next[source]))
          void'(push_desc(source, tx_next[source]));
      end
      wait_sent();
      start = cycle;
      for (int i = 0; i < 8; i++)
        while (outstanding_of[480 + i] > 3 - k) begin
          if (cycle - start > 400)
            fail($sformatf("source %0d: parked PSN 0x%06x not back %0d cycles after it came inside the window",
                           480 + i, psn_add(step_base[i], WINDOW + 37 * i + 80 * k), cycle - start));
          @(posedge clk);
        end
    end
    foreach (step_base[i])
      tx_next[480 + i] = psn_add(step_base[i], WINDOW + 37 * i + 241);
    drain();
    wait_quiet();

    // every park entry is free again at idle
    check_park_capacity(128);
    check_counters();
  endtask


  // wrap: windows across PSN 2^24

  task automatic test_wrap();
    int sources[$];
    int source;
    int first;
    int lost;
    int base;
    tick_period = 16;

    // The base sits at 0xFFFFF6 with bit index 54 and that packet is lost. For W = 96 and 192,
    // PSN 54 then maps to the same bit if the index were taken from the PSN.
    $display("[%0d] wrap: lost PSN 0xFFFFF6 at bit index 54, window %0d", cycle, WINDOW);
    source = 5;
    first = 24'hFFFFC0;
    init_source(source, first);
    for (int k = 0; k < 54; k++)
      void'(push_desc(source, psn_add(first, k), 0, STATUS_ACCEPTED, psn_add(first, k), LATENCY_LIMIT));
    lost = psn_add(first, 54);
    for (int k = 55; k < 54 + WINDOW; k++)
      void'(push_desc(source, psn_add(first, k), 0, STATUS_ACCEPTED, psn_add(lost, -1)));
    void'(push_desc(source, psn_add(lost, WINDOW), 0, -1, -1, 0, 1'b1));
    wait_sent();
    wait_cycles(32);
    if (outstanding_of[source] != 1)
      fail("the descriptor one window past the lost PSN did not park");
    void'(push_desc(source, lost, 0, STATUS_ACCEPTED, psn_add(lost, WINDOW - 1)));
    tx_next[source] = psn_add(lost, WINDOW + 1);
    wait_records();
    if (model.base[source] != psn_add(lost, WINDOW + 1))
      fail("the window did not close over the retransmitted PSN");

    // duplicates on both sides of the wrap
    base = model.base[source];
    void'(push_desc(source, 24'hFFFFF0, 0, STATUS_DUPLICATE, psn_add(base, -1), 0, 1'b1));
    void'(push_desc(source, lost, 0, STATUS_DUPLICATE, psn_add(base, -1), 0, 1'b1));
    void'(push_desc(source, psn_add(base, -PSN_HALF), 0, STATUS_DUPLICATE, psn_add(base, -1), 0, 1'b1));
    wait_records();

    // in-order at one a cycle across the wrap
    $display("[%0d] wrap: in-order stream across the wrap", cycle);
    source = 6;
    init_source(source, psn_add(0, -(WINDOW / 2) - 3));
    push_run(source, 2 * WINDOW);
    wait_records();

    // the half-space edge next to the wrap, with parking off
    $display("[%0d] wrap: duplicate and beyond at distance 2^23 with the base near the wrap", cycle);
    source = 7;
    init_source(source, 24'hFFFF00);
    set_config(5, NACK_TIMEOUT_RESET);
    base = model.base[source];
    void'(push_desc(source, psn_add(base, PSN_HALF - 1), 0, STATUS_DROPPED, psn_add(base, PSN_HALF - 1), 0, 1'b1));
    void'(push_desc(source, psn_add(base, PSN_HALF), 0, STATUS_DUPLICATE, psn_add(base, -1), 0, 1'b1));
    void'(push_desc(source, psn_add(base, 300), 0, STATUS_DROPPED, psn_add(base, 300), 0, 1'b1));
    wait_records();
    set_config(7, 6);

    // lossy traffic across the wrap
    $display("[%0d] wrap: lossy traffic across the wrap on four sources", cycle);
    tick_period = 16;
    tighten_timeout_floor();
    auto_resend = 1'b1;
    sources.delete();
    sources.push_back(13);
    sources.push_back(21);
    sources.push_back(200);
    sources.push_back(333);
    foreach (sources[i])
      init_source(sources[i], psn_add(0, -random_range(1, 3 * WINDOW)));
    send_random(sources, 1500, 3, 20, 5, 3);
    drain();
    wait_quiet();
    check_counters();
  endtask

  // nack: resend requests from the timer wheel

  // One loss on each of the 512 sources. Every source gets exactly one resend request, not before
  // its timeout, and the retransmission closes the hole.
  task automatic nack_burst(int timeout);
    int order[$];
    int swap;
    int j;
    longint hole_tick[SOURCES];
    longint delay;
    longint largest;
    longint waited;
    bit all_seen;
    $display("[%0d] nack: loss burst on 512 sources, timeout %0d", cycle, timeout);
    set_config(7, timeout);
    tighten_timeout_floor();
    tick_period = 16;
    auto_resend = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      order.push_back(s);
      requests_of[s] = 0;
    end
    for (int i = SOURCES - 1; i > 0; i--) begin
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i])
      void'(push_desc(order[i], psn_add(model.base[order[i]], 1)));
    wait_sent();
    for (int s = 0; s < SOURCES; s++)
      hole_tick[s] = last_accept_tick[s];
    waited = 0;
    do begin
      wait_cycles(16);
      waited += 16;
      if (waited > 520 * 16)
        fail("some sources never got a resend request");
      all_seen = 1'b1;
      for (int s = 0; s < SOURCES; s++)
        if (requests_of[s] == 0)
          all_seen = 1'b0;
    end while (!all_seen);
    largest = 0;
    for (int s = 0; s < SOURCES; s++) begin
      delay = first_request_tick[s] - hole_tick[s];
      if (delay > largest)
        largest = delay;
      if (delay < timeout || delay > 512)
        fail($sformatf("source %0d resend request %0d ticks after its hole, timeout %0d", s, delay, timeout));
    end
    $display("[%0d] nack: every source asked once, %0d ticks at most after its hole", cycle, largest);
    wait_records();
    wait_cycles((timeout + 20) * 16);
    for (int s = 0; s < SOURCES; s++)
      if (requests_of[s] != 1)
        fail($sformatf("source %0d got %0d resend requests for one hole", s, requests_of[s]));
    drain();
    wait_quiet();
  endtask

  // Ticks every cycle outrun the wheel whenever it places an entry, so a backlog builds up, and
  // at the longest timeout every insert then needs a lap. The wheel must still place one insert
  // after another, pausing only for a slot change or a slot visit, so a burst of hole-opening
  // arrivals is never held for long.
  localparam int FAST_TICK_HOLD_LIMIT = 40;

  task automatic nack_fast_timebase();
    int source;
    int held;
    $display("[%0d] nack: tick held high at timeout 127, one hole on each of 320 sources", cycle);
    set_config(7, 127);
    tighten_timeout_floor();
    auto_resend = 1'b1;
    tick_period = 1;
    for (int i = 0; i < 320; i++) begin
      source = (7 * i + 3) % SOURCES;
      requests_of[source] = 0;
      void'(push_desc(source, psn_add(model.base[source], 1)));
    end
    desc_wait_longest = 0;
    wait_sent();
    held = desc_wait_longest;
    $display("[%0d] nack: longest hold of a descriptor during the burst %0d cycles", cycle, held);
    if (held > FAST_TICK_HOLD_LIMIT)
      fail($sformatf("a descriptor waited %0d cycles while the wheel placed inserts with ticks every cycle", held));
    drain();
    wait_quiet();
    tick_period = 16;
  endtask

  // Open holes are asked for again after every timeout. Requests held by rsd_ready leave together,
  // and the monitor checks that two of one source cannot have entered the FIFO closer than that.
  task automatic nack_stalled_spacing();
    int sources[$];
    $display("[%0d] nack: open holes on 12 sources asked for again across rsd_ready stalls", cycle);
    set_config(7, 3);
    tighten_timeout_floor();
    tick_period = 8;
    auto_resend = 1'b0;
    source_range(sources, 140, 12, 1);
    foreach (sources[i]) begin
      requests_of[sources[i]] = 0;
      void'(push_desc(sources[i], psn_add(model.base[sources[i]], 1)));
    end
    wait_records();
    repeat (24) begin
      rsd_hold = 1'b1;
      wait_cycles(random_range(3, 150));
      rsd_hold = 1'b0;
      wait_cycles(random_range(1, 60));
    end
    foreach (sources[i])
      if (requests_of[sources[i]] < 3)
        fail($sformatf("source %0d asked only %0d times for a hole left open", sources[i], requests_of[sources[i]]));
    foreach (sources[i])
      void'(push_desc(sources[i], model.base[sources[i]]));
    wait_records();
    wait_cycles(8 * 3 * 4);
    set_config(7, NACK_TIMEOUT_RESET);
    tick_period = 16;
  endtask

  // Wait until every listed source has had a resend request, within a number of ticks
  task automatic wait_requests_from(int sources[$], longint tick_limit, string what);
    longint start_tick;
    int missing;
    start_tick = ticks;
    forever begin
      missing = 0;
      foreach (sources[i])
        if (requests_of[sources[i]] == 0)
          missing++;
      if (missing == 0)
        break;
      if (ticks - start_tick > tick_limit) begin
        foreach (sources[i])
          if (requests_of[sources[i]] == 0) begin
            fail($sformatf("%s: %0d of %0d sources without a resend request %0d ticks on, first source %0d (base 0x%06x)",
                           what, missing, sources.size(), ticks - start_tick, sources[i], model.base[sources[i]]));
          end
      end
      @(posedge clk);
    end
  endtask

  // no request may come before the timeout counted from the hole-opening transfer
  function automatic void check_request_delays(int sources[$], longint hole_tick[SOURCES], int timeout, string what);
    longint delay;
    foreach (sources[i]) begin
      delay = first_request_tick[sources[i]] - hole_tick[sources[i]];
      if (delay < timeout)
        fail($sformatf("%s: source %0d asked %0d ticks after its hole opened, timeout %0d", what, sources[i], delay,
                       timeout));
    end
  endfunction

  // Run the wheel through its slots with closed holes, so no source stays armed from a case
  task automatic flush_wheel();
    tick_period = 1;
    wait_cycles(600);
    tick_period = 16;
    wait_cycles(64);
  endtask

  // Seven checks come due while rsd_ready is low, so the resend FIFO fills and a check waits for
  // room. Hole-opening arrivals must still be taken, and every request must come once rsd_ready
  // is high again.
  task automatic nack_stalled_checks_intake();
    int first[$];
    int later[$];
    int every[$];
    longint hole_tick[SOURCES];
    longint start;
    longint taken_before;
    $display("[%0d] nack: seven checks due with rsd_ready low, then 24 hole-opening arrivals", cycle);
    set_config(7, 8);
    tighten_timeout_floor();
    tick_period = 20;
    auto_resend = 1'b0;
    source_range(first, 0, 7);
    source_range(later, 7, 24);

    // seven holes armed with rsd_ready high
    foreach (first[i]) begin
      requests_of[first[i]] = 0;
      void'(push_desc(first[i], psn_add(model.base[first[i]], 2)));
    end
    wait_records();
    foreach (first[i])
      hole_tick[first[i]] = last_accept_tick[first[i]];

    // 20 ticks with rsd_ready low
    rsd_hold = 1'b1;
    wait_cycles(20 * 20);

    // arrivals while the checks wait for credits
    foreach (later[i]) begin
      requests_of[later[i]] = 0;
      void'(push_desc(later[i], psn_add(model.base[later[i]], 2)));
    end
    start = cycle;
    taken_before = accepted_total;
    while (sending() && cycle - start < 4000)
      @(posedge clk);
    if (sending())
      fail($sformatf("%0d of %0d hole-opening descriptors taken in %0d cycles with rsd_ready low",
                     accepted_total - taken_before, later.size(), cycle - start));
    $display("[%0d] nack: %0d arrivals taken in %0d cycles with rsd_ready low", cycle, later.size(), cycle - start);
    wait_records(4000);
    foreach (later[i])
      hole_tick[later[i]] = last_accept_tick[later[i]];

    // every open hole asked for once rsd_ready is high
    rsd_hold = 1'b0;
    every = first;
    foreach (later[i])
      every.push_back(later[i]);
    wait_requests_from(every, 512, "rsd_ready high again");
    check_request_delays(every, hole_tick, 8, "rsd_ready high again");
    $display("[%0d] nack: all %0d sources asked after rsd_ready rose", cycle, every.size());
    auto_resend = 1'b1;
    drain();
    wait_quiet();
    flush_wheel();
  endtask

  // A tick level at the longest timeout while 500 holes open back to back. Intake must go on,
  // every descriptor must get its record, and with ticks 16 cycles apart every hole is asked for.
  task automatic nack_level_tick_burst();
    int sources[$];
    longint hole_tick[SOURCES];
    longint start;
    longint taken_before;
    $display("[%0d] nack: tick held high at timeout 127, 500 hole-opening arrivals back to back", cycle);
    set_config(7, 127);
    tighten_timeout_floor();
    auto_resend = 1'b0;
    tick_period = 1;
    source_range(sources, 11, 500, 7);
    foreach (sources[i]) begin
      requests_of[sources[i]] = 0;
      void'(push_desc(sources[i], psn_add(model.base[sources[i]], 2)));
    end
    start = cycle;
    taken_before = accepted_total;
    while (sending() && cycle - start < 6000)
      @(posedge clk);
    if (sending())
      fail($sformatf("%0d of %0d hole-opening descriptors taken in %0d cycles with the tick held high",
                     accepted_total - taken_before, sources.size(), cycle - start));
    $display("[%0d] nack: %0d arrivals taken in %0d cycles", cycle, sources.size(), cycle - start);
    wait_records(6000);
    foreach (sources[i])
      hole_tick[sources[i]] = last_accept_tick[sources[i]];

    // ticks 16 cycles apart from here
    tick_period = 16;
    wait_requests_from(sources, 512, "ticks back at 16 cycles");
    check_request_delays(sources, hole_tick, 127, "ticks back at 16 cycles");
    $display("[%0d] nack: all %0d sources asked within 512 ticks", cycle, sources.size());
    auto_resend = 1'b1;
    drain();
    wait_quiet();
    set_config(7, NACK_TIMEOUT_RESET);
    flush_wheel();
  endtask

  task automatic test_nack();
    int source;
    int base;
    longint hole_tick;

    nack_stalled_checks_intake();
    nack_level_tick_burst();
    nack_burst(127);
    nack_burst(64);

    // resend disabled: holes stay silent, then enabling brings the requests
    $display("[%0d] nack: nack_en off, then on", cycle);
    auto_resend = 1'b1;
    set_config(3, 4);
    tick_period = 16;
    for (int s = 0; s < 16; s++) begin
      requests_of[s] = 0;
      void'(push_desc(s, psn_add(model.base[s], 1)));
    end
    wait_records();
    wait_cycles(4 * 16 * 6);
    set_config(7, 4);
    for (int s = 0; s < 16; s++)
      wait_request_of(s, 1, 4000);
    drain();
    wait_quiet();

    // progress since arming re-arms without a request
    $display("[%0d] nack: progress before the timeout re-arms without a request", cycle);
    auto_resend = 1'b0;
    set_config(7, 8);
    tighten_timeout_floor();
    tick_period = 16;
    source = 100;
    base = model.base[source];
    requests_of[source] = 0;
    void'(push_desc(source, psn_add(base, 1)));
    void'(push_desc(source, psn_add(base, 3)));
    wait_records();
    hole_tick = last_accept_tick[source];
    wait_cycles(3 * 16);
    void'(push_desc(source, base));
    wait_request_of(source, 1, 40 * 16);
    if (last_request_psn[source] != psn_add(base, 2))
      fail($sformatf("resend for PSN 0x%06x, expected 0x%06x", last_request_psn[source], psn_add(base, 2)));
    if (first_request_tick[source] - hole_tick < 16)
      fail($sformatf("resend %0d ticks after arming, expected a full re-arm of 8 more",
                     first_request_tick[source] - hole_tick));
    void'(push_desc(source, psn_add(base, 2)));
    wait_records();

    // shortest timeout: a request every tick or so until the hole closes
    $display("[%0d] nack: timeout written as 0 acts as 1", cycle);
    set_config(7, 0);
    tighten_timeout_floor();
    source = 101;
    base = model.base[source];
    requests_of[source] = 0;
    void'(push_desc(source, psn_add(base, 1)));
    wait_request_of(source, 3, 40 * 16);
    void'(push_desc(source, base));
    wait_records();

    // A tick level held high advances the wheel every cycle. Traffic and resends must go on.
    $display("[%0d] nack: tick held high with 64 open holes and traffic", cycle);
    set_config(7, 8);
    tick_period = 1;
    auto_resend = 1'b1;
    for (int s = 300; s < 364; s++)
      void'(push_desc(s, psn_add(model.base[s], 1)));
    for (int s = 364; s < 428; s++)
      void'(push_desc(s, psn_add(model.base[s], 1)));
    for (int k = 0; k < 2000; k++)
      void'(push_desc(428 + k % 64, tx_next[428 + k % 64]));
    wait_records();
    drain();
    wait_quiet();
    tick_period = 16;
    nack_fast_timebase();
    nack_stalled_spacing();

    // resend outputs stalled while many holes come due
    $display("[%0d] nack: rsd_ready held low while 64 sources come due", cycle);
    set_config(7, 2);
    tick_period = 8;
    auto_resend = 1'b1;
    rsd_hold = 1'b1;
    for (int s = 200; s < 264; s++) begin
      requests_of[s] = 0;
      void'(push_desc(s, psn_add(model.base[s], 1)));
    end
    wait_records();
    wait_cycles(800);
    rsd_hold = 1'b0;
    for (int s = 200; s < 264; s++)
      wait_request_of(s, 1, 4000);
    drain();
    wait_quiet();
    set_config(7, NACK_TIMEOUT_RESET);
    check_counters();
  endtask

  // backpressure: stalls on every interface

  task automatic test_backpressure();
    int sources[$];
    int source;
    int base;
    longint accepted_before;

    // random stalls on both outputs and gaps on the input
    $display("[%0d] backpressure: random stalls on dlv_ready and rsd_ready", cycle);
    set_config(7, 8);
    tighten_timeout_floor();
    tick_period = 8;
    auto_resend = 1'b1;
    dlv_stall_percent = 50;
    rsd_stall_percent = 50;
    desc_idle_percent = 20;
    source_range(sources, 1, 32, 7);
    send_random(sources, 2500, 3, 25, 5, 3);
    drain();
    wait_quiet();
    dlv_stall_percent = 0;
    rsd_stall_percent = 0;
    desc_idle_percent = 0;

    // a long hold on dlv_ready stops intake without losing anything
    $display("[%0d] backpressure: dlv_ready held low for 1500 cycles", cycle);
    dlv_hold = 1'b1;
    source_range(sources, 100, 64, 3);
    send_in_order(sources, 400);
    wait_cycles(1200);
    accepted_before = accepted_total;
    wait_cycles(300);
    if (accepted_total != accepted_before || !sending())
      fail("desc_ready stayed high with dlv_ready held low");
    $display("[%0d] backpressure: intake stopped after %0d descriptors", cycle, outstanding.num());
    dlv_hold = 1'b0;
    wait_records();

    // A long chain walk while dlv_ready is low, with an op that recirculates behind it.
    // The hold ends at a different point in each pass.
    for (int pass = 0; pass < 4; pass++) begin
      $display("[%0d] backpressure: chain walk of 100 with dlv_ready low, pass %0d", cycle, pass);
      source = 70 + pass;
      base = model.base[source];
      for (int k = 0; k < 100; k++)
        void'(push_desc(source, psn_add(base, WINDOW + k), 0, -1, -1, 0, 1'b1));
      wait_sent();
      wait_cycles(32);
      dlv_hold = 1'b1;
      for (int k = 0; k < WINDOW; k++)
        void'(push_desc(source, psn_add(base, k)));
      void'(push_desc(source, psn_add(base, 2 * WINDOW - 1)));
      void'(push_desc(source, psn_add(base, 2 * WINDOW - 2)));
      for (int k = 100; k < 111; k++)
        void'(push_desc(source, psn_add(base, WINDOW + k)));
      wait_cycles(100 + 150 * pass);
      dlv_hold = 1'b0;
      drain();
    end

    // The review's re-entry credit case: W and W+1 park, 1, 3 and 0 detach them, and W+2 behind 2
    // must recirculate while delivery credits run out at a different point in each pass.
    for (int pass = 0; pass < 10; pass++) begin
      source = 80 + pass;
      base = model.base[source];
      if (pass == 0)
        $display("[%0d] backpressure: re-entry credit case, dlv_ready falling 0 to 9 cycles in", cycle);
      fork
        begin
          void'(push_desc(source, psn_add(base, WINDOW), 0, -1, -1, 0, 1'b1));
          void'(push_desc(source, psn_add(base, WINDOW + 1), 0, -1, -1, 0, 1'b1));
          void'(push_desc(source, psn_add(base, 1)));
          void'(push_desc(source, psn_add(base, 3)));
          void'(push_desc(source, base));
          void'(push_desc(source, psn_add(base, 2), 1));
          void'(push_desc(source, psn_add(base, WINDOW + 2)));
        end
        begin
          wait_cycles(pass);
          dlv_hold = 1'b1;
          wait_cycles(60);
          dlv_hold = 1'b0;
        end
      join
      tx_next[source] = psn_add(base, WINDOW + 3);
      drain();
    end

    // resend stalled while many holes come due
    $display("[%0d] backpressure: rsd_ready held low with 64 holes", cycle);
    set_config(7, 2);
    tick_period = 4;
    rsd_hold = 1'b1;
    for (int s = 300; s < 364; s++)
      void'(push_desc(s, psn_add(model.base[s], 1)));
    wait_records();
    wait_cycles(800);
    rsd_hold = 1'b0;
    drain();
    wait_quiet();
    set_config(7, NACK_TIMEOUT_RESET);
    check_counters();
  endtask

  // init: source init through INIT_PSN and INIT_SOURCE

  function automatic void push_old(int source, int psn);
    int handle;
    handle = push_desc(source, psn, 0, -1, -1, 0, 1'b1);
    handle_info[handle].old_only = 1'b1;
  endfunction

  // An init races a chain detach and a recirculating op of the same source. The parked
  // descriptors lie inside the new window, so one re-entered after the init would show.
  task automatic init_race(int source, int chain, int offset, bit hold_output);
    int base;
    int new_base;
    longint drops_before;
    logic [31:0] value;
    base = model.base[source];
    new_base = psn_add(base, WINDOW + 5);
    for (int k = 0; k < chain; k++)
      push_old(source, psn_add(base, WINDOW + 5 + k));
    for (int k = 1; k < WINDOW; k++)
      void'(push_desc(source, psn_add(base, k)));
    wait_records_except(source);
    reg_write(REG_INIT_PSN, new_base);
    init_pending[source] = 1'b1;
    init_switched[source] = 1'b0;
    init_psn_of[source] = new_base;
    init_tick_of[source] = ticks;
    init_ok_seen[source] = 1'b0;
    foreach (outstanding[h])
      if (outstanding[h].source == source)
        outstanding[h].init_drop = 1'b1;
    drops_before = model.drop_count;
    fork
      begin
        wait_cycles(offset);
        if (hold_output)
          dlv_hold = 1'b1;
        void'(push_desc(source, base));
        void'(push_desc(source, psn_add(base, 2 * WINDOW - 1)));
        wait_cycles(60);
        dlv_hold = 1'b0;
      end
      begin
        reg_write(REG_INIT_SOURCE, source);
        init_ok_seen[source] = 1'b1;
        init_ok_cycle[source] = cycle;
      end
    join
    finish_init(source);
    $display("[%0d] init: offset %0d, %0d of %0d parked descriptors dropped by the init", cycle, offset,
             model.drop_count - drops_before, chain);
    drain();
  endtask

  // Source first parks one descriptor. Source other parks W and W+1, detaches them with 1 and 0,
  // parks W+2 and detaches it with 2 while the first chain is walked. The init of source first
  // lands at a different point in each pass.
  task automatic init_credit_race(int first, int other, int offset);
    int base;
    int other_base;
    base = model.base[first];
    other_base = model.base[other];
    push_old(first, psn_add(base, WINDOW));
    wait_sent();
    wait_cycles(16);
    reg_write(REG_INIT_PSN, psn_add(base, 7));
    init_pending[first] = 1'b1;
    init_switched[first] = 1'b0;
    init_psn_of[first] = psn_add(base, 7);
    init_tick_of[first] = ticks;
    init_ok_seen[first] = 1'b0;
    foreach (outstanding[h])
      if (outstanding[h].source == first)
        outstanding[h].init_drop = 1'b1;
    fork
      begin
        wait_cycles(offset);
        void'(push_desc(other, psn_add(other_base, WINDOW), 0, -1, -1, 0, 1'b1));
        void'(push_desc(other, psn_add(other_base, WINDOW + 1), 0, -1, -1, 0, 1'b1));
        void'(push_desc(other, psn_add(other_base, 1)));
        void'(push_desc(other, other_base));
        void'(push_desc(other, psn_add(other_base, WINDOW + 2), 0, -1, -1, 0, 1'b1));
        void'(push_desc(other, psn_add(other_base, 2)));
      end
      begin
        reg_write(REG_INIT_SOURCE, first);
        init_ok_seen[first] = 1'b1;
        init_ok_cycle[first] = cycle;
      end
    join
    finish_init(first);
    tx_next[other] = psn_add(other_base, WINDOW + 3);
    drain();
  endtask

  task automatic test_init();
    int sources[$];
    int source;
    int base;
    logic [31:0] value;
    tick_period = 16;

    // window restarts at INIT_PSN
    $display("[%0d] init: window restarts at INIT_PSN", cycle);
    source = 33;
    push_run(source, 37);
    wait_records();
    init_source(source, 1000);
    reg_read(REG_INIT_PSN, value);
    reg_read(REG_INIT_SOURCE, value);
    void'(push_desc(source, 1000, 0, STATUS_ACCEPTED, 1000));
    void'(push_desc(source, 999, 0, STATUS_DUPLICATE, 1000, 0, 1'b1));
    void'(push_desc(source, 36, 0, STATUS_DUPLICATE, 1000, 0, 1'b1));
    void'(push_desc(source, 1000 + WINDOW, 0, -1, -1, 0, 1'b1));
    for (int k = 1; k < WINDOW; k++)
      void'(push_desc(source, 1000 + k));
    tx_next[source] = 1001 + WINDOW;
    wait_records();

    // an armed hole of the old window sends no request after the init
    $display("[%0d] init: armed hole dropped by the init", cycle);
    set_config(7, 8);
    tighten_timeout_floor();
    tick_period = 16;
    source = 34;
    base = model.base[source];
    void'(push_desc(source, psn_add(base, 1)));
    wait_records();
    wait_cycles(16);
    init_source(source, 5000);
    requests_of[source] = 0;
    wait_cycles(16 * 8 * 3);
    if (requests_of[source] != 0)
      fail("resend request for a hole that the init removed");

    // the first hole of the new window is asked for by the usual rules
    void'(push_desc(source, 5001, 0, STATUS_ACCEPTED, 4999));
    wait_request_of(source, 1, 16 * 600);
    if (last_request_psn[source] != 5000)
      fail($sformatf("resend for PSN 0x%06x after the init, expected 0x001388", last_request_psn[source]));
    void'(push_desc(source, 5000, 0, STATUS_ACCEPTED, 5001));
    wait_records();
    tick_period = 16;

    // init against parked and recirculating traffic, with the init arriving at different points
    for (int offset = 0; offset < 96; offset += 8)
      init_race(35, 26, offset, 1'b0);

    // init while a long detached chain is walked with dlv_ready low
    for (int offset = 0; offset < 64; offset += 16)
      init_race(36, 60, offset, 1'b1);

    // An init that needs a detached-chain slot while another source's chains fill the queue
    for (int offset = 0; offset < 48; offset += 8) begin
      if (offset == 0)
        $display("[%0d] init: init while another source detaches two chains, offsets 0 to 40", cycle);
      init_credit_race(50, 51, offset);
    end

    // init while other sources run at full rate
    $display("[%0d] init: init during full-rate traffic of 64 other sources", cycle);
    source_range(sources, 128, 64, 1);
    send_in_order(sources, 1500);
    wait_cycles(300);
    init_source(37, 4242);
    wait_records();
    void'(push_desc(37, 4242, 0, STATUS_ACCEPTED, 4242));
    wait_records();

    // two inits of one source in a row, upper bits of INIT_SOURCE ignored
    $display("[%0d] init: two inits in a row", cycle);
    start_init(38, 77);
    finish_init(38);
    init_pending[38] = 1'b1;
    init_psn_of[38] = 88;
    init_tick_of[38] = ticks;
    reg_write(REG_INIT_PSN, 88);
    init_ok_seen[38] = 1'b0;
    reg_write(REG_INIT_SOURCE, 32'hFFFFFE00 | 38);
    init_ok_seen[38] = 1'b1;
    init_ok_cycle[38] = cycle;
    finish_init(38);
    reg_read(REG_INIT_SOURCE, value);
    void'(push_desc(38, 88, 0, STATUS_ACCEPTED, 88));
    void'(push_desc(38, 77, 0, STATUS_DUPLICATE, 88, 0, 1'b1));
    wait_records();
    check_counters();
  endtask

  // ring: registers, errors, counters, forwarding and configuration around resets

  task automatic expect_frame(logic [47:0] frame, logic [47:0] expected);
    logic [47:0] reply;
    bit delivered;
    ring_transfer(frame, reply, delivered);
    if (!delivered || reply != expected)
      fail($sformatf("ring frame 0x%012x came back as 0x%012x, expected 0x%012x", frame, reply, expected));
  endtask

  // keep the descriptor queue topped up with beyond descriptors of a set of sources
  function automatic void push_beyond(int sources[$], int count);
    int source;
    int psn;
    for (int i = 0; i < count; i++) begin
      source = sources[i % sources.size()];
      psn = psn_add(model.base[source], WINDOW + random_range(0, WINDOW - 1));
      void'(push_desc(source, psn, 0, STATUS_DROPPED, psn, 0, 1'b1));
    end
  endfunction

  // Beyond descriptors one a cycle while CTRL switches between 0x5 (park_en clear) and 0x6
  // (receive_en clear). Both sets drop every one of them, so none may park.
  task automatic ring_enable_switches();
    int sources[$];
    int ctrl;
    longint first_accepted;
    $display("[%0d] ring: beyond descriptors from 64 sources while CTRL switches between 0x5 and 0x6", cycle);
    set_config(5, cfg_timeout);
    source_range(sources, 192, 64, 1);
    first_accepted = accepted_total;
    push_beyond(sources, 400);
    for (int n = 0; n < 20; n++) begin
      ctrl = n % 2 == 0 ? 6 : 5;
      config_begin(ctrl, cfg_timeout);
      reg_write(REG_CTRL, ctrl);
      config_end();
      if (send_queue.size() < 300)
        push_beyond(sources, 300);
    end
    wait_sent();
    wait_cycles(64);
    if (outstanding.num() != 0)
      fail($sformatf("%0d of %0d beyond descriptors held without a record after 20 switches between CTRL 0x5 and 0x6",
                     outstanding.num(), accepted_total - first_accepted));
    $display("[%0d] ring: %0d beyond descriptors dropped across 20 switches", cycle, accepted_total - first_accepted);
    set_config(7, cfg_timeout);
  endtask

  // Timer checks of open holes while CTRL switches between 0x3 (nack_en clear) and 0x7, with
  // rsd_ready stalls. A request may only leave for a check under nack_en set. A check that issued
  // under nack_en clear and commits after the switch cannot be told at the ports from one that
  // issued under the new set, so this case holds the bench's request rules and the bounds only.
  task automatic ring_nack_switches();
    int sources[$];
    int ctrl;
    $display("[%0d] ring: open holes on 16 sources while CTRL switches between 0x3 and 0x7", cycle);
    set_config(7, 2);
    tighten_timeout_floor();
    tick_period = 4;
    auto_resend = 1'b0;
    rsd_stall_percent = 30;
    source_range(sources, 160, 16, 1);
    foreach (sources[i]) begin
      requests_of[sources[i]] = 0;
      void'(push_desc(sources[i], psn_add(model.base[sources[i]], 1)));
    end
    wait_records();
    for (int n = 0; n < 20; n++) begin
      wait_cycles(random_range(0, 40));
      ctrl = n % 2 == 0 ? 3 : 7;
      config_begin(ctrl, 2);
      reg_write(REG_CTRL, ctrl);
      config_end();
    end

    // every hole asked for under nack_en set, then closed
    rsd_stall_percent = 0;
    tick_period = 16;
    foreach (sources[i])
      requests_of[sources[i]] = 0;
    wait_requests_from(sources, 512, "nack_en set again");
    foreach (sources[i])
      void'(push_desc(sources[i], model.base[sources[i]]));
    wait_records();
    wait_cycles(16 * 8);
    set_config(7, NACK_TIMEOUT_RESET);
  endtask

  task automatic test_ring();
    int sources[$];
    int source;
    int base;
    int accepted;
    int command;
    int hop;
    int address;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [47:0] frame;
    longint hole_tick;
    longint delay;
    int codes[$];
    tick_period = 16;

    // reset values
    $display("[%0d] ring: reset values", cycle);
    for (int a = 0; a <= 8; a++) begin
      reg_read(a, value);
      if ((a inside {[2:5], 8}) && value != 0)
        fail($sformatf("register 0x%02x reads 0x%08x after reset, expected 0", a, value));
    end

    // write and read back, with the unused bits set
    $display("[%0d] ring: read and write every configuration register", cycle);
    for (int v = 0; v < 8; v++) begin
      reg_write(REG_CTRL, 32'hFFFFFFF8 | v);
      reg_read(REG_CTRL, value);
    end
    timeout_floor = 1;
    reg_write(REG_NACK_TIMEOUT, 1);
    reg_read(REG_NACK_TIMEOUT, value);
    reg_write(REG_NACK_TIMEOUT, 127);
    reg_read(REG_NACK_TIMEOUT, value);
    reg_write(REG_NACK_TIMEOUT, 0);
    reg_read(REG_NACK_TIMEOUT, value);
    reg_write(REG_NACK_TIMEOUT, 32'hFFFFFF85);
    reg_read(REG_NACK_TIMEOUT, value);
    reg_write(REG_INIT_PSN, 32'hFFFFFF);
    reg_read(REG_INIT_PSN, value);
    reg_write(REG_INIT_PSN, 32'hFF123456);
    reg_read(REG_INIT_PSN, value);
    set_config(7, NACK_TIMEOUT_RESET);
    init_source(511, 0);
    reg_read(REG_INIT_SOURCE, value);

    // read-only registers and unknown addresses answer ERROR
    $display("[%0d] ring: errors for read-only registers and unknown addresses", cycle);
    reg_write(REG_DROP_COUNT_LO, 32'h12345678);
    reg_write(REG_DROP_COUNT_HI, 32'h12345678);
    reg_write(REG_DUP_COUNT_LO, 32'h12345678);
    reg_write(REG_DUP_COUNT_HI, 32'h12345678);
    reg_write(REG_STATUS, 32'h12345678);
    reg_read(8'h09, value);
    reg_write(8'h09, 32'h1);
    reg_read(8'h0F, value);
    reg_read(8'h10, value);
    reg_write(8'h7F, 32'h5);
    reg_read(8'h80, value);
    reg_read(8'hFF, value);
    reg_write(8'hFF, 32'hFFFFFFFF);
    check_counters();
    check_status_idle();

    // counters against the bench's own count
    $display("[%0d] ring: counters", cycle);
    source = 50;
    push_run(source, 20);
    for (int k = 0; k < 7; k++)
      void'(push_desc(source, psn_add(tx_next[source], -random_range(1, 20)), 0, STATUS_DUPLICATE, -1, 0, 1'b1));
    wait_records();
    set_config(5, NACK_TIMEOUT_RESET);
    for (int k = 0; k < 5; k++)
      void'(push_desc(source, psn_add(tx_next[source], WINDOW + k), 0, STATUS_DROPPED, -1, 0, 1'b1));
    wait_records();
    set_config(7, NACK_TIMEOUT_RESET);
    check_counters();

    // a LO read takes the snapshot of both counters
    $display("[%0d] ring: counter snapshots", cycle);
    reg_read(REG_DROP_COUNT_LO, value);
    if (value != 32'(model.drop_count))
      fail($sformatf("DROP_COUNT_LO 0x%08x, expected 0x%08x", value, 32'(model.drop_count)));
    for (int k = 0; k < 3; k++)
      void'(push_desc(source, psn_add(tx_next[source], -1), 0, STATUS_DUPLICATE, -1, 0, 1'b1));
    wait_records();
    reg_read(REG_DUP_COUNT_HI, value);
    if (value != 0)
      fail($sformatf("DUP_COUNT_HI 0x%08x, expected 0", value));
    reg_read(REG_DUP_COUNT_LO, value);
    if (value != 32'(model.dup_count))
      fail($sformatf("DUP_COUNT_LO 0x%08x, expected 0x%08x", value, 32'(model.dup_count)));
    check_counters();

    // counters read while traffic runs
    $display("[%0d] ring: counters read during traffic", cycle);
    source_range(sources, 20, 16, 9);
    fork
      begin
        send_random(sources, 1500, 0, 10, 15, 0);
        wait_records();
      end
      begin
        for (int k = 0; k < 10; k++) begin
          check_counter_bounds(REG_DUP_COUNT_LO);
          check_counter_bounds(REG_DROP_COUNT_LO);
        end
      end
    join
    drain();
    wait_quiet();
    check_counters();

    // A request with a hop count is forwarded one hop down and does nothing here. Responses
    // and unknown commands pass unchanged.
    $display("[%0d] ring: forwarding by hop count", cycle);
    expect_frame(pack_frame(CMD_READ, 1, REG_CTRL, 0), pack_frame(CMD_READ, 0, REG_CTRL, 0));
    expect_frame(pack_frame(CMD_WRITE, 1, REG_CTRL, 0), pack_frame(CMD_WRITE, 0, REG_CTRL, 0));
    expect_frame(pack_frame(CMD_READ_OK, 0, REG_CTRL, 32'hDEADBEEF), pack_frame(CMD_READ_OK, 0, REG_CTRL, 32'hDEADBEEF));
    reg_read(REG_CTRL, value);
    for (hop = 2; hop < 16; hop++) begin
      address = random_range(0, 255);
      pattern = random32();
      command = chance(50) ? CMD_READ : CMD_WRITE;
      expect_frame(pack_frame(command, hop, address, pattern), pack_frame(command, hop - 1, address, pattern));
    end
    for (command = 0; command < 16; command++) begin
      if (command == CMD_READ || command == CMD_WRITE)
        continue;
      for (int k = 0; k < 2; k++) begin
        hop = k == 0 ? 0 : random_range(1, 15);
        frame = pack_frame(command, hop, random_range(0, 255), random32());
        expect_frame(frame, frame);
      end
    end
    reg_read(REG_CTRL, value);
    reg_read(REG_NACK_TIMEOUT, value);

    // one frame at a time: a second frame waits while the first response is held
    $display("[%0d] ring: one frame at a time", cycle);
    ring_out_hold = 1'b1;
    ring_received.delete();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b1;
    ring_in_data = pack_frame(CMD_READ, 0, REG_CTRL, 0);
    do
      @(posedge ring_clk);
    while (!ring_in_ready);
    #(RING_DRIVE_NS);
    ring_in_data = pack_frame(CMD_READ, 0, REG_NACK_TIMEOUT, 0);
    accepted = 0;
    repeat (30) begin
      @(posedge ring_clk);
      if (ring_in_ready)
        accepted++;
    end
    if (accepted != 0)
      fail("a second ring frame was taken while the first response was held");
    ring_out_hold = 1'b0;
    do
      @(posedge ring_clk);
    while (!ring_in_ready);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
    while (ring_received.size() < 2)
      @(posedge ring_clk);
    if (ring_received[0] != pack_frame(CMD_READ_OK, 0, REG_CTRL, model.reg_ctrl) ||
        ring_received[1] != pack_frame(CMD_READ_OK, 0, REG_NACK_TIMEOUT, model.reg_timeout))
      fail($sformatf("held ring responses 0x%012x and 0x%012x", ring_received[0], ring_received[1]));

    // random stalls on ring_out
    ring_out_stall_percent = 60;
    for (int k = 0; k < 12; k++) begin
      reg_write(REG_INIT_PSN, random32());
      reg_read(REG_INIT_PSN, value);
    end
    ring_out_stall_percent = 0;

    // Slow the core clock to 40 ns, so that the core still holds its acknowledge of one init or
    // snapshot when the next request of that kind reaches the node. The node must wait for it.
    $display("[%0d] ring: inits and counter reads back to back with a 40 ns core clock", cycle);
    clk_stretch_ns = 40.0 - clk_period_ns;
    start_init(120, 32'h00ABCD);
    start_init(121, 32'h00ABCD);
    finish_init(120);
    finish_init(121);
    check_counters();
    fork
      begin
        for (int k = 0; k < 60; k++)
          void'(push_desc(50, psn_add(tx_next[50], -random_range(1, 20)), 0, STATUS_DUPLICATE, -1, 0, 1'b1));
        wait_records();
      end
      begin
        for (int k = 0; k < 6; k++)
          check_counter_bounds(REG_DUP_COUNT_LO);
      end
    join
    check_counters();
    clk_stretch_ns = 0.0;
    reg_read(REG_INIT_SOURCE, value);
    push_run(120, 5);
    push_run(121, 5);
    wait_records();
    ring_enable_switches();
    ring_nack_switches();

    // Core registers answer ERROR during a core reset, while configuration written then
    // reaches the core when it comes out.
    $display("[%0d] ring: configuration written and core registers read during a core reset", cycle);
    fork
      core_reset_pulse(600.0);
      begin
        wait_ring_cycles(6);
        reg_write(REG_CTRL, 5);
        reg_write(REG_NACK_TIMEOUT, 5);
        reg_read(REG_DROP_COUNT_LO, value);
        reg_read(REG_DUP_COUNT_HI, value);
        reg_write(REG_INIT_SOURCE, 3);
        reg_read(REG_INIT_SOURCE, value);
        reg_read(REG_STATUS, value);
        if (!value[0])
          fail($sformatf("STATUS 0x%08x during core reset", value));
      end
    join
    reg_read(REG_DUP_COUNT_LO, value);
    settle_after_reset();
    reg_read(REG_CTRL, value);
    reg_read(REG_NACK_TIMEOUT, value);
    check_counters();
    tick_period = 16;
    tighten_timeout_floor();
    source = 90;
    base = model.base[source];
    void'(push_desc(source, psn_add(base, WINDOW), 0, STATUS_DROPPED, psn_add(base, WINDOW), 0, 1'b1));
    requests_of[source] = 0;
    void'(push_desc(source, psn_add(base, 1)));
    wait_records();
    hole_tick = last_accept_tick[source];
    wait_request_of(source, 1, 2000);
    delay = first_request_tick[source] - hole_tick;
    if (delay < 5 || delay > 7)
      fail($sformatf("resend request %0d ticks after the hole with a timeout of 5", delay));
    void'(push_desc(source, base));
    wait_records();

    // configuration written in the first cycle after a ring reset ends
    $display("[%0d] ring: configuration written as a ring reset ends", cycle);
    fork
      ring_reset_pulse();
      begin
        wait_ring_cycles(2);
        reg_write(REG_CTRL, 3);
      end
    join
    resettle();
    reg_read(REG_CTRL, value);
    reg_read(REG_NACK_TIMEOUT, value);
    source = 91;
    base = model.base[source];
    void'(push_desc(source, psn_add(base, WINDOW), 0, -1, -1, 0, 1'b1));
    void'(push_desc(source, psn_add(base, 1)));
    wait_sent();
    wait_cycles(16 * 8 * 2);
    if (outstanding_of[source] != 1)
      fail("beyond-window descriptor not parked after the ring reset");
    tx_next[source] = psn_add(base, WINDOW + 1);
    drain();
    set_config(7, NACK_TIMEOUT_RESET);
    wait_quiet();
    check_counters();
    check_status_idle();
  endtask

  // resets

  // forget descriptors that were queued or offered but not taken, while desc_ready is low
  function automatic void drop_queue();
    longint key;
    foreach (send_queue[i]) begin
      key = psn_key(send_queue[i].source, send_queue[i].psn);
      if (psn_inflight.exists(key)) begin
        psn_inflight[key]--;
        if (psn_inflight[key] <= 0)
          psn_inflight.delete(key);
      end
      handle_info.delete(send_queue[i].handle);
    end
    send_queue.delete();
    if (desc_presenting) begin
      key = psn_key(desc_current.source, desc_current.psn);
      if (psn_inflight.exists(key)) begin
        psn_inflight[key]--;
        if (psn_inflight[key] <= 0)
          psn_inflight.delete(key);
      end
      handle_info.delete(desc_current.handle);
      desc_presenting = 1'b0;
    end
  endfunction

  task automatic reset_kind(int kind, real length_ns = RESET_MIN_NS);
    case (kind)
      0: core_reset_pulse(length_ns);
      1: ring_reset_pulse(length_ns);
      default: both_reset_pulse(length_ns);
    endcase
  endtask

  function automatic string reset_name(int kind);
    return kind == 0 ? "core" : (kind == 1 ? "ring" : "both");
  endfunction

  // A reset of the given kind with a descriptor and a ring frame held valid through it.
  // Both must go through on the first ready after the reset.
  task automatic reset_with_held_access(int kind, real length_ns, int held_source);
    logic [31:0] value;
    fork
      reset_kind(kind, length_ns);
      begin
        if (kind != 1) begin
          wait_cycles(8);
          drop_queue();
          wait_cycles(4);
          void'(push_desc(held_source, 0, 0, STATUS_ACCEPTED, 0));
        end
      end
      begin
        wait_ring_cycles(2);
        reg_read(kind == 0 ? REG_DROP_COUNT_LO : REG_NACK_TIMEOUT, value);
      end
    join
    if (kind != 1)
      settle_after_reset();
    else
      resettle();
  endtask

  // a reset in one cycle of a configuration write or a counter read crossing between the clocks
  task automatic transfer_reset(int kind, bit counter_read, int offset, int ctrl, int check_source);
    logic [47:0] frame;
    logic [47:0] reply;
    bit delivered;
    longint drops_before;
    logic [31:0] value;
    drops_before = model.drop_count;
    if (counter_read)
      frame = pack_frame(CMD_READ, 0, REG_DROP_COUNT_LO, 0);
    else
      frame = pack_frame(CMD_WRITE, 0, REG_CTRL, ctrl);
    fork
      ring_transfer(frame, reply, delivered);
      begin
        do
          @(posedge ring_clk);
        while (!(ring_in_valid && ring_in_ready));
        if (kind == 0)
          wait_cycles(offset);
        else
          wait_ring_cycles(offset);
        #0.2;
        reset_kind(kind);
      end
    join

    // the transfer completes, or a ring reset loses it
    if (kind == 0 && !delivered)
      fail($sformatf("ring frame 0x%012x lost in a core reset", frame));
    if (delivered) begin
      if (counter_read) begin
        if (!((reply[47:44] == CMD_READ_OK && reply[31:0] == 32'(drops_before)) ||
              (reply[47:44] == CMD_ERROR && reply[31:0] == 0)))
          fail($sformatf("counter read across a %s reset answered 0x%012x, count was %0d", reset_name(kind), reply,
                         drops_before));
      end
      else begin
        if (reply != pack_frame(CMD_WRITE_OK, 0, REG_CTRL, ctrl))
          fail($sformatf("CTRL write across a %s reset answered 0x%012x", reset_name(kind), reply));
        if (kind == 0)
          model.reg_ctrl = ctrl;
      end
    end
    if (kind != 1)
      settle_after_reset();
    else
      resettle();

    // the core runs on the configuration that the ring node holds
    reg_read(REG_CTRL, value);
    void'(push_desc(check_source, tx_next[check_source], 0, -1, -1, 0, 1'b1));
    wait_records();
    tx_next[check_source] = model.base[check_source];
  endtask

  task automatic measure_transfer(bit counter_read, output int core_cycles);
    logic [47:0] reply;
    bit delivered;
    longint start;
    longint frames;
    fork
      ring_transfer(counter_read ? pack_frame(CMD_READ, 0, REG_DROP_COUNT_LO, 0) :
                    pack_frame(CMD_WRITE, 0, REG_CTRL, 7), reply, delivered);
      begin
        do
          @(posedge ring_clk);
        while (!(ring_in_valid && ring_in_ready));
        start = cycle;
        frames = ring_out_count;
        while (ring_out_count == frames)
          @(posedge clk);
        core_cycles = int'(cycle - start);
      end
    join
    if (!counter_read)
      model.reg_ctrl = 7;
  endtask

  // a core reset in one cycle of a source init crossing between the clocks
  task automatic init_reset(int source, int offset);
    logic [47:0] frame;
    logic [47:0] reply;
    bit delivered;
    logic [31:0] value;
    frame = pack_frame(CMD_WRITE, 0, REG_INIT_SOURCE, source);
    fork
      ring_transfer(frame, reply, delivered);
      begin
        do
          @(posedge ring_clk);
        while (!(ring_in_valid && ring_in_ready));
        wait_cycles(offset);
        #0.2;
        core_reset_pulse();
      end
    join

    // A reset right after the frame is taken puts the core in reset before the request reaches
    // it, so the write must end with ERROR. Later resets may meet the WRITE_OK.
    if (!delivered)
      fail($sformatf("INIT_SOURCE write 0x%012x lost in a core reset", frame));
    if (reply != pack_frame(CMD_WRITE_OK, 0, REG_INIT_SOURCE, source) &&
        reply != pack_frame(CMD_ERROR, 0, REG_INIT_SOURCE, 0))
      fail($sformatf("INIT_SOURCE write across a core reset answered 0x%012x", reply));
    if (offset == 0 && reply[47:44] != CMD_ERROR)
      fail($sformatf("INIT_SOURCE write answered 0x%012x, but the core was in reset before it could take it",
                     reply));
    model.reg_init_source = source;
    settle_after_reset();
    reg_read(REG_INIT_SOURCE, value);

    // check that the reset undid the init and the source starts at PSN 0
    void'(push_desc(source, 0, 0, STATUS_ACCEPTED, 0));
    wait_records();
  endtask

  task automatic measure_init(int source, output int core_cycles);
    longint start;
    longint frames;
    fork
      init_source(source, model.reg_init_psn);
      begin
        do
          @(posedge ring_clk);
        while (!(ring_in_valid && ring_in_ready && ring_in_data[47:32] == {4'(CMD_WRITE), 4'd0, 8'(REG_INIT_SOURCE)}));
        start = cycle;
        frames = ring_out_count;
        while (ring_out_count == frames)
          @(posedge clk);
        core_cycles = int'(cycle - start);
      end
    join
  endtask

  // Test mode only hands the resets to the pins, so traffic, configuration and counters behave
  // as in the functional mode. A ring reset alone then reaches ring_in_ready on its first edge.
  task automatic test_mode_traffic();
    int sources[$];
    $display("[%0d] resets: traffic, configuration, counters and a ring reset with test_mode high", cycle);
    set_config(7, 4);
    tighten_timeout_floor();
    tick_period = 8;
    auto_resend = 1'b1;
    push_run(7, 20);
    source_range(sources, 300, 16, 3);
    fork
      begin
        send_random(sources, 600, 3, 20, 10, 2);
        wait_sent();
      end
      begin
        for (int k = 0; k < 3; k++) begin
          wait_cycles(random_range(40, 120));
          check_counter_bounds(k % 2 == 0 ? REG_DUP_COUNT_LO : REG_DROP_COUNT_LO);
        end
      end
    join
    fork
      ring_reset_pulse();
      begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        if (ring_in_ready)
          fail("ring_in_ready still high one ring_clk edge into a ring reset in test mode");
      end
    join
    resettle();
    drain();
    wait_quiet();
    check_counters();
    tighten_timeout_floor();
    test_mode = 1'b0;
  endtask

  // Scan shift at the RTL: both clocks at the 10 ns shift period, test_mode and scan_en high,
  // resets held inactive and every handshake idle. The RTL ties scan_out low, while a netlist
  // carries each chain there, so after a constant fill longer than any chain every bit must
  // either still be low or show the fill. Both resets in test mode must then clear whatever the
  // shift left behind.
  localparam int SHIFT_FILL_CYCLES = 1400;

  task automatic scan_shift_case();
    logic [8:0] after_fill[2];
    logic [8:0] seen_high;
    logic [31:0] value;
    $display("[%0d] resets: %0d shift cycles at 10 ns with scan_en and test_mode high", cycle,
             2 * SHIFT_FILL_CYCLES + 100);
    tick_period = 0;
    auto_resend = 1'b0;
    wait_quiet();
    dlv_hold = 1'b1;
    rsd_hold = 1'b1;
    ring_out_hold = 1'b1;
    wait_cycles(4);
    scan_shifting = 1'b1;
    clk_stretch_ns = 10.0 - clk_period_ns;
    ring_stretch_ns = 10.0 - RING_PERIOD_NS;
    test_mode = 1'b1;
    scan_en = 1'b1;
    seen_high = '0;
    for (int fill = 0; fill < 2; fill++) begin
      scan_in = fill == 0 ? '0 : '1;
      repeat (SHIFT_FILL_CYCLES) begin
        @(posedge clk);
        seen_high = seen_high | scan_out;
      end
      after_fill[fill] = scan_out;
    end
    repeat (100) begin
      @(negedge clk);
      scan_in = 9'(random32());
    end
    if (after_fill[0] == '0 && after_fill[1] == '0) begin
      if (seen_high != '0)
        fail($sformatf("scan_out bits 0x%03x rose during the shift, but stay low after both fills", seen_high));
      $display("[%0d] resets: scan_out stayed low, as the RTL ties it", cycle);
    end
    else if ((after_fill[0] ^ after_fill[1]) == '1) begin
      $display("[%0d] resets: every scan_out followed its chain's fill", cycle);
    end
    else begin
      fail($sformatf("scan_out 0x%03x after a fill of zeros and 0x%03x after ones: neither tied low nor a chain",
                     after_fill[0], after_fill[1]));
    end

    // leave the shift mode and clear it with both resets in test mode
    scan_en = 1'b0;
    scan_in = '0;
    clk_stretch_ns = 0.0;
    ring_stretch_ns = 0.0;
    wait_cycles(2);
    fork
      both_reset_pulse();
      begin
        wait_cycles(6);
        scan_shifting = 1'b0;
        dlv_hold = 1'b0;
        rsd_hold = 1'b0;
        ring_out_hold = 1'b0;
      end
    join
    settle_after_reset();
    test_mode = 1'b0;

    // registers at their reset values, counters clear and windows at PSN 0
    for (int a = 0; a <= 8; a++)
      reg_read(a, value);
    check_counters();
    check_status_idle();
    for (int s = 0; s < SOURCES; s += 73) begin
      push_run(s, 3);
      if (s % 2 == 0) begin
        void'(push_desc(s, psn_add(tx_next[s], WINDOW + 1), 0, -1, -1, 0, 1'b1));
        tx_next[s] = psn_add(tx_next[s], WINDOW + 2);
      end
    end
    drain();
    wait_quiet();
  endtask

  task automatic test_resets();
    int sources[$];
    int kind;
    int length;
    int ctrl;
    int check_source;
    int span;
    int ring_span;
    real length_ns;

    // core reset alone in mid-traffic
    $display("[%0d] resets: core reset in mid-traffic, accesses held through it", cycle);
    set_config(7, 4);
    tighten_timeout_floor();
    tick_period = 16;
    auto_resend = 1'b1;
    source_range(sources, 0, 64, 1);
    send_random(sources, 3000, 4, 20, 4, 4);
    wait_cycles(1500);
    reset_with_held_access(0, RESET_MIN_NS, 5);
    wait_records();
    check_counters();
    wait_cycles(4 * 8 * 4);
    check_park_capacity(200);

    // ring reset alone in mid-traffic, the core keeps running and takes the defaults
    $display("[%0d] resets: ring reset in mid-traffic", cycle);
    set_config(5, 5);
    tick_period = 16;
    send_random(sources, 2000, 2, 10, 3, 3);
    wait_cycles(600);
    reset_with_held_access(1, RESET_MIN_NS, 0);
    drain();
    wait_quiet();
    check_counters();
    tighten_timeout_floor();

    // both resets together at minimum length
    $display("[%0d] resets: both resets together at minimum length", cycle);
    send_random(sources, 1000, 2, 10, 3, 3);
    wait_cycles(400);
    reset_with_held_access(2, RESET_MIN_NS, 6);
    wait_records();
    check_counters();

    // from random start states
    for (int i = 0; i < 6; i++) begin
      kind = i % 3;
      length_ns = RESET_MIN_NS + real'(random_range(0, 40));
      ctrl = chance(50) ? 7 : (chance(50) ? 5 : 3);
      set_config(ctrl, random_range(1, 12));
      tick_period = random_range(2, 16);
      source_range(sources, random_range(0, 511), random_range(1, 64), 2 * random_range(0, 100) + 1);
      $display("[%0d] resets: %s reset of %0.1f ns from a random state, CTRL %0d, timeout %0d, tick every %0d, %0d sources",
               cycle, reset_name(kind), length_ns, ctrl, cfg_timeout, tick_period, sources.size());
      send_random(sources, 2000, random_range(0, 6), random_range(0, 40), random_range(0, 10),
                  random_range(0, 4));
      wait_cycles(random_range(100, 1500));
      reset_with_held_access(kind, length_ns, random_range(0, 511));
      drain();
      wait_quiet();
      check_counters();
      tighten_timeout_floor();
    end

    // each cycle of a configuration write and of a counter read crossing between the clocks
    set_config(7, NACK_TIMEOUT_RESET);
    tick_period = 0;
    measure_transfer(1'b0, span);
    measure_transfer(1'b1, ring_span);
    if (ring_span > span)
      span = ring_span;
    ring_span = int'(real'(span) * clk_period_ns / RING_PERIOD_NS) + 2;
    $display("[%0d] resets: a ring transfer takes up to %0d core cycles, sweeping resets across it", cycle, span);
    check_source = 480;
    for (kind = 0; kind < 3; kind++) begin
      for (int counter_read = 0; counter_read < 2; counter_read++) begin
        for (int offset = 0; offset <= (kind == 0 ? span + 2 : ring_span); offset++) begin
          ctrl = offset % 2 == 0 ? 6 : 7;
          transfer_reset(kind, counter_read[0], offset, ctrl, check_source);
        end
        $display("[%0d] resets: %s reset swept across a %s", cycle, reset_name(kind),
                 counter_read ? "counter read" : "configuration write");
      end
    end

    // each cycle of a source init crossing between the clocks, cut by a core reset
    reg_write(REG_INIT_PSN, 32'h654321);
    measure_init(481, span);
    $display("[%0d] resets: a source init takes up to %0d core cycles, sweeping core resets across it", cycle, span);
    for (int offset = 0; offset <= span + 2; offset++)
      init_reset(481, offset);

    // Test mode hands both resets straight to the flops, so the ports fall on the first edge
    $display("[%0d] resets: both resets in test mode, without the synchronizers", cycle);
    set_config(7, NACK_TIMEOUT_RESET);
    wait_quiet();
    test_mode = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
    if (!desc_ready || !ring_in_ready)
      fail("desc_ready or ring_in_ready low at idle before the test-mode reset");
    fork
      both_reset_pulse();
      begin
        @(posedge clk);
        #(DRIVE_NS);
        if (desc_ready)
          fail("desc_ready still high one clk edge into a reset in test mode");
      end
      begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        if (ring_in_ready)
          fail("ring_in_ready still high one ring_clk edge into a reset in test mode");
      end
    join
    settle_after_reset();
    test_mode_traffic();
    scan_shift_case();

    set_config(7, NACK_TIMEOUT_RESET);
    wait_quiet();
    check_counters();
  endtask

  // random: phases of mixed traffic, stalls and configuration

  task automatic test_random();
    int sources[$];
    int counts[6] = '{1, 2, 4, 8, 32, 512};
    int ctrl;
    int count;
    int source;
    auto_resend = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      ctrl = chance(70) ? 7 : (chance(50) ? 5 : 3);
      set_config(ctrl, random_range(1, 20));
      tighten_timeout_floor();
      tick_period = 4 * random_range(1, 8);
      dlv_stall_percent = chance(50) ? 0 : random_range(5, 60);
      rsd_stall_percent = chance(50) ? 0 : random_range(5, 60);
      desc_idle_percent = chance(50) ? 0 : random_range(5, 40);
      count = counts[random_range(0, 5)];
      source_range(sources, random_range(0, 511), count, 2 * random_range(0, 255) + 1);
      $display("[%0d] random: phase %0d, %0d sources, CTRL %0d, timeout %0d, tick every %0d, stalls %0d/%0d/%0d",
               cycle, phase, count, ctrl, cfg_timeout, tick_period, dlv_stall_percent, rsd_stall_percent,
               desc_idle_percent);
      fork
        begin
          send_random(sources, random_range(800, 1600), random_range(0, 6), random_range(0, 40),
                      random_range(0, 10), random_range(0, 4));
          wait_sent();
        end
        begin
          for (int k = 0; k < 3; k++) begin
            wait_cycles(random_range(50, 300));
            check_counter_bounds(chance(50) ? REG_DUP_COUNT_LO : REG_DROP_COUNT_LO);
          end
        end
      join
      if (phase == 3) begin
        source = sources[0];
        drain();
        init_source(source, random32());
      end
      drain();
      wait_quiet();
      check_counters();
    end
    dlv_stall_percent = 0;
    rsd_stall_percent = 0;
    desc_idle_percent = 0;
    set_config(7, NACK_TIMEOUT_RESET);
    check_park_capacity(random_range(0, 511));
  endtask

  // few_flow: a few repeating sources of one macro row mixed with new ones, against random sources

  localparam int FEW_FLOW_WARMUP = 200;
  localparam int FEW_FLOW_WINDOW = 2000;
  localparam int NEW_SLOT = -1;
  localparam int ANY_SLOT = -2;
  localparam int NORTH = 0;
  localparam int SOUTH = 1;

  // 595 Mpps of minimum-size frames at 1.125 GHz, rounded up
  localparam int FEW_FLOW_FLOOR_PER_KCYCLE = 530;

  bit few_flow_measuring = 1'b0;
  longint few_flow_stalls = 0;
  int few_flow_peak = -1;

  // count offered descriptors that wait
  always @(posedge clk) begin
    if (few_flow_measuring && desc_valid && !desc_ready)
      few_flow_stalls++;
  end

`ifdef ROE_BUFFER_PROBE
  // Read the write-back buffer's entry-valid bits inside the design. Only an RTL build with this
  // define does so, because sign-off builds the same bench on netlists, which lack the hierarchy
  always @(posedge clk) begin
    if (few_flow_measuring && $countones(dut.u_wb_buffer.entry_valid) > few_flow_peak)
      few_flow_peak = $countones(dut.u_wb_buffer.entry_valid);
  end
`endif

  // The bank is source[2:0], and banks 0 to 3 form the north macro row, whose drains share their
  // entry select with RD. A source is therefore in the north row when source[2] is clear (0 to 3,
  // 8 to 11 and so on, 256 in all) and in the south row otherwise
  function automatic int macro_row(int source);
    return int'(source[2]);
  endfunction

  // Queue one pattern. Slot k of each round sends the next PSN of repeating source slots[k], a
  // new source of the row from a shuffled list, or any source at random. With swap set, each
  // repeating source sends its PSNs in swapped pairs, so every other one leaves a bit above the base
  function automatic void push_few_flow(int slots[$], int repeating[$], int row, bit swap, int count);
    int fresh[$];
    bit pair_open[$];
    int next_fresh;
    int slot;
    int source;
    int psn;
    int j;
    int swap_entry;

    // keep the repeating sources to the row
    foreach (repeating[r])
      if (macro_row(repeating[r]) != row)
        fail($sformatf("repeating source %0d is not in macro row %0d", repeating[r], row));

    // shuffle the row's other sources
    for (int s = 0; s < SOURCES; s++)
      if (macro_row(s) == row && !(s inside {repeating}))
        fresh.push_back(s);
    for (int i = fresh.size() - 1; i > 0; i--) begin
      j = random_range(0, i);
      swap_entry = fresh[i];
      fresh[i] = fresh[j];
      fresh[j] = swap_entry;
    end
    foreach (repeating[r])
      pair_open.push_back(1'b0);
    next_fresh = 0;

    // queue the rounds
    for (int i = 0; i < count; i++) begin
      slot = slots[i % slots.size()];
      if (slot >= 0) begin
        source = repeating[slot];
        psn = tx_next[source];
        if (!swap) begin
          void'(push_desc(source, psn, 0, STATUS_ACCEPTED, psn));
        end
        else if (!pair_open[slot]) begin
          void'(push_desc(source, psn_add(psn, 1), 0, STATUS_ACCEPTED, psn_add(psn, -1)));
          pair_open[slot] = 1'b1;
        end
        else begin
          void'(push_desc(source, psn_add(psn, -2), 0, STATUS_ACCEPTED, psn_add(psn, -1)));
          pair_open[slot] = 1'b0;
        end
      end
      else begin
        if (slot == NEW_SLOT) begin
          source = fresh[next_fresh];
          next_fresh = (next_fresh + 1) % fresh.size();
        end
        else begin
          source = random_range(0, SOURCES - 1);
        end
        psn = tx_next[source];
        void'(push_desc(source, psn, 0, STATUS_ACCEPTED, psn));
      end
    end

    // close the pairs left open
    foreach (repeating[r])
      if (pair_open[r])
        void'(push_desc(repeating[r], psn_add(tx_next[repeating[r]], -2), 0, STATUS_ACCEPTED,
                        psn_add(tx_next[repeating[r]], -1)));
  endfunction

  // Offer a pattern every cycle, measure it after the warm-up, and check every record
  task automatic run_few_flow(string name, int slots[$], int repeating[$], int row, bit swap);
    longint first_accepted;
    longint first_records;
    longint accepted;
    longint delivered;
    string peak;

    // queue the pattern and let it warm up
    push_few_flow(slots, repeating, row, swap, FEW_FLOW_WARMUP + FEW_FLOW_WINDOW + 64);
    first_accepted = accepted_total;
    while (accepted_total < first_accepted + FEW_FLOW_WARMUP)
      @(posedge clk);
    @(posedge clk);
    #(DRIVE_NS);

    // count transfers over the window
    first_accepted = accepted_total;
    first_records = records_total;
    few_flow_stalls = 0;
    few_flow_peak = -1;
    few_flow_measuring = 1'b1;
    repeat (FEW_FLOW_WINDOW) @(posedge clk);
    #(DRIVE_NS);
    few_flow_measuring = 1'b0;
    accepted = accepted_total - first_accepted;
    delivered = records_total - first_records;

    // report the pattern, then judge its rate and records
    peak = few_flow_peak < 0 ? "not probed" : $sformatf("%0d of %0d", few_flow_peak, roe_pkg::WB_ENTRIES);
    $display("[%0d] few_flow: %-40s %0.3f accepted, %0.3f delivered a cycle, %0d stalled cycles, buffer peak %s",
             cycle, name, real'(accepted) / FEW_FLOW_WINDOW, real'(delivered) / FEW_FLOW_WINDOW, few_flow_stalls,
             peak);
    if (accepted * 1000 < FEW_FLOW_FLOOR_PER_KCYCLE * FEW_FLOW_WINDOW)
      fail($sformatf("%s: %0d descriptors accepted in %0d cycles, below %0d per 1,000 cycles", name, accepted,
                     FEW_FLOW_WINDOW, FEW_FLOW_FLOOR_PER_KCYCLE));
    wait_records();
    wait_cycles(32);
  endtask

  task automatic test_few_flow();
    tick_period = 0;
    $display("[%0d] few_flow: %0d cycles measured after %0d descriptors of warm-up, floor %0d per 1,000 cycles",
             cycle, FEW_FLOW_WINDOW, FEW_FLOW_WARMUP, FEW_FLOW_FLOOR_PER_KCYCLE);

    // measure random sources, then north-row patterns
    run_few_flow("random sources", '{ANY_SLOT}, '{}, NORTH, 1'b0);
    run_few_flow("north, 3 repeating, 1 new in 4", '{0, 1, 2, NEW_SLOT}, '{8, 17, 42}, NORTH, 1'b0);
    run_few_flow("north, 2 repeating swapped, 1 new in 2", '{0, NEW_SLOT, 1, NEW_SLOT}, '{8, 17}, NORTH, 1'b1);
    run_few_flow("north, 7 repeating, 1 new in 8", '{0, 1, 2, 3, 4, 5, 6, NEW_SLOT}, '{8, 17, 42, 51, 58, 59, 64},
                 NORTH, 1'b0);
    run_few_flow("north, 10 repeating", '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, '{8, 17, 42, 51, 56, 57, 66, 67, 72, 81},
                 NORTH, 1'b0);
    run_few_flow("north, new sources only", '{NEW_SLOT}, '{}, NORTH, 1'b0);

    // Run the repeating patterns on the south row as well. RD never withdraws a south offer, so the
    // difference is what the shared north select costs
    run_few_flow("south, 7 repeating, 1 new in 8", '{0, 1, 2, 3, 4, 5, 6, NEW_SLOT}, '{12, 21, 46, 55, 60, 69, 78},
                 SOUTH, 1'b0);
    run_few_flow("south, 10 repeating", '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9}, '{12, 21, 46, 55, 60, 69, 78, 79, 84, 93},
                 SOUTH, 1'b0);
    check_counters();
  endtask

  // Run control

  initial begin
    model = new(WINDOW);
    for (int s = 0; s < SOURCES; s++) begin
      tx_next[s] = 0;
      sent_max[s] = 0;
      sent_any[s] = 1'b0;
      outstanding_of[s] = 0;
      init_pending[s] = 1'b0;
      init_switched[s] = 1'b0;
      init_ok_seen[s] = 1'b0;
      init_ok_cycle[s] = 0;
      init_psn_of[s] = 0;
      init_tick_of[s] = 0;
      last_accept_tick[s] = 0;
      first_request_tick[s] = 0;
      last_request_psn[s] = 0;
      last_request_tick[s] = 0;
      last_request_cycle[s] = 0;
      requests_of[s] = 0;
      request_tick_of[s] = 0;
      request_entry_ticks[s] = 0;
      request_entry_cycle[s] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("passes=%d", passes))
      passes = 1;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    seed_random(seed);
    $display("[0] %s: seed %0d, window %0d, clk period %0.6f ns", test_name, seed, WINDOW, clk_period_ns);

    // power-on reset of both domains
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_assert_time = 0.0;
    #(RESET_MIN_NS + 20.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_time = $realtime;
    settle_after_reset();
    bench_start_cycle = cycle;
    $display("[%0d] %s: out of reset", cycle, test_name);

    if (!(test_name inside {"workload", "reorder", "same_source", "park", "wrap", "nack", "backpressure", "ring",
                            "init", "resets", "random", "few_flow"}))
      fail($sformatf("unknown test %s", test_name));
    bench_running = 1'b1;
  end

  task automatic finish_run();
    wait_quiet();
    $display("[%0d] %s: %0d descriptors, %0d records, %0d resend requests", cycle, test_name, accepted_total,
             records_total, requests_total);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // each test runs in its own process
  initial begin
    wait (bench_running);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "reorder") begin
      test_reorder();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "same_source") begin
      test_same_source();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "park") begin
      test_park();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "wrap") begin
      test_wrap();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "nack") begin
      test_nack();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "init") begin
      test_init();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "few_flow") begin
      test_few_flow();
      finish_run();
    end
  end

  initial begin
    wait (bench_running);
    if (test_name == "random") begin
      test_random();

      // Run the further seeds on the warm block in this same run, because sign-off allows a bench
      // only twelve runs
      for (int pass = 1; pass < passes; pass++) begin
        seed_random(seed + pass);
        $display("[%0d] random: pass %0d, seed %0d", cycle, pass + 1, seed + pass);
        test_random();
      end
      finish_run();
    end
  end

endmodule
