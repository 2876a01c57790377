// Coucal-HA common definitions
package coucal_pkg;

  // Sizes
  localparam int CLUSTERS = 24;
  localparam int CLUSTER_BITS = 5;
  localparam int TRANSACTION_BITS = 8;
  localparam int ADDRESS_BITS = 44;
  localparam int LINE_BITS = 38;
  localparam int Q_BITS = 35;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 26;
  localparam int WAYS = 8;
  localparam int WAY_BITS = 3;
  localparam int ENTRY_BITS = 6;
  localparam int EVICT_ENTRIES = 8;
  localparam int EVICT_ENTRY_BITS = 3;
  localparam int EPOCH_BITS = 16;
  localparam int EPOCH_LOW_BITS = 2;
  localparam int EPOCH_HIGH_BITS = EPOCH_BITS - EPOCH_LOW_BITS;
  localparam int ACK_COUNT_BITS = 5;
  localparam int COMPLETION_COUNT_BITS = 8;
  localparam int IN_BUFFER_DEPTH = 8;
  localparam int OUT_CREDITS = 4;
  localparam int DEFER_SLOTS = 256;
  localparam int DEFER_SLOT_BITS = 8;
  localparam int SWEEP_SETS = 256;

  // Flit widths
  localparam int REQ_FLIT_BITS = 96;
  localparam int SNP_FLIT_BITS = 96;
  localparam int RSP_FLIT_BITS = 32;
  localparam int CMP_FLIT_BITS = 64;
  localparam int MEM_FLIT_BITS = 96;

  // Request flit fields
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_DIRTY_BIT = 2;
  localparam int REQ_GPU_BIT = 3;
  localparam int REQ_REQUESTER_LSB = 4;
  localparam int REQ_TRANSACTION_LSB = 9;
  localparam int REQ_DESTINATION_LSB = 17;
  localparam int REQ_ADDRESS_LSB = 22;
  localparam int REQ_LINE_LSB = 28;
  localparam int REQ_Q_LSB = 31;
  localparam int REQ_RESERVED_LSB = 66;

  // Request opcodes, also the lookup operation
  localparam logic [1:0] OP_READ_SHARED = 2'd0;
  localparam logic [1:0] OP_READ_UNIQUE = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  typedef struct packed {
    logic [29:0] reserved;
    logic [ADDRESS_BITS-1:0] address;
    logic [4:0] destination;
    logic [TRANSACTION_BITS-1:0] transaction;
    logic [CLUSTER_BITS-1:0] requester;
    logic gpu;
    logic dirty;
    logic [1:0] opcode;
  } request_flit_t;

  // Snoop flit fields
  localparam int SNP_OPCODE_LSB = 0;
  localparam int SNP_TARGET_LSB = 2;
  localparam int SNP_FORWARD_CLUSTER_LSB = 7;
  localparam int SNP_FORWARD_TRANSACTION_LSB = 12;
  localparam int SNP_EVICTION_BIT = 20;
  localparam int SNP_ENTRY_LSB = 21;
  localparam int SNP_GENERATION_BIT = 27;
  localparam int SNP_EPOCH_LSB = 28;
  localparam int SNP_COMPLETION_COUNT_LSB = 30;
  localparam int SNP_LINE_LSB = 38;
  localparam int SNP_EPOCH_HIGH_LSB = 76;
  localparam int SNP_RESERVED_LSB = 90;

  // Snoop opcodes
  localparam logic [1:0] SNOOP_SHARE = 2'd0;
  localparam logic [1:0] SNOOP_INVALIDATE = 2'd1;
  localparam logic [1:0] SNOOP_INVALIDATE_FORWARD = 2'd2;
  localparam logic [1:0] SNOOP_BACK_INVALIDATE = 2'd3;

  typedef struct packed {
    logic [5:0] reserved;
    logic [EPOCH_HIGH_BITS-1:0] epoch_high;
    logic [LINE_BITS-1:0] line;
    logic [COMPLETION_COUNT_BITS-1:0] completion_count;
    logic [EPOCH_LOW_BITS-1:0] epoch;
    logic generation;
    logic [ENTRY_BITS-1:0] entry;
    logic eviction;
    logic [TRANSACTION_BITS-1:0] forward_transaction;
    logic [CLUSTER_BITS-1:0] forward_cluster;
    logic [CLUSTER_BITS-1:0] target;
    logic [1:0] opcode;
  } snoop_flit_t;

  // Response flit fields
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_RESPONDER_LSB = 2;
  localparam int RSP_EVICTION_BIT = 7;
  localparam int RSP_ENTRY_LSB = 8;
  localparam int RSP_GENERATION_BIT = 14;
  localparam int RSP_EPOCH_LSB = 15;
  localparam int RSP_EPOCH_HIGH_LSB = 17;
  localparam int RSP_RESERVED_LSB = 31;

  // Response opcodes
  localparam logic [1:0] RSP_ACK_CLEAN = 2'd0;
  localparam logic [1:0] RSP_ACK_DIRTY = 2'd1;
  localparam logic [1:0] RSP_FILL_ACK = 2'd2;
  localparam logic [1:0] RSP_RESERVED = 2'd3;

  typedef struct packed {
    logic reserved;
    logic [EPOCH_HIGH_BITS-1:0] epoch_high;
    logic [EPOCH_LOW_BITS-1:0] epoch;
    logic generation;
    logic [ENTRY_BITS-1:0] entry;
    logic eviction;
    logic [CLUSTER_BITS-1:0] responder;
    logic [1:0] opcode;
  } response_flit_t;

  // Completion flit fields
  localparam int CMP_OPCODE_LSB = 0;
  localparam int CMP_DESTINATION_LSB = 2;
  localparam int CMP_TRANSACTION_LSB = 7;
  localparam int CMP_WAITING_READERS_LSB = 15;
  localparam int CMP_RESERVED_LSB = 39;

  // Completion opcodes
  localparam logic [1:0] CMP_GRANT_SHARED = 2'd0;
  localparam logic [1:0] CMP_GRANT_EXCLUSIVE = 2'd1;
  localparam logic [1:0] CMP_EVICT_DONE = 2'd2;

  typedef struct packed {
    logic [24:0] reserved;
    logic [CLUSTERS-1:0] waiting_readers;
    logic [TRANSACTION_BITS-1:0] transaction;
    logic [CLUSTER_BITS-1:0] destination;
    logic [1:0] opcode;
  } completion_flit_t;

  // Memory request flit fields
  localparam int MEM_OPCODE_LSB = 0;
  localparam int MEM_ENTRY_LSB = 2;
  localparam int MEM_GENERATION_BIT = 8;
  localparam int MEM_EPOCH_LSB = 9;
  localparam int MEM_LINE_LSB = 11;
  localparam int MEM_DATA_CLUSTER_LSB = 49;
  localparam int MEM_TRANSACTION_LSB = 54;
  localparam int MEM_EPOCH_HIGH_LSB = 62;
  localparam int MEM_RESERVED_LSB = 76;

  // Memory opcodes
  localparam logic [1:0] MEM_READ = 2'd0;
  localparam logic [1:0] MEM_WRITE = 2'd1;

  typedef struct packed {
    logic [19:0] reserved;
    logic [EPOCH_HIGH_BITS-1:0] epoch_high;
    logic [TRANSACTION_BITS-1:0] transaction;
    logic [CLUSTER_BITS-1:0] data_cluster;
    logic [LINE_BITS-1:0] line;
    logic [EPOCH_LOW_BITS-1:0] epoch;
    logic generation;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0] opcode;
  } memory_flit_t;

  // Line address split, q is line[37:3]
  localparam int Q_BANK_BIT = 0;
  localparam int Q_SET_LSB = 1;
  localparam int Q_TAG_LSB = 9;

  // Directory states
  localparam logic [2:0] STATE_INVALID = 3'd0;
  localparam logic [2:0] STATE_SHARED = 3'd1;
  localparam logic [2:0] STATE_EXCLUSIVE = 3'd2;

  // Directory entry, way 2k in bits [63:0] of macro k
  localparam int DIR_ENTRY_BITS = 64;
  localparam int DIR_DATA_BITS = 57;
  localparam int DIR_CHECK_BITS = 7;
  localparam int DIR_TAG_LSB = 0;
  localparam int DIR_STATE_LSB = 26;
  localparam int DIR_SHARERS_LSB = 29;
  localparam int DIR_SPARE_LSB = 53;
  localparam int DIR_CHECK_LSB = 57;

  typedef struct packed {
    logic [DIR_CHECK_BITS-1:0] check;
    logic [3:0] spare;
    logic [CLUSTERS-1:0] sharers;
    logic [2:0] state;
    logic [TAG_BITS-1:0] tag;
  } dir_entry_t;

  // Deferred slot, 64 bits a slot
  localparam int DEFER_WORD_BITS = 64;

  typedef struct packed {
    logic [TRANSACTION_BITS-1:0] transaction;
    logic [CLUSTER_BITS-1:0] requester;
    logic gpu;
    logic dirty;
    logic [1:0] opcode;
  } defer_request_t;

  // Registers
  localparam logic [7:0] ID_CODE = 8'hC4;
  localparam logic [3:0] REVISION_A0 = 4'd0;
  localparam logic [3:0] REVISION_B0 = 4'd1;
  localparam logic [7:0] WAY_MASK_RESET = 8'hF0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_WAY_MASK = 8'h04;
  localparam logic [7:0] REG_ECC_INJECT = 8'h08;
  localparam logic [7:0] REG_ERR_STATUS = 8'h0C;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h10;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h14;
  localparam logic [7:0] REG_DROPPED_RESPONSES = 8'h18;
  localparam logic [7:0] REG_CREDIT_ERRORS = 8'h1C;
  localparam logic [7:0] REG_LOOKUPS = 8'h20;
  localparam logic [7:0] REG_STATUS = 8'h24;
  localparam logic [7:0] REG_BAD_REQUESTS = 8'h28;

  // Error status bits
  localparam int ERR_ECC_UNCORRECTABLE_BIT = 0;
  localparam int ERR_ECC_CORRECTED_BIT = 1;
  localparam int ERR_DROPPED_RESPONSE_BIT = 2;
  localparam int ERR_CREDIT_BIT = 3;
  localparam int ERR_BAD_REQUEST_BIT = 4;

  // Ring header bits
  localparam int RING_TARGET_LSB = 0;
  localparam int RING_WRITE_BIT = 5;
  localparam int RING_REPLY_BIT = 6;
  localparam int RING_ERROR_BIT = 7;
  localparam int RING_FRAME_BYTES = 6;

  // Bits below each position that are set, in groups of eight to keep the depth low
  function automatic logic [63:0] any_below(input logic [63:0] value);
    logic [7:0]  group_any;
    logic [7:0]  group_below;
    logic [63:0] below;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = value[8*g +: 8] != 8'd0;
    end
    for (int g = 0; g < 8; g++) begin
      group_below[g] = (group_any & ((8'd1 << g) - 8'd1)) != 8'd0;
    end
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 8; b++) begin
        below[8*g+b] = group_below[g] || ((value[8*g +: 8] & ((8'd1 << b) - 8'd1)) != 8'd0);
      end
    end
    return below;
  endfunction

  // Lowest set bit as a one-hot vector
  function automatic logic [63:0] lowest_one(input logic [63:0] value);
    return value & ~any_below(value);
  endfunction

  // Round-robin pick, lowest request above the last grant first
  function automatic logic [63:0] round_robin_pick(input logic [63:0] request, input logic [63:0] mask);
    logic [63:0] masked;
    masked = request & mask;
    return (masked != '0) ? lowest_one(masked) : lowest_one(request);
  endfunction

  // Mask after a round-robin grant, the bits above the granted one
  // The bits above the lowest set bit are the bits with any set bit below, so the pick's own prefix is reused.
  function automatic logic [63:0] round_robin_mask(input logic [63:0] request, input logic [63:0] mask);
    logic [63:0] masked;
    masked = request & mask;
    return (masked != '0) ? any_below(masked) : any_below(request);
  endfunction

  // Index of a one-hot vector
  function automatic logic [5:0] onehot_index(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

endpackage
