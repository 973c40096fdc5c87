// Fretwork-ROE reference model

package roe_ref_pkg;

  localparam int SOURCES = 512;
  localparam int PSN_MASK = 24'hFFFFFF;
  localparam int PSN_HALF = 1 << 23;
  localparam int PARK_ENTRIES = 512;

  // record status codes
  localparam int STATUS_ACCEPTED = 0;
  localparam int STATUS_DUPLICATE = 1;
  localparam int STATUS_DROPPED = 2;

  // classification of a PSN against a window
  localparam int CLASS_IN_WINDOW = 0;
  localparam int CLASS_DUPLICATE = 1;
  localparam int CLASS_BEYOND = 2;

  // ring commands
  localparam int CMD_READ = 4'h1;
  localparam int CMD_WRITE = 4'h2;
  localparam int CMD_READ_OK = 4'h9;
  localparam int CMD_WRITE_OK = 4'hA;
  localparam int CMD_ERROR = 4'hB;

  // register addresses
  localparam int REG_CTRL = 8'h00;
  localparam int REG_NACK_TIMEOUT = 8'h01;
  localparam int REG_DROP_COUNT_LO = 8'h02;
  localparam int REG_DROP_COUNT_HI = 8'h03;
  localparam int REG_DUP_COUNT_LO = 8'h04;
  localparam int REG_DUP_COUNT_HI = 8'h05;
  localparam int REG_INIT_PSN = 8'h06;
  localparam int REG_INIT_SOURCE = 8'h07;
  localparam int REG_STATUS = 8'h08;

  // reset values
  localparam int CTRL_RESET = 3'h7;
  localparam int NACK_TIMEOUT_RESET = 16;

  function automatic int psn_add(int psn, int delta);
    return (psn + delta) & PSN_MASK;
  endfunction

  function automatic int psn_distance(int psn, int base);
    return (psn - base) & PSN_MASK;
  endfunction

  // true when a is later than b in serial order
  function automatic bit psn_after(int a, int b);
    int d;
    d = psn_distance(a, b);
    return d != 0 && d < PSN_HALF;
  endfunction

  function automatic logic [127:0] pack_descriptor(int source, int psn, int opcode, int handle, logic [66:0] parser);
    logic [127:0] word;
    word = '0;
    word[8:0] = source[8:0];
    word[32:9] = psn[23:0];
    word[40:33] = opcode[7:0];
    word[60:41] = handle[19:0];
    word[127:61] = parser;
    return word;
  endfunction

  function automatic logic [47:0] pack_frame(int command, int hop, int address, logic [31:0] data);
    logic [47:0] frame;
    frame[47:44] = command[3:0];
    frame[43:40] = hop[3:0];
    frame[39:32] = address[7:0];
    frame[31:0] = data;
    return frame;
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_ACCEPTED: return "accepted";
      STATUS_DUPLICATE: return "duplicate";
      STATUS_DROPPED: return "dropped";
      default: return "invalid";
    endcase
  endfunction

  // Source windows, counters and registers as the specification defines them
  class roe_ref_model;
    int window;
    int base[SOURCES];
    bit [255:0] received[SOURCES];
    longint dup_count;
    longint drop_count;
    int reg_ctrl;
    int reg_timeout;
    int reg_init_psn;
    int reg_init_source;

    function new(int window);
      this.window = window;
      core_reset();
      ring_reset();
    endfunction

    function void core_reset();
      for (int s = 0; s < SOURCES; s++) begin
        base[s] = 0;
        received[s] = '0;
      end
      dup_count = 0;
      drop_count = 0;
    endfunction

    function void ring_reset();
      reg_ctrl = CTRL_RESET;
      reg_timeout = NACK_TIMEOUT_RESET;
      reg_init_psn = 0;
      reg_init_source = 0;
    endfunction

    function void init_source(int source, int psn);
      base[source] = psn & PSN_MASK;
      received[source] = '0;
    endfunction

    function int classify(int source, int psn);
      int d;
      d = psn_distance(psn, base[source]);
      if (d >= PSN_HALF)
        return CLASS_DUPLICATE;
      if (d < window)
        return received[source][d] ? CLASS_DUPLICATE : CLASS_IN_WINDOW;
      return CLASS_BEYOND;
    endfunction

    function int delivered_through(int source);
      return psn_add(base[source], -1);
    endfunction

    // a hole is a received PSN above the base
    function bit has_hole(int source);
      return received[source] != '0;
    endfunction

    function bit is_received(int source, int psn);
      int d;
      d = psn_distance(psn, base[source]);
      if (d >= PSN_HALF)
        return 1;
      if (d < window)
        return received[source][d];
      return 0;
    endfunction

    // Check one record in record order and apply it. The flags say whether the descriptor may
    // have met receive_en = 0, surely met it, may meet a full or disabled park, or may be dropped
    // by a source init.
    function string check_record(int source, int psn, int status, int psn_field,
                                 bit receive_off, bit receive_off_sure, bit beyond_drop_ok, bit other_drop_ok);
      int verdict;
      int d;
      verdict = classify(source, psn);
      d = psn_distance(psn, base[source]);

      // receive disabled
      if (receive_off_sure && status != STATUS_DROPPED)
        return $sformatf("expected dropped (receive disabled), got %s", status_name(status));

      // dropped records carry their own PSN
      if (status == STATUS_DROPPED) begin
        if (psn_field != psn)
          return $sformatf("dropped record PSN field 0x%06x, expected own PSN 0x%06x", psn_field, psn);
        if (!(receive_off || other_drop_ok || (verdict == CLASS_BEYOND && beyond_drop_ok)))
          return $sformatf("unexpected drop: base 0x%06x d %0d class %0d", base[source], d, verdict);
        drop_count++;
        return "";
      end

      // duplicates leave the window alone
      if (status == STATUS_DUPLICATE) begin
        if (verdict != CLASS_DUPLICATE)
          return $sformatf("unexpected duplicate: base 0x%06x d %0d class %0d", base[source], d, verdict);
        if (psn_field != delivered_through(source))
          return $sformatf("duplicate PSN field 0x%06x, expected 0x%06x", psn_field, delivered_through(source));
        dup_count++;
        return "";
      end

      if (status != STATUS_ACCEPTED)
        return $sformatf("invalid status %0d", status);

      // accepted only inside the window and not yet received
      if (verdict != CLASS_IN_WINDOW)
        return $sformatf("unexpected accept: base 0x%06x d %0d class %0d", base[source], d, verdict);
      received[source][d] = 1'b1;
      while (received[source][0]) begin
        received[source] = received[source] >> 1;
        base[source] = psn_add(base[source], 1);
      end
      if (psn_field != delivered_through(source))
        return $sformatf("accepted PSN field 0x%06x, expected 0x%06x", psn_field, delivered_through(source));
      return "";
    endfunction

    function bit is_core_register(int address);
      return address inside {REG_DROP_COUNT_LO, REG_DROP_COUNT_HI, REG_DUP_COUNT_LO, REG_DUP_COUNT_HI,
                             REG_INIT_SOURCE};
    endfunction

    // Expected response to a register request. Counter and status data are not predicted here
    // (data_known = 0), because they depend on the crossing's timing.
    function void register_access(int command, int address, int data, bit core_busy,
                                  output int response, output int response_data, output bit data_known);
      data_known = 1;
      response_data = 0;
      if (core_busy && is_core_register(address)) begin
        response = CMD_ERROR;
        return;
      end
      if (command == CMD_READ) begin
        response = CMD_READ_OK;
        case (address)
          REG_CTRL: response_data = reg_ctrl;
          REG_NACK_TIMEOUT: response_data = reg_timeout;
          REG_INIT_PSN: response_data = reg_init_psn;
          REG_INIT_SOURCE: response_data = reg_init_source;
          REG_DROP_COUNT_LO, REG_DROP_COUNT_HI, REG_DUP_COUNT_LO, REG_DUP_COUNT_HI, REG_STATUS:
            data_known = 0;
          default: begin
            response = CMD_ERROR;
          end
        endcase
        return;
      end
      response = CMD_WRITE_OK;
      response_data = data;
      case (address)
        REG_CTRL: reg_ctrl = data & 7;
        REG_NACK_TIMEOUT: reg_timeout = (data & 127) == 0 ? 1 : data & 127;
        REG_INIT_PSN: reg_init_psn = data & PSN_MASK;
        REG_INIT_SOURCE: reg_init_source = data & 511;
        default: begin
          response = CMD_ERROR;
          response_data = 0;
        end
      endcase
    endfunction
  endclass

endpackage
