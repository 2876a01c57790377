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

  // Decide stage
  input  logic                                           decide_valid,
  input  logic [ENTRY_BITS-1:0]                          decide_entry,
  input  logic [CLUSTERS-1:0]                            decide_targets,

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

  logic                        current_valid;
  logic [LISTS-1:0]            current_list;
  logic [CLUSTERS-1:0]         current_targets;
  logic [CLUSTERS-1:0]         target_onehot;
  logic                        targets_after;
  logic                        current_free;
  logic                        current_more;
  logic [LISTS-1:0]            candidates;
  logic                        any_other;
  logic                        any_candidate;
  logic [LISTS-1:0]            other_pick;
  logic [LISTS-1:0]            mask;
  logic [LISTS-1:0]            pick;
  logic [CLUSTERS-1:0]         pick_targets;
  logic                        fresh_valid;
  logic [LISTS-1:0]            fresh_list;
  logic                        eviction;
  logic [Q_BITS-1:0]           line_q;
  logic                        generation;
  logic [1:0]                  op;
  logic                        exclusive_hit;
  logic [1:0]                  request_snoop_op;
  logic [1:0]                  opcode;
  logic [CLUSTER_BITS-1:0]     requester;
  logic [TRANSACTION_BITS-1:0] transaction;
  logic                        forward;

  // Snoop the lowest target of the current entry first
  // The current entry's targets are held here from its pick, so the flit and the clear start from registers.
  assign target_onehot = CLUSTERS'(lowest_one(64'(current_targets)));
  assign targets_after = (current_targets & CLUSTERS'(any_below(64'(current_targets)))) != '0;
  assign current_free = !current_valid || snoop_taken;

  // Pick the next entry round robin, a cycle ahead
  // The mask always stands just above the current entry, so the current entry comes last in the round and is
  // picked again only when no other entry waits. The round-robin choice then needs only the other entries, and
  // the current entry's remaining targets stay off its path.
  assign current_more = current_valid && targets_after;
  assign candidates = {evict_snoop_pending, request_snoop_pending} & ~({LISTS{current_valid}} & current_list);
  assign any_other = candidates != '0;
  assign any_candidate = any_other || current_more;
  assign other_pick = LISTS'(round_robin_pick(64'(candidates), 64'(mask)));
  assign pick = any_other ? other_pick : current_list;

  always_comb begin
    pick_targets = '0;
    for (int e = 0; e < DEPTH; e++) begin
      pick_targets = pick_targets | ({CLUSTERS{other_pick[e]}} & request_targets[e]);
    end
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      pick_targets = pick_targets | ({CLUSTERS{other_pick[DEPTH+v]}} & evict_targets[v]);
    end
    if (!any_other) begin
      pick_targets = current_targets & ~target_onehot;
    end
  end

  // Take the entry that decides in this cycle when no other entry waits
  // Its targets reach the entry only at the end of the cycle, so they come from the decision itself. This keeps
  // the snoop of an uncontended lookup in the out stage.
  assign fresh_valid = decide_valid && (decide_targets != '0);
  assign fresh_list = LISTS'(64'(1) << decide_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      mask <= '0;
    end else if (current_free) begin
      current_valid <= any_candidate || fresh_valid;
      if (any_other) begin
        mask <= LISTS'(round_robin_mask(64'(candidates), 64'(mask)));
      end else if (!current_more && fresh_valid) begin
        mask <= LISTS'(any_below(64'(fresh_list)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      current_list <= any_candidate ? pick : fresh_list;
      current_targets <= any_candidate ? pick_targets : decide_targets;
    end
  end

  // Read the current entry
  assign eviction = current_list[DEPTH +: EVICT_ENTRIES] != '0;

  always_comb begin
    line_q = '0;
    generation = 1'b0;
    op = '0;
    exclusive_hit = 1'b0;
    requester = '0;
    transaction = '0;
    for (int e = 0; e < DEPTH; e++) begin
      line_q = line_q | ({Q_BITS{current_list[e]}} & request_q[e]);
      generation = generation | (current_list[e] & request_generation[e]);
      op = op | ({2{current_list[e]}} & request_op[e]);
      exclusive_hit = exclusive_hit | (current_list[e] & request_exclusive_hit[e]);
      requester = requester | ({CLUSTER_BITS{current_list[e]}} & request_requester[e]);
      transaction = transaction | ({TRANSACTION_BITS{current_list[e]}} & request_transaction[e]);
    end
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      line_q = line_q | ({Q_BITS{current_list[DEPTH+v]}} & evict_q[v]);
      generation = generation | (current_list[DEPTH+v] & evict_generation[v]);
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

  // Build the snoop flit
  assign opcode = eviction ? SNOOP_BACK_INVALIDATE : request_snoop_op;
  assign forward = (opcode == SNOOP_SHARE) || (opcode == SNOOP_INVALIDATE_FORWARD);

  always_comb begin
    snoop_flit = '0;
    snoop_flit.opcode = opcode;
    snoop_flit.target = CLUSTER_BITS'(onehot_index(64'(target_onehot)));
    snoop_flit.forward_cluster = forward ? requester : '0;
    snoop_flit.forward_transaction = forward ? transaction : '0;
    snoop_flit.eviction = eviction;
    snoop_flit.entry = onehot_index(eviction ? 64'(current_list[DEPTH +: EVICT_ENTRIES]) : 64'(current_list[DEPTH-1:0]));
    snoop_flit.generation = generation;
    snoop_flit.epoch = epoch[EPOCH_LOW_BITS-1:0];
    snoop_flit.epoch_high = epoch[EPOCH_BITS-1:EPOCH_LOW_BITS];
    snoop_flit.line = {line_q, slice_low};
  end

  assign snoop_valid = current_valid;

  // Clear the target that left
  assign snoop_clear = snoop_taken;
  assign snoop_clear_list = current_list;
  assign snoop_clear_targets = current_targets & ~target_onehot;

endmodule
