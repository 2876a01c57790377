// Conflict tracker
module coucal_tracker
  import coucal_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,
  input  logic                                                  sweep_done,
  input  logic                                                  slot_bank,

  // Ingress head
  input  logic                                                  head_valid,
  input  request_flit_t                                         head_flit,
  input  logic [Q_BITS-1:0]                                     head_line_n,
`ifdef COUCAL_READ_COMBINE
  input  logic [CLUSTERS-1:0]                                   head_reader,
`endif
  output logic                                                  head_pop,

  // Deferred queue
  output logic                                                  append_valid,
  output logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0]                append_list,
  output defer_request_t                                        append_request,
  input  logic                                                  append_ready,
  input  logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0]                list_nonempty,
  output logic                                                  pop_valid,
  output logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0]                pop_list,
  output logic [ENTRY_BITS-1:0]                                 pop_entry,
  input  logic                                                  pop_ready,
  input  logic                                                  replay_valid,
  input  logic [ENTRY_BITS-1:0]                                 replay_entry,
  input  defer_request_t                                        replay_request,

  // Bank arbitrate stage
  output logic                                                  lookup_valid0,
  output logic                                                  lookup_valid1,
  output logic [ENTRY_BITS-1:0]                                 lookup_entry,
  output logic [SET_BITS-1:0]                                   lookup_set,
  output logic [TAG_BITS-1:0]                                   lookup_tag,
  output logic [1:0]                                            lookup_op,
  output logic                                                  lookup_dirty,
  output logic [CLUSTER_BITS-1:0]                               lookup_requester,
  output logic                                                  lookup_gpu,
`ifdef COUCAL_READ_COMBINE
  output logic                                                  lookup_pass,
`endif

  // Bank read stage
  output logic [WAYS-1:0]                                       loop_busy_ways,
  output logic                                                  loop_set_unlooked,
`ifdef COUCAL_READ_COMBINE
  output logic [CLUSTERS-1:0]                                   read_readers,
`endif
  output logic                                                  evict_entry_free,

  // Bank loop stage
  input  logic                                                  evict_alloc,
  input  logic [TAG_BITS-1:0]                                   evict_tag,
  input  logic [CLUSTERS-1:0]                                   evict_sharers,

  // Decide stage
  input  logic                                                  result_valid,
  input  logic [ENTRY_BITS-1:0]                                 result_entry,
  input  logic                                                  result_replay,
  input  logic                                                  result_missed,
  input  logic [WAY_BITS-1:0]                                   result_way,
  output logic [1:0]                                            decide_op,
`ifdef COUCAL_READ_COMBINE
  output logic                                                  decide_pass,
`endif
  output logic                                                  decide_dirty,
  output logic [CLUSTER_BITS-1:0]                               decide_requester,
  input  logic [CLUSTERS-1:0]                                   decide_targets,
  input  logic [ACK_COUNT_BITS-1:0]                             decide_ack_count,
  input  logic                                                  decide_read_due,
  input  logic                                                  decide_write_due,
  input  logic                                                  decide_exclusive_hit,

  // Request entries
  output logic [TRACKER_DEPTH-1:0]                              request_valid,
  output logic [TRACKER_DEPTH-1:0]                              request_generation,
  output logic [TRACKER_DEPTH-1:0][Q_BITS-1:0]                  request_q,
  output logic [TRACKER_DEPTH-1:0][CLUSTER_BITS-1:0]            request_requester,
  output logic [TRACKER_DEPTH-1:0][TRANSACTION_BITS-1:0]        request_transaction,
  output logic [TRACKER_DEPTH-1:0][CLUSTERS-1:0]                request_targets,
  output logic [TRACKER_DEPTH-1:0][1:0]                         request_op,
  output logic [TRACKER_DEPTH-1:0]                              request_exclusive_hit,
  output logic [TRACKER_DEPTH-1:0]                              request_snoop_pending,
  output logic [TRACKER_DEPTH-1:0]                              request_read_due,
  output logic [TRACKER_DEPTH-1:0]                              request_write_due,
  output logic [TRACKER_DEPTH-1:0][CLUSTER_BITS-1:0]            request_write_cluster,
  output logic [TRACKER_DEPTH-1:0]                              request_ack_waiting,
  output logic [TRACKER_DEPTH-1:0]                              request_fill_waiting,
  output logic [TRACKER_DEPTH-1:0]                              request_cmp_ready,
