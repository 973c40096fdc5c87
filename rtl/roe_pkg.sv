// Reorder engine parameters and formats

package roe_pkg;

  // Default window width in packets, 96 to 192
  parameter int WINDOW = 192;

  // Sources, banks and memory geometry
  parameter int BANKS = 8;
  parameter int CONTEXT_BITS = 256;
  parameter int PARK_ENTRIES = 512;
  parameter int WHEEL_SLOTS = 128;
  parameter int WHEEL_WAYS = 6;
  parameter int WHEEL_BACKLOG = 125;

  // Queue depths
  parameter int WB_ENTRIES = 12;
  parameter int DELIVERY_DEPTH = 8;
  parameter int RESEND_DEPTH = 6;
  parameter int RECIRC_DEPTH = 6;
  parameter int REENTRY_DEPTH = 4;
  parameter int DETACH_DEPTH = 4;
  parameter int INSERT_DEPTH = 8;

  // Sweep length after core reset, set by the wheel
  parameter int SWEEP_CYCLES = WHEEL_SLOTS;

  // Descriptor fields
  parameter int DESC_SOURCE_LSB = 0;
  parameter int DESC_PSN_LSB = 9;
  parameter int DESC_OPCODE_LSB = 33;
  parameter int DESC_HANDLE_LSB = 41;

  // Delivery record fields
  parameter int DLV_SOURCE_LSB = 0;
  parameter int DLV_HANDLE_LSB = 9;
  parameter int DLV_OPCODE_LSB = 29;
  parameter int DLV_PSN_LSB = 37;
  parameter int DLV_STATUS_LSB = 61;

  // Resend request fields
  parameter int RSD_SOURCE_LSB = 0;
  parameter int RSD_PSN_LSB = 9;

  // Record status codes
  parameter logic [1:0] STATUS_ACCEPTED = 2'd0;
  parameter logic [1:0] STATUS_DUPLICATE = 2'd1;
  parameter logic [1:0] STATUS_DROPPED = 2'd2;

  typedef logic [8:0] source_t;
  typedef logic [23:0] psn_t;
  typedef logic [8:0] park_ptr_t;

  // Packet descriptor as the pipeline carries it
  typedef struct packed {
    logic [19:0] handle;
    logic [7:0]  opcode;
    psn_t        psn;
    source_t     source;
  } packet_t;

  // Context fields that only write-back changes; the park trigger is the base at which the
  // lowest parked PSN enters the window, kept in the bank word as a saturating gap from the base
  typedef struct packed {
    logic [7:0] arm_base;
    logic       stale;
    logic       armed;
    psn_t       trigger;
    logic       head_valid;
    park_ptr_t  head;
  } commit_fields_t;

  // Source context in pipeline form, without its bitmap
  typedef struct packed {
    commit_fields_t fields;
    logic [7:0]     index;
    psn_t           base;
  } context_t;

  // Park entry, 62 of the 64 bits
  typedef struct packed {
    logic        last;
    park_ptr_t   next;
    logic [7:0]  opcode;
    logic [19:0] handle;
    psn_t        psn;
  } park_entry_t;

  // Wheel word: six entries of source and lap bit, then the count
  parameter int WHEEL_ENTRY_BITS = 10;
  parameter int WHEEL_COUNT_LSB = 60;

  // Operation kinds
  typedef enum logic [2:0] {
    OP_ARRIVAL  = 3'd0,
    OP_REENTRY  = 3'd1,
    OP_RECIRC   = 3'd2,
    OP_RETURN   = 3'd3,
    OP_REATTACH = 3'd4,
    OP_TIMER    = 3'd5,
    OP_INIT     = 3'd6
  } op_kind_t;

  // Operation as it leaves issue; drop marks an arrival taken while receive is disabled, and
  // park and nack carry the other two enables of the set sampled with it
  typedef struct packed {
    op_kind_t kind;
    logic     drop;
    logic     park;
    logic     nack;
    packet_t  packet;
  } op_t;

  // Width of the park gap in the bank word: whatever the other fields leave, at most 24 bits
  function automatic int gap_bits(input int window);
    return CONTEXT_BITS - window - 52 < 24 ? CONTEXT_BITS - window - 52 : 24;
  endfunction

  // Report whether an operation ends in a delivery record
  function automatic logic op_has_record(input op_kind_t kind);
    return kind == OP_ARRIVAL || kind == OP_REENTRY || kind == OP_RECIRC || kind == OP_RETURN;
  endfunction

  // Report whether an operation classifies its PSN against the window
  function automatic logic op_classifies(input op_kind_t kind, input logic drop);
    return kind == OP_ARRIVAL && !drop || kind == OP_REENTRY || kind == OP_RECIRC;
  endfunction

  // Report whether an operation can arm its source's timer
  function automatic logic op_may_arm(input op_kind_t kind, input logic drop);
    return op_classifies(kind, drop) || kind == OP_REATTACH || kind == OP_TIMER;
  endfunction

endpackage
