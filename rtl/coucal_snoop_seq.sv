// Snoop sequencer
module coucal_snoop_seq
  import coucal_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [2:0]                                     slice_low,
  input  logic [EPOCH_BITS-1:0]                          epoch,

  // Entries with snoops to send
  input  logic [TRACKER_DEPTH-1:0]                       request_snoop_pending,
  input  logic [TRACKER_DEPTH-1:0][CLUSTERS-1:0]         request_targets,
  input  logic [TRACKER_DEPTH-1:0][1:0]                  request_op,
  input  logic [TRACKER_DEPTH-1:0]                       request_exclusive_hit,
  input  logic [TRACKER_DEPTH-1:0][Q_BITS-1:0]           request_q,
  input  logic [TRACKER_DEPTH-1:0][CLUSTER_BITS-1:0]     request_requester,
  input  logic [TRACKER_DEPTH-1:0][TRANSACTION_BITS-1:0] request_transaction,
  input  logic [TRACKER_DEPTH-1:0]                       request_generation,
  input  logic [EVICT_ENTRIES-1:0]                       evict_snoop_pending,
  input  logic [EVICT_ENTRIES-1:0][CLUSTERS-1:0]         evict_targets,
  input  logic [EVICT_ENTRIES-1:0][Q_BITS-1:0]           evict_q,
  input  logic [EVICT_ENTRIES-1:0]                       evict_generation,

  // Egress
  output logic                                           snoop_valid,
  output snoop_flit_t                                    snoop_flit,
  input  logic                                           snoop_taken,

  // Target bit to clear in the entry
  output logic                                           snoop_clear,
  output logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0]         snoop_clear_list,
  output logic [CLUSTERS-1:0]                            snoop_clear_targets
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int LISTS = TRACKER_DEPTH + EVICT_ENTRIES;

  logic [LISTS-1:0]            candidates;
  logic [LISTS-1:0]            mask;
  logic [LISTS-1:0]            pick;
  logic                        eviction;
  logic [CLUSTERS-1:0]         targets;
  logic [CLUSTERS-1:0]         target_onehot;
  logic [Q_BITS-1:0]           line_q;
  logic                        generation;
  logic [1:0]                  op;
  logic                        exclusive_hit;
  logic [1:0]                  request_snoop_op;
  logic [1:0]                  opcode;
  logic [CLUSTER_BITS-1:0]     requester;
  logic [TRANSACTION_BITS-1:0] transaction;
  logic                        forward;

  // Pick an entry round robin
  assign candidates = {evict_snoop_pending, request_snoop_pending};
  assign pick = LISTS'(round_robin_pick(64'(candidates), 64'(mask)));
  assign eviction = pick[DEPTH +: EVICT_ENTRIES] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (snoop_taken) begin
      mask <= LISTS'(round_robin_mask(64'(candidates), 64'(mask)));
    end
  end

  // Read the picked entry
  always_comb begin
    targets = '0;
    line_q = '0;
    generation = 1'b0;
    op = '0;
    exclusive_hit = 1'b0;
    requester = '0;
    transaction = '0;
    for (int e = 0; e < DEPTH; e++) begin
      targets = targets | ({CLUSTERS{pick[e]}} & request_targets[e]);
      line_q = line_q | ({Q_BITS{pick[e]}} & request_q[e]);
      generation = generation | (pick[e] & request_generation[e]);
      op = op | ({2{pick[e]}} & request_op[e]);
      exclusive_hit = exclusive_hit | (pick[e] & request_exclusive_hit[e]);
      requester = requester | ({CLUSTER_BITS{pick[e]}} & request_requester[e]);
      transaction = transaction | ({TRANSACTION_BITS{pick[e]}} & request_transaction[e]);
    end
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      targets = targets | ({CLUSTERS{pick[DEPTH+v]}} & evict_targets[v]);
      line_q = line_q | ({Q_BITS{pick[DEPTH+v]}} & evict_q[v]);
      generation = generation | (pick[DEPTH+v] & evict_generation[v]);
    end
  end

  // Share for a read-shared, forward from an owner for a read-unique
  always_comb begin
    if (op == OP_READ_SHARED) begin
      request_snoop_op = SNOOP_SHARE;
    end else if (exclusive_hit) begin
      request_snoop_op = SNOOP_INVALIDATE_FORWARD;
    end else begin
      request_snoop_op = SNOOP_INVALIDATE;
    end
  end

  // Snoop the lowest cluster first
  assign target_onehot = CLUSTERS'(lowest_one(64'(targets)));
  assign opcode = eviction ? SNOOP_BACK_INVALIDATE : request_snoop_op;
  assign forward = (opcode == SNOOP_SHARE) || (opcode == SNOOP_INVALIDATE_FORWARD);

  always_comb begin
    snoop_flit = '0;
    snoop_flit.opcode = opcode;
    snoop_flit.target = CLUSTER_BITS'(onehot_index(64'(target_onehot)));
    snoop_flit.forward_cluster = forward ? requester : '0;
    snoop_flit.forward_transaction = forward ? transaction : '0;
    snoop_flit.eviction = eviction;
    snoop_flit.entry = onehot_index(eviction ? 64'(pick[DEPTH +: EVICT_ENTRIES]) : 64'(pick[DEPTH-1:0]));
    snoop_flit.generation = generation;
    snoop_flit.epoch = epoch;
    snoop_flit.line = {line_q, slice_low};
  end

  assign snoop_valid = candidates != '0;

  // Clear the target that left
  assign snoop_clear = snoop_taken;
  assign snoop_clear_list = pick;
  assign snoop_clear_targets = targets & ~target_onehot;

endmodule