`ifdef COUCAL_READ_COMBINE
  output logic [TRACKER_DEPTH-1:0][CLUSTERS-1:0]                request_readers,
  output logic [TRACKER_DEPTH-1:0]                              request_readers_due,
`endif

  // Eviction entries
  output logic [EVICT_ENTRIES-1:0]                              evict_valid,
  output logic [EVICT_ENTRIES-1:0]                              evict_generation,
  output logic [EVICT_ENTRIES-1:0][Q_BITS-1:0]                  evict_q,
  output logic [EVICT_ENTRIES-1:0][CLUSTERS-1:0]                evict_targets,
  output logic [EVICT_ENTRIES-1:0]                              evict_snoop_pending,
  output logic [EVICT_ENTRIES-1:0]                              evict_write_due,
  output logic [EVICT_ENTRIES-1:0][CLUSTER_BITS-1:0]            evict_write_cluster,
  output logic [EVICT_ENTRIES-1:0]                              evict_ack_waiting,

  // Snoop sequencer
  input  logic                                                  snoop_clear,
  input  logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0]                snoop_clear_list,
  input  logic [CLUSTERS-1:0]                                   snoop_clear_targets,

  // Egress
  input  logic [TRACKER_DEPTH-1:0]                              cmp_sent,
  input  logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0]                mem_sent,
  input  logic                                                  mem_sent_write,

  // Responses
  input  logic                                                  rsp_ack,
  input  logic                                                  rsp_fill,
  input  logic                                                  rsp_dirty,
  input  logic                                                  rsp_eviction,
  input  logic [ENTRY_BITS-1:0]                                 rsp_entry,
  input  logic [CLUSTER_BITS-1:0]                               rsp_responder
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int LISTS = TRACKER_DEPTH + EVICT_ENTRIES;
  localparam int COUNT_BITS = $clog2(TRACKER_DEPTH + 1);

  // Request entry state
  logic [DEPTH-1:0]                  request_queued;
  logic [DEPTH-1:0]                  request_looked;
  logic [DEPTH-1:0]                  request_takeover;
  logic [DEPTH-1:0]                  request_missed;
  logic [DEPTH-1:0]                  request_holds_way;
  logic [DEPTH-1:0][WAY_BITS-1:0]    request_way;
  logic [DEPTH-1:0]                  request_dirty;
  logic [DEPTH-1:0]                  request_gpu;
  logic [DEPTH-1:0][ACK_COUNT_BITS-1:0] request_ack_count;
  logic [DEPTH-1:0]                  request_fill_wait;
`ifdef COUCAL_READ_COMBINE
  logic [DEPTH-1:0]                  request_cmp_due;

  // Read combining state
  logic [DEPTH-1:0]                  request_attach_open;
  logic [DEPTH-1:0][4:0]             request_attached_count;
  logic [DEPTH-1:0]                  request_pass;
  logic [DEPTH-1:0]                  request_holds_readers;
  logic [DEPTH-1:0]                  attached_head;
  logic                              head_read_shared;
  logic [DEPTH-1:0]                  attach_eligible;
  logic [DEPTH-1:0]                  append_hit;
  logic [DEPTH-1:0]                  attach;
  logic                              decide_combining;
  logic [DEPTH-1:0]                  open_decide;
  logic [DEPTH-1:0]                  open_set;
  logic [DEPTH-1:0]                  fill_hit;
  logic [DEPTH-1:0]                  pass_start;
  logic [DEPTH-1:0]                  pass_onehot;
  logic                              grant_pass;
  logic                              read_stage_pass;
  logic                              loop_stage_pass;
`endif

  // Eviction entry state
  logic [EVICT_ENTRIES-1:0]                      evict_retiring;
  logic [EVICT_ENTRIES-1:0][ACK_COUNT_BITS-1:0]  evict_ack_count;
  logic [EVICT_ENTRIES-1:0]                      fresh_onehot;
  logic                                          fresh_any;

  // Match stage
  logic [Q_BITS-1:0]         head_q;
  logic [Q_BITS-1:0]         match_q;
  defer_request_t            head_request;
  logic [DEPTH-1:0]          match_request;
  logic [EVICT_ENTRIES-1:0]  match_evict;
  logic [LISTS-1:0]          match_list;
  logic                      any_match;
  logic [DEPTH-1:0]          free_onehot;
  logic [ENTRY_BITS-1:0]     free_index;
  logic [COUNT_BITS-1:0]     free_count;
  logic [3:0]                list_count;
  logic                      accept_rule;
  logic                      loop_hold;
  logic                      starve_hold;
  logic                      take_blocked;
  logic                      take_ready;
  logic                      append_ready_now;
  logic                      head_take;
  logic                      allocate;
  logic [DEPTH-1:0]          fresh_live;
  logic [DEPTH-1:0]          entry_live;
  logic [LISTS-1:0]          has_list;

  // Pop arbitration
  logic [LISTS-1:0]          pop_candidates;
  logic [LISTS-1:0]          pop_mask;
  logic [LISTS-1:0]          pop_mask_next;
  logic [LISTS-1:2]          pop_mask_high;
  logic [LISTS-1:0]          pop_pick;
  logic                      pop_load;
  logic                      pop_grant;
  logic                      pop_transfer;
  logic                      transfer_grant;
  logic [Q_BITS-1:0]         transfer_q;

  // Entry writes
  logic [DEPTH-1:0]          line_write;
  logic [DEPTH-1:0]          request_write;
  logic [DEPTH-1:0]          line_clk;
  logic [DEPTH-1:0]          request_clk;
  logic [Q_BITS-1:0]         line_data;
  defer_request_t            request_data;
  logic [DEPTH-1:0]          replay_onehot;

  // Bank arbitration
  logic                      next_bank;
  logic [DEPTH-1:0]          bank_candidates;
  logic [DEPTH-1:0]          bank_mask0;
  logic [DEPTH-1:0]          bank_mask1;
  logic [DEPTH-1:0]          next_mask;
  logic                      prepick_valid;
  logic [DEPTH-1:0]          prepick;
  logic                      fresh_entry_valid;
  logic                      fresh_entry_bank;
  logic [DEPTH-1:0]          fresh_entry;
  logic                      use_fresh;
  logic [DEPTH-1:0]          grant_pick;
  logic                      grant_valid;
  logic [Q_BITS-1:0]         grant_q;
  logic [1:0]                grant_op;
  logic                      grant_dirty;
  logic [CLUSTER_BITS-1:0]   grant_requester;
  logic                      grant_gpu;

  // Lookup pipeline
  logic                      read_valid;
  logic                      read_bank;
  logic [SET_BITS-1:0]       read_set;
  logic [ENTRY_BITS-1:0]     read_stage_entry;
  logic [1:0]                read_stage_op;
  logic                      read_stage_dirty;
  logic [CLUSTER_BITS-1:0]   read_stage_requester;
  logic                      loop_stage_valid;
  logic                      loop_stage_bank;
  logic [SET_BITS-1:0]       loop_stage_set;
  logic [1:0]                loop_stage_op;
  logic                      loop_stage_dirty;
  logic [CLUSTER_BITS-1:0]   loop_stage_requester;
  logic                      decide_bank;
  logic [SET_BITS-1:0]       decide_set;
  logic [WAYS-1:0]           busy_next;
  logic                      unlooked_next;

  // Replaying misses
  logic [1:0]                starve_valid;
  logic [1:0][SET_BITS-1:0]  starve_set;
  logic [1:0][ENTRY_BITS-1:0] starve_entry;
  logic                      starve_record;
  logic                      starve_done;

  // Eviction allocation and retirement
  logic [EVICT_ENTRIES-1:0]  evict_free_onehot;
  logic [EVICT_ENTRIES-1:0]  evict_write;
  logic [EVICT_ENTRIES-1:0]  evict_clk;
  logic [EVICT_ENTRIES-1:0]  evict_done;
  logic [EVICT_ENTRIES-1:0]  evict_free_after;
  logic [CLUSTERS-1:0]       fresh_sharers;
  logic [EVICT_ENTRIES-1:0]  evict_free_other;
  logic [EVICT_ENTRIES-1:0][CLUSTERS-1:0] evict_target_store;
  logic [EVICT_ENTRIES-1:0]  evict_generation_store;

  // Entry decoders
  logic [DEPTH-1:0]          result_onehot;
  logic [DEPTH-1:0]          result_looked;
  logic [DEPTH-1:0]          read_stage_onehot;
  logic [DEPTH-1:0]          rsp_request_hit;
  logic [EVICT_ENTRIES-1:0]  rsp_evict_hit;
  logic [ACK_COUNT_BITS-1:0] rsp_ack_left;

  // Split the head request
  assign head_q = head_flit.address[ADDRESS_BITS-1 -: Q_BITS];
  assign match_q = ~head_line_n;
  assign head_request.transaction = head_flit.transaction;
  assign head_request.requester = head_flit.requester;
  assign head_request.gpu = head_flit.gpu;
  assign head_request.dirty = head_flit.dirty;
  assign head_request.opcode = head_flit.opcode;

  // Count the entry allocated in the previous cycle as live
  // The take decision comes late from the match, so it sets only the fresh-entry register. The entry's own state
  // bits follow from that register a cycle later, and until then this term covers the entry.
  assign fresh_live = {DEPTH{fresh_entry_valid}} & fresh_entry;
  assign entry_live = request_valid | fresh_live;

  // Match the head line against every entry
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match_request[e] = entry_live[e] && (request_q[e] == match_q);
    end
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      match_evict[v] = evict_valid[v] && (evict_q[v] == match_q);
    end
  end

  assign match_list = {match_evict, match_request};
  assign any_match = |match_list;

  // Find the free request entries
  assign free_onehot = DEPTH'(lowest_one(64'(~entry_live)));
  assign free_index = onehot_index(64'(free_onehot));
  assign free_count = COUNT_BITS'($countones(~request_valid));
  assign list_count = 4'($countones(evict_valid & list_nonempty[DEPTH +: EVICT_ENTRIES]));

  // Keep two free entries beyond those owed to eviction lists
  // The count reads the valid bits straight from their registers, and the entry allocated in the previous cycle,
  // which has no valid bit yet, is taken off on the other side of the compare.
  assign accept_rule = (COUNT_BITS + 1)'(free_count) >= (COUNT_BITS + 1)'(list_count) + (COUNT_BITS + 1)'(2) + (COUNT_BITS + 1)'(fresh_entry_valid);

  // Hold a head of the looping set until the loop's eviction entry is visible
  assign loop_hold = loop_stage_valid && (head_q[Q_BANK_BIT] == loop_stage_bank) && (head_q[Q_SET_LSB +: SET_BITS] == loop_stage_set);

  // Hold a head of a set whose miss replays for want of a victim, until that miss has looked up
  // The miss may take a valid way only once no entry of its set is before its loop, and a stream of new entries
  // to the set would keep one there at every loop. Holding the head lets the set's entries finish.
  assign starve_hold = starve_valid[head_q[Q_BANK_BIT]] && (head_q[Q_SET_LSB +: SET_BITS] == starve_set[head_q[Q_BANK_BIT]]);

  // Take the head
  // An append waits while a list pop is pending, so the deferred queue never writes one list's pointers twice in
  // a cycle and the pop is ready in the next cycle. A new request waits while an eviction entry hands its list
  // over, so the hand-over has the free entry. These conditions come from registers, off the match path.
  assign take_blocked = (evict_retiring != '0) || replay_valid;
  assign take_ready = head_valid && accept_rule && !loop_hold && !starve_hold && !take_blocked;
  assign append_ready_now = take_ready && append_ready && !pop_valid;
  assign head_take = take_ready && ((append_ready && !pop_valid) || !any_match);
  assign allocate = head_take && !any_match;
  assign head_pop = head_take;

  // Append a matching head to the holder's list
  // An entry's own match bit already implies a match, so the list test of a retiring entry skips the match
  // reduction.
  assign append_valid = append_ready_now && any_match;
  assign append_list = match_list;
  assign append_request = head_request;
  assign has_list = list_nonempty | ({LISTS{append_ready_now}} & match_list);
`ifdef COUCAL_READ_COMBINE

  // Attach a read-shared head to an entry that waits for its fill
  // Every eligibility term comes from a register, so the attach is one AND after the entry's own match bit. It
  // reaches only that entry's read combining state and, in its fill cycle, its queued flag, never the take or the
  // allocation.
  assign head_read_shared = head_flit.opcode == OP_READ_SHARED;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      attach_eligible[e] = request_attach_open[e] && head_read_shared && (head_flit.requester != request_requester[e]) && ((head_reader & request_readers[e]) == '0);
      append_hit[e] = append_ready_now && match_request[e];
      attach[e] = append_hit[e] && attach_eligible[e];
    end
  end
`endif

  // Pick one deferred list to replay, a cycle ahead so that the list's head reaches the macro from a register
  assign pop_candidates = {evict_retiring, request_takeover} & ~({LISTS{pop_valid}} & pop_list);
  assign pop_pick = LISTS'(round_robin_pick(64'(pop_candidates), 64'(pop_mask)));
  assign pop_grant = pop_valid && pop_ready;
  assign pop_load = !pop_valid || pop_grant;
  assign pop_transfer = |pop_list[DEPTH +: EVICT_ENTRIES];
  assign pop_mask_next = LISTS'(round_robin_mask(64'(pop_candidates), 64'(pop_mask)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_list <= '0;
      pop_mask_high <= '0;
    end else if (pop_load) begin
      pop_valid <= pop_candidates != '0;
      pop_list <= pop_pick;
      pop_mask_high <= pop_mask_next[LISTS-1:2];
    end
  end

  // Take the mask's two low bits from the last pick
  // The mask holds the bits above the last pick, so its bit 1 is the pick's bit 0 and its bit 0 is always clear.
  assign pop_mask = {pop_mask_high, pop_list[0], 1'b0};

  assign transfer_grant = pop_grant && pop_transfer;
  assign pop_entry = pop_transfer ? free_index : onehot_index(64'(pop_list[DEPTH-1:0]));

  always_comb begin
    transfer_q = '0;
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      transfer_q = transfer_q | ({Q_BITS{pop_list[DEPTH+v]}} & evict_q[v]);
    end
  end

  assign replay_onehot = {DEPTH{replay_valid}} & DEPTH'(64'(1) << replay_entry);

  // Load the lowest free entry whenever a head or a hand-over may start in it
  // The take decision comes late from the match, so it reaches only the entry's valid bit. A free entry's payload
  // is never read, so loading it without a take is harmless.
  assign line_write = {DEPTH{head_valid || (pop_valid && pop_transfer)}} & free_onehot;
  assign request_write = ({DEPTH{head_valid}} & free_onehot) | replay_onehot;
  assign line_data = transfer_grant ? transfer_q : head_q;
  assign request_data = replay_valid ? replay_request : head_request;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    coucal_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_write[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clk[e])
    );

    coucal_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_write[e]),
      .test_enable (scan_en),
      .gated_clk   (request_clk[e])
    );

    logic [Q_BITS-1:0] line_store;
    defer_request_t    request_store;

    always_ff @(posedge line_clk[e]) begin
      line_store <= line_data;
    end

    always_ff @(posedge request_clk[e]) begin
      request_store <= request_data;
    end

    assign request_q[e] = line_store;
    assign request_op[e] = request_store.opcode;
    assign request_dirty[e] = request_store.dirty;
    assign request_gpu[e] = request_store.gpu;
    assign request_requester[e] = request_store.requester;
    assign request_transaction[e] = request_store.transaction;
  end

  // Pick a queued entry a cycle ahead for the bank whose arbitrate cycle comes next
  // The pick is registered, so only a one-hot select lies between the registers and the macro address. An entry
  // queued in the previous cycle is not in that pick, so the request allocated then takes the slot directly when
  // no picked entry waits, which keeps the uncontended latency.
  assign next_bank = !slot_bank;
  assign next_mask = next_bank ? bank_mask1 : bank_mask0;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      bank_candidates[e] = (request_queued[e] || fresh_live[e]) && (request_q[e][Q_BANK_BIT] == next_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepick_valid <= 1'b0;
      fresh_entry_valid <= 1'b0;
      bank_mask0 <= '0;
      bank_mask1 <= '0;
    end else begin
      prepick_valid <= bank_candidates != '0;
      fresh_entry_valid <= allocate;
      if (bank_candidates != '0) begin
        if (next_bank) begin
          bank_mask1 <= DEPTH'(round_robin_mask(64'(bank_candidates), 64'(next_mask)));
        end else begin
          bank_mask0 <= DEPTH'(round_robin_mask(64'(bank_candidates), 64'(next_mask)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    prepick <= DEPTH'(round_robin_pick(64'(bank_candidates), 64'(next_mask)));
    fresh_entry <= free_onehot;
    fresh_entry_bank <= head_q[Q_BANK_BIT];
  end

  assign use_fresh = !prepick_valid && fresh_entry_valid && (fresh_entry_bank == slot_bank);
  assign grant_pick = prepick_valid ? prepick : ({DEPTH{use_fresh}} & fresh_entry);
  assign grant_valid = sweep_done && (prepick_valid || use_fresh);
  assign lookup_valid0 = grant_valid && !slot_bank;
  assign lookup_valid1 = grant_valid && slot_bank;

  always_comb begin
    grant_q = '0;
    grant_op = '0;
    grant_dirty = 1'b0;
    grant_requester = '0;
    grant_gpu = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      grant_q = grant_q | ({Q_BITS{grant_pick[e]}} & request_q[e]);
      grant_op = grant_op | ({2{grant_pick[e]}} & request_op[e]);
      grant_dirty = grant_dirty | (grant_pick[e] & request_dirty[e]);
      grant_requester = grant_requester | ({CLUSTER_BITS{grant_pick[e]}} & request_requester[e]);
      grant_gpu = grant_gpu | (grant_pick[e] & request_gpu[e]);
    end
  end

  assign lookup_entry = onehot_index(64'(grant_pick));
  assign lookup_set = grant_q[Q_SET_LSB +: SET_BITS];
  assign lookup_tag = grant_q[Q_TAG_LSB +: TAG_BITS];
  assign lookup_op = grant_op;
  assign lookup_dirty = grant_dirty;
  assign lookup_requester = grant_requester;
  assign lookup_gpu = grant_gpu;
`ifdef COUCAL_READ_COMBINE

  // Mark a granted pass for the bank
  always_comb begin
    grant_pass = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      grant_pass = grant_pass | (grant_pick[e] & request_pass[e]);
    end
  end

  assign lookup_pass = grant_pass;
`endif

  // Carry the request fields along the lookup pipeline
  // The read stage's bank and set are kept here as well as in the banks,
  // because the busy-way mask needs them early in the cycle and the banks'
  // registers lie in the macro row, a round trip of about 200 um from the
  // entries (run 014's worst path ran from bank 1's read flag to the mask).
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      read_bank <= slot_bank;
      read_set <= lookup_set;
      read_stage_entry <= lookup_entry;
      read_stage_op <= grant_op;
      read_stage_dirty <= grant_dirty;
      read_stage_requester <= grant_requester;
    end
    loop_stage_bank <= read_bank;
    loop_stage_set <= read_set;
    loop_stage_op <= read_stage_op;
    loop_stage_dirty <= read_stage_dirty;
    loop_stage_requester <= read_stage_requester;
    decide_op <= loop_stage_op;
    decide_bank <= loop_stage_bank;
    decide_set <= loop_stage_set;
    decide_dirty <= loop_stage_dirty;
    decide_requester <= loop_stage_requester;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      loop_stage_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
      loop_stage_valid <= read_valid;
    end
  end
`ifdef COUCAL_READ_COMBINE

  // Carry the pass bit along the lookup pipeline
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      read_stage_pass <= grant_pass;
    end
    loop_stage_pass <= read_stage_pass;
    decide_pass <= loop_stage_pass;
  end

  // Read the vector of the entry in the read stage, for a pass
  always_comb begin
    read_readers = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_readers = read_readers | ({CLUSTERS{read_stage_onehot[e]}} & request_readers[e]);
    end
  end
`endif

  // Build the busy-way mask and the unlooked test for the set being read
  // An entry that missed is left out of the unlooked test, because its line cannot be in the set before its own
  // lookup installs it. Otherwise two misses to one full set would replay each other without end. The head counts
  // only in a cycle in which it takes an entry, because a head that waits holds no line of the set, and in the
  // loop's own cycle the loop hold keeps it waiting.
  // The loop outcome reaches the entries a cycle late, in the decide stage, because the loop's outputs arrive too
  // late to cross the tracker in their own cycle. The bank read in that decide cycle is of the same bank, so the
  // outcome is taken here from the decide stage directly.
  assign result_looked = result_onehot & {DEPTH{!result_replay}};

  always_comb begin
    busy_next = '0;
    unlooked_next = allocate && (head_q[Q_BANK_BIT] == read_bank) && (head_q[Q_SET_LSB +: SET_BITS] == read_set);
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_live[e] && (request_q[e][Q_BANK_BIT] == read_bank) && (request_q[e][Q_SET_LSB +: SET_BITS] == read_set)) begin
        if (result_looked[e]) begin
          if (!((decide_op == OP_EVICT) && result_missed)) begin
            busy_next[result_way] = 1'b1;
          end
        end else if (request_looked[e] && request_holds_way[e]) begin
          busy_next[request_way[e]] = 1'b1;
        end
        if (!request_looked[e] && !result_looked[e] && !request_missed[e] && !(result_onehot[e] && result_missed) && !read_stage_onehot[e]) begin
          unlooked_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    loop_busy_ways <= busy_next;
    loop_set_unlooked <= unlooked_next;
  end

  // Record the first replaying miss of each bank, and release it when its lookup finishes
  // A miss replays only when it needs a valid victim, because an ECC replay is not a miss.
  assign starve_record = result_valid && result_replay && result_missed && !starve_valid[decide_bank];
  assign starve_done = result_valid && !result_replay && (result_entry == starve_entry[decide_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_valid <= '0;
    end else if (starve_record) begin
      starve_valid[decide_bank] <= 1'b1;
    end else if (starve_done) begin
      starve_valid[decide_bank] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (starve_record) begin
      starve_set[decide_bank] <= decide_set;
      starve_entry[decide_bank] <= result_entry;
    end
  end

  // Decode the entry numbers once for every entry
`ifdef COUCAL_READ_COMBINE
  // A pass reaches its entry through a decode of its own, so the lookup records never see it
  assign result_onehot = {DEPTH{result_valid && !decide_pass}} & DEPTH'(64'(1) << result_entry);
  assign pass_onehot = {DEPTH{result_valid && decide_pass}} & DEPTH'(64'(1) << result_entry);
`else
  assign result_onehot = {DEPTH{result_valid}} & DEPTH'(64'(1) << result_entry);
`endif
  assign read_stage_onehot = DEPTH'(64'(1) << read_stage_entry);
  assign rsp_request_hit = {DEPTH{!rsp_eviction}} & DEPTH'(64'(1) << rsp_entry);
  assign rsp_evict_hit = {EVICT_ENTRIES{rsp_eviction}} & EVICT_ENTRIES'(64'(1) << rsp_entry);

  // Count down the acknowledgments of the addressed entry
  always_comb begin
    rsp_ack_left = '0;
    for (int e = 0; e < DEPTH; e++) begin
      rsp_ack_left = rsp_ack_left | ({ACK_COUNT_BITS{rsp_request_hit[e]}} & request_ack_count[e]);
    end
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      rsp_ack_left = rsp_ack_left | ({ACK_COUNT_BITS{rsp_evict_hit[v]}} & evict_ack_count[v]);
    end
    rsp_ack_left = rsp_ack_left - ACK_COUNT_BITS'(1);
  end

  // Update the request entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_queued <= '0;
      request_looked <= '0;
      request_takeover <= '0;
      request_missed <= '0;
      request_generation <= '0;
      request_holds_way <= '0;
      request_ack_count <= '0;
      request_fill_wait <= '0;
      request_read_due <= '0;
      request_write_due <= '0;
`ifdef COUCAL_READ_COMBINE
      request_cmp_due <= '0;
      request_attach_open <= '0;
      request_attached_count <= '0;
      request_pass <= '0;
      request_readers_due <= '0;
`endif
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        // Start a new request from the head, a cycle after the take, or from an eviction entry's list
        if (fresh_live[e]) begin
          request_valid[e] <= 1'b1;
          request_queued[e] <= 1'b1;
          request_generation[e] <= !request_generation[e];
        end
        if (transfer_grant && free_onehot[e]) begin
          request_valid[e] <= 1'b1;
          request_generation[e] <= !request_generation[e];
        end

        // Take over from the own list
        if (pop_grant && pop_list[e]) begin
          request_takeover[e] <= 1'b0;
`ifdef COUCAL_READ_COMBINE
          if (!attached_head[e]) begin
            request_generation[e] <= !request_generation[e];
          end
`else
          request_generation[e] <= !request_generation[e];
`endif
        end

`ifdef COUCAL_READ_COMBINE
        // Make an attached reader's completion due at once, or queue the replayed request
        if (replay_onehot[e]) begin
          if (attached_head[e]) begin
            request_cmp_due[e] <= 1'b1;
            request_attached_count[e] <= request_attached_count[e] - 5'd1;
          end else begin
            request_queued[e] <= 1'b1;
          end
        end
`else
        if (replay_onehot[e]) begin
          request_queued[e] <= 1'b1;
        end
`endif

        if (grant_valid && grant_pick[e]) begin
          request_queued[e] <= 1'b0;
        end

        // Record the loop outcome
        if (result_onehot[e]) begin
          if (result_missed) begin
            request_missed[e] <= 1'b1;
          end
          if (!result_replay) begin
            request_looked[e] <= 1'b1;
            request_holds_way[e] <= !((decide_op == OP_EVICT) && result_missed);
          end
        end

        // Record the decided actions, or queue a replay
        if (result_onehot[e]) begin
          if (result_replay) begin
            request_queued[e] <= 1'b1;
          end else begin
            request_ack_count[e] <= decide_ack_count;
            request_read_due[e] <= decide_read_due;
            request_fill_wait[e] <= decide_read_due;
            request_write_due[e] <= decide_write_due;
`ifdef COUCAL_READ_COMBINE
            request_cmp_due[e] <= 1'b1;
`endif
          end
        end
`ifdef COUCAL_READ_COMBINE

        // Queue a pass again after a replay, or release the requester's completion
        if (pass_onehot[e]) begin
          if (result_replay) begin
            request_queued[e] <= 1'b1;
          end else begin
            request_pass[e] <= 1'b0;
          end
        end
`endif

        // Retire the actions that left
        if (mem_sent[e]) begin
          if (mem_sent_write) begin
            request_write_due[e] <= 1'b0;
          end else begin
            request_read_due[e] <= 1'b0;
          end
        end

        // Count the responses
        if (rsp_ack && rsp_request_hit[e]) begin
          request_ack_count[e] <= rsp_ack_left;
          if (rsp_dirty) begin
            request_write_due[e] <= 1'b1;
          end
        end
        if (rsp_fill && rsp_request_hit[e]) begin
          request_fill_wait[e] <= 1'b0;
        end
`ifdef COUCAL_READ_COMBINE

        // Close the window at the fill, and queue a pass when readers are attached
        if (fill_hit[e]) begin
          request_attach_open[e] <= 1'b0;
        end
        if (pass_start[e]) begin
          request_queued[e] <= 1'b1;
          request_pass[e] <= 1'b1;
          request_readers_due[e] <= 1'b1;
        end

        // Open the window, count the attached readers and close it at any other append
        if (open_set[e]) begin
          request_attach_open[e] <= 1'b1;
        end
        if (attach[e]) begin
          request_attached_count[e] <= request_attached_count[e] + 5'd1;
        end else if (append_hit[e]) begin
          request_attach_open[e] <= 1'b0;
        end
`endif

        // Retire the entry, or hand it to its list
        if (cmp_sent[e]) begin
`ifdef COUCAL_READ_COMBINE
          request_cmp_due[e] <= 1'b0;
          request_readers_due[e] <= 1'b0;
          if (!attached_head[e]) begin
            request_looked[e] <= 1'b0;
            request_holds_way[e] <= 1'b0;
            request_missed[e] <= 1'b0;
          end
`else
          request_looked[e] <= 1'b0;
          request_holds_way[e] <= 1'b0;
          request_missed[e] <= 1'b0;
`endif
          if (has_list[e]) begin
            request_takeover[e] <= 1'b1;
          end else begin
            request_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  // Update the request entry data fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (result_looked[e]) begin
        request_way[e] <= result_way;
      end
`ifdef COUCAL_READ_COMBINE
      // Collect the attached readers
      request_targets[e] <= request_targets[e] | ({CLUSTERS{attach[e]}} & head_reader);
`endif
      if (result_onehot[e] && !result_replay) begin
        request_targets[e] <= decide_targets;
        request_exclusive_hit[e] <= decide_exclusive_hit;
`ifdef COUCAL_READ_COMBINE
        request_holds_readers[e] <= decide_combining;
`endif
      end
      if (snoop_clear && snoop_clear_list[e]) begin
        request_targets[e] <= snoop_clear_targets;
      end
      if (rsp_ack && rsp_dirty && rsp_request_hit[e]) begin
        request_write_cluster[e] <= rsp_responder;
      end
    end
  end

  // Export the request entry status
  // A looked entry owes its completion until the completion leaves, so its looked bit also marks the decided
  // actions. The target vectors have no reset, so they count only while that bit is set.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
`ifdef COUCAL_READ_COMBINE
      request_snoop_pending[e] = request_cmp_due[e] && !request_holds_readers[e] && (request_targets[e] != '0);
`else
      request_snoop_pending[e] = request_looked[e] && (request_targets[e] != '0);
`endif
      request_ack_waiting[e] = request_ack_count[e] != '0;
      request_fill_waiting[e] = request_fill_wait[e] && !request_read_due[e];
`ifdef COUCAL_READ_COMBINE
      request_cmp_ready[e] = request_cmp_due[e] && !request_ack_waiting[e] && !request_snoop_pending[e] && !request_fill_wait[e] && !request_write_due[e] && !request_pass[e];
`else
      request_cmp_ready[e] = request_looked[e] && !request_ack_waiting[e] && !request_snoop_pending[e] && !request_fill_wait[e] && !request_write_due[e];
`endif
    end
  end

`ifdef COUCAL_READ_COMBINE
  // Open the attach window in the decide stage of a read-shared that reads memory
  // A request appended in that same cycle is not an attached reader, so it keeps the window shut.
  assign decide_combining = (decide_op == OP_READ_SHARED) && decide_read_due && (decide_ack_count == '0);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      open_decide[e] = result_onehot[e] && !result_replay && decide_combining;
      open_set[e] = open_decide[e] && !list_nonempty[e] && !append_hit[e];
    end
  end

  // Find the attached heads and the fills that need a pass
  // A reader that attaches in the fill's own cycle is counted only at its end, so it starts the pass directly.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      attached_head[e] = request_attached_count[e] != '0;
      fill_hit[e] = rsp_fill && rsp_request_hit[e];
      pass_start[e] = fill_hit[e] && (attached_head[e] || attach[e]);
    end
  end

  // Keep the waiting readers in the snoop targets
  // A lookup that opens the window decides no snoop, so its targets start at zero and the attached readers are
  // added there. The entry's flag keeps them from counting as snoops until its next lookup.
  assign request_readers = request_targets;

`endif
  // Allocate an eviction entry at the end of the loop that chose the victim
  assign evict_free_onehot = EVICT_ENTRIES'(lowest_one(64'(~evict_valid)));
  assign evict_write = {EVICT_ENTRIES{evict_alloc}} & evict_free_onehot;

  for (genvar v = 0; v < EVICT_ENTRIES; v++) begin : g_evict
    coucal_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (evict_write[v]),
      .test_enable (scan_en),
      .gated_clk   (evict_clk[v])
    );

    logic [Q_BITS-1:0] line_store;

    always_ff @(posedge evict_clk[v]) begin
      line_store <= {evict_tag, loop_stage_set, loop_stage_bank};
    end

    assign evict_q[v] = line_store;
  end

  // Find the eviction entries that are done
  always_comb begin
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      evict_snoop_pending[v] = evict_valid[v] && (fresh_onehot[v] ? fresh_any : (evict_target_store[v] != '0));
      evict_ack_waiting[v] = evict_ack_count[v] != '0;
      evict_done[v] = evict_valid[v] && !evict_retiring[v] && !fresh_onehot[v] && !evict_ack_waiting[v] && !evict_snoop_pending[v] && !evict_write_due[v];
      evict_free_other[v] = evict_valid[v] && ((evict_done[v] && !has_list[DEPTH+v]) || (transfer_grant && pop_list[DEPTH+v]));
    end
  end

  // Tell the next loop whether an entry is free
  // An allocation takes only the lowest free entry, so the flag is formed without waiting for the late allocation.
  assign evict_free_after = evict_free_other | (~evict_valid & (~evict_valid - EVICT_ENTRIES'(1))) | (~evict_valid & {EVICT_ENTRIES{!evict_alloc}});

  // Show a fresh entry's targets and generation from the capture register
  // The entry's own copies are written a cycle after the allocation, off the loop path.
  always_comb begin
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      evict_targets[v] = fresh_onehot[v] ? fresh_sharers : evict_target_store[v];
      evict_generation[v] = evict_generation_store[v] ^ fresh_onehot[v];
    end
  end

  // Update the eviction entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= '0;
      evict_retiring <= '0;
      evict_generation_store <= '0;
      evict_ack_count <= '0;
      evict_write_due <= '0;
      fresh_onehot <= '0;
      evict_entry_free <= 1'b1;
    end else begin
      fresh_onehot <= evict_write;
      evict_entry_free <= evict_free_after != '0;
      for (int v = 0; v < EVICT_ENTRIES; v++) begin
        if (evict_write[v]) begin
          evict_valid[v] <= 1'b1;
        end

        // Load the acknowledgment count the cycle after allocation, off the loop path
        if (fresh_onehot[v]) begin
          evict_generation_store[v] <= !evict_generation_store[v];
          evict_ack_count[v] <= ACK_COUNT_BITS'($countones(fresh_sharers));
        end

        if (mem_sent[DEPTH+v]) begin
          evict_write_due[v] <= 1'b0;
        end

        if (rsp_ack && rsp_evict_hit[v]) begin
          evict_ack_count[v] <= rsp_ack_left;
          if (rsp_dirty) begin
            evict_write_due[v] <= 1'b1;
          end
        end

        // Retire, or wait to hand the list to a request entry
        if (evict_done[v]) begin
          if (has_list[DEPTH+v]) begin
            evict_retiring[v] <= 1'b1;
          end else begin
            evict_valid[v] <= 1'b0;
          end
        end
        if (transfer_grant && pop_list[DEPTH+v]) begin
          evict_valid[v] <= 1'b0;
          evict_retiring[v] <= 1'b0;
        end
      end
    end
  end

  // Record the back-invalidate targets and the cluster of a dirty answer
  always_ff @(posedge clk) begin
    fresh_sharers <= evict_sharers;
    fresh_any <= evict_sharers != '0;
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      if (fresh_onehot[v]) begin
        evict_target_store[v] <= fresh_sharers;
      end
      if (snoop_clear && snoop_clear_list[DEPTH+v]) begin
        evict_target_store[v] <= snoop_clear_targets;
      end
      if (rsp_ack && rsp_dirty && rsp_evict_hit[v]) begin
        evict_write_cluster[v] <= rsp_responder;
      end
    end
  end

endmodule
