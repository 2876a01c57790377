// Output channels
module coucal_egress
  import coucal_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [2:0]                                     slice_low,
  input  logic [EPOCH_BITS-1:0]                          epoch,

  // Mesh stop
  output logic                                           ms_req_out_valid,
  output logic [REQ_FLIT_BITS-1:0]                       ms_req_out_flit,
  input  logic                                           ms_req_out_credit,
  output logic                                           ms_snp_out_valid,
  output logic [SNP_FLIT_BITS-1:0]                       ms_snp_out_flit,
  input  logic                                           ms_snp_out_credit,
  output logic                                           ms_cmp_out_valid,
  output logic [CMP_FLIT_BITS-1:0]                       ms_cmp_out_flit,
  input  logic                                           ms_cmp_out_credit,
  output logic                                           ms_mem_out_valid,
  output logic [MEM_FLIT_BITS-1:0]                       ms_mem_out_flit,
  input  logic                                           ms_mem_out_credit,
  output logic [3:0]                                     credit_error,

  // Selector
  input  logic                                           routed_valid,
  input  logic [REQ_FLIT_BITS-1:0]                       routed_flit,
  output logic                                           routed_ready,

  // Snoop sequencer
  input  logic                                           snoop_valid,
  input  snoop_flit_t                                    snoop_flit,
  output logic                                           snoop_taken,

  // Entries
  input  logic [TRACKER_DEPTH-1:0]                       request_generation,
  input  logic [TRACKER_DEPTH-1:0][Q_BITS-1:0]           request_q,
  input  logic [TRACKER_DEPTH-1:0][CLUSTER_BITS-1:0]     request_requester,
  input  logic [TRACKER_DEPTH-1:0][TRANSACTION_BITS-1:0] request_transaction,
  input  logic [TRACKER_DEPTH-1:0]                       request_read_due,
  input  logic [TRACKER_DEPTH-1:0]                       request_write_due,
  input  logic [TRACKER_DEPTH-1:0][CLUSTER_BITS-1:0]     request_write_cluster,
  input  logic [TRACKER_DEPTH-1:0]                       request_cmp_ready,
  input  logic [TRACKER_DEPTH-1:0][1:0]                  request_op,
  input  logic [TRACKER_DEPTH-1:0]                       request_exclusive_hit,
`ifdef COUCAL_READ_COMBINE
  input  logic [TRACKER_DEPTH-1:0][CLUSTERS-1:0]         request_readers,
  input  logic [TRACKER_DEPTH-1:0]                       request_readers_due,
`endif
  input  logic [EVICT_ENTRIES-1:0][Q_BITS-1:0]           evict_q,
  input  logic [EVICT_ENTRIES-1:0]                       evict_write_due,
  input  logic [EVICT_ENTRIES-1:0][CLUSTER_BITS-1:0]     evict_write_cluster,

  // Actions that left
  output logic [TRACKER_DEPTH-1:0]                       cmp_sent,
  output logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0]         mem_sent,
  output logic                                           mem_sent_write
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int LISTS = TRACKER_DEPTH + EVICT_ENTRIES;
  localparam int CREDIT_BITS = $clog2(OUT_CREDITS + 1);

  // Channel order in the credit vectors
  localparam int REQ_CHANNEL = 0;
  localparam int SNP_CHANNEL = 1;
  localparam int CMP_CHANNEL = 2;
  localparam int MEM_CHANNEL = 3;

  logic [3:0]                       credit_in;
  logic [3:0]                       credit_available;
  logic [3:0]                       send;
  logic [3:0][CREDIT_BITS-1:0]      credit_count;
  logic [3:0]                       flit_clk;

  // Routed request channel
  request_flit_t                    req_flit_q;
  request_flit_t                    req_out_flit;

  // Completion channel
  logic [DEPTH-1:0]                 cmp_mask;
  logic [DEPTH-1:0]                 cmp_pick;
  completion_flit_t                 cmp_flit;
  logic [1:0]                       cmp_request_op;
  logic                             cmp_exclusive_hit;
  logic [CLUSTERS-1:0][COMPLETION_COUNT_BITS-1:0] completion_count;
  completion_flit_t                 cmp_at_port;
`ifdef COUCAL_READ_COMBINE
  logic [DEPTH-1:0]                 cmp_readers_pick;
`endif

  // Memory channel
  logic [LISTS-1:0]                 mem_candidates;
  logic [LISTS-1:0]                 mem_mask;
  logic [LISTS-1:0]                 mem_pick;
  logic                             mem_write;
  logic [Q_BITS-1:0]                mem_q;
  logic [CLUSTER_BITS-1:0]          mem_requester;
  logic [CLUSTER_BITS-1:0]          mem_write_cluster;
  logic                             mem_evict_request;
  logic [TRANSACTION_BITS-1:0]      mem_transaction;
  logic                             mem_generation;
  memory_flit_t                     mem_flit;

  // Snoop channel
  snoop_flit_t                      snp_flit;

  // Count the output credits
  // A credit that arrives at a full counter is dropped and reported, whatever is sent in the same cycle.
  assign credit_in = {ms_mem_out_credit, ms_cmp_out_credit, ms_snp_out_credit, ms_req_out_credit};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      credit_available[c] = credit_count[c] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_error <= '0;
      for (int c = 0; c < 4; c++) begin
        credit_count[c] <= CREDIT_BITS'(OUT_CREDITS);
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        credit_error[c] <= credit_in[c] && (credit_count[c] == CREDIT_BITS'(OUT_CREDITS));
        credit_count[c] <= credit_count[c] - CREDIT_BITS'(send[c]) + CREDIT_BITS'(credit_in[c] && (credit_count[c] != CREDIT_BITS'(OUT_CREDITS)));
      end
    end
  end

  // Pass routed requests
  assign routed_ready = credit_available[REQ_CHANNEL];
  assign send[REQ_CHANNEL] = routed_valid && routed_ready;

  // Pick a completion round robin
  assign cmp_pick = DEPTH'(round_robin_pick(64'(request_cmp_ready), 64'(cmp_mask)));
  assign send[CMP_CHANNEL] = (request_cmp_ready != '0) && credit_available[CMP_CHANNEL];
  assign cmp_sent = {DEPTH{send[CMP_CHANNEL]}} & cmp_pick;
`ifdef COUCAL_READ_COMBINE

  // Send the waiting readers on the first requester's completion only
  assign cmp_readers_pick = cmp_pick & request_readers_due;
`endif

  always_comb begin
    cmp_flit = '0;
    cmp_request_op = '0;
    cmp_exclusive_hit = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      cmp_request_op = cmp_request_op | ({2{cmp_pick[e]}} & request_op[e]);
      cmp_exclusive_hit = cmp_exclusive_hit | (cmp_pick[e] & request_exclusive_hit[e]);
      cmp_flit.destination = cmp_flit.destination | ({CLUSTER_BITS{cmp_pick[e]}} & request_requester[e]);
      cmp_flit.transaction = cmp_flit.transaction | ({TRANSACTION_BITS{cmp_pick[e]}} & request_transaction[e]);
`ifdef COUCAL_READ_COMBINE
      cmp_flit.waiting_readers = cmp_flit.waiting_readers | ({CLUSTERS{cmp_readers_pick[e]}} & request_readers[e]);
`endif
    end

    // Grant exclusive to a read-unique and to an owner that reads its own line
    if (cmp_request_op == OP_EVICT) begin
      cmp_flit.opcode = CMP_EVICT_DONE;
    end else if ((cmp_request_op == OP_READ_UNIQUE) || cmp_exclusive_hit) begin
      cmp_flit.opcode = CMP_GRANT_EXCLUSIVE;
    end else begin
      cmp_flit.opcode = CMP_GRANT_SHARED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_mask <= '0;
    end else if (send[CMP_CHANNEL]) begin
      cmp_mask <= DEPTH'(round_robin_mask(64'(request_cmp_ready), 64'(cmp_mask)));
    end
  end

  // Count the completions sent to each cluster
  // A count moves a cycle after the send, from the output register, which keeps the round-robin pick off the
  // counters. A snoop stamped in that cycle adds the completion that is at the port.
  assign cmp_at_port = ms_cmp_out_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_count <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (ms_cmp_out_valid && (cmp_at_port.destination == CLUSTER_BITS'(c))) begin
          completion_count[c] <= completion_count[c] + COMPLETION_COUNT_BITS'(1);
        end
      end
    end
  end

  // Stamp the snoop with the completions its target has been sent
  assign send[SNP_CHANNEL] = snoop_valid && credit_available[SNP_CHANNEL];
  assign snoop_taken = send[SNP_CHANNEL];

  always_comb begin
    snp_flit = snoop_flit;
    snp_flit.completion_count = completion_count[snoop_flit.target] +
                                COMPLETION_COUNT_BITS'(ms_cmp_out_valid && (cmp_at_port.destination == snoop_flit.target));
  end

  // Pick a memory request round robin
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      mem_candidates[e] = request_read_due[e] || request_write_due[e];
    end
    mem_candidates[DEPTH +: EVICT_ENTRIES] = evict_write_due;
  end

  assign mem_pick = LISTS'(round_robin_pick(64'(mem_candidates), 64'(mem_mask)));
  assign send[MEM_CHANNEL] = (mem_candidates != '0) && credit_available[MEM_CHANNEL];
  assign mem_sent = {LISTS{send[MEM_CHANNEL]}} & mem_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_mask <= '0;
    end else if (send[MEM_CHANNEL]) begin
      mem_mask <= LISTS'(round_robin_mask(64'(mem_candidates), 64'(mem_mask)));
    end
  end

  // Send an entry's write before its read
  // An evict request writes its own data, any other request the data of a dirty snoop answer.
  always_comb begin
    mem_write = mem_pick[DEPTH +: EVICT_ENTRIES] != '0;
    mem_q = '0;
    mem_requester = '0;
    mem_write_cluster = '0;
    mem_transaction = '0;
    mem_generation = 1'b0;
    mem_evict_request = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      mem_evict_request = mem_evict_request | (mem_pick[e] && (request_op[e] == OP_EVICT));
      mem_write = mem_write | (mem_pick[e] & request_write_due[e]);
      mem_q = mem_q | ({Q_BITS{mem_pick[e]}} & request_q[e]);
      mem_requester = mem_requester | ({CLUSTER_BITS{mem_pick[e]}} & request_requester[e]);
      mem_write_cluster = mem_write_cluster | ({CLUSTER_BITS{mem_pick[e]}} & request_write_cluster[e]);
      mem_transaction = mem_transaction | ({TRANSACTION_BITS{mem_pick[e]}} & request_transaction[e]);
      mem_generation = mem_generation | (mem_pick[e] & request_generation[e]);
    end
    for (int v = 0; v < EVICT_ENTRIES; v++) begin
      mem_q = mem_q | ({Q_BITS{mem_pick[DEPTH+v]}} & evict_q[v]);
      mem_write_cluster = mem_write_cluster | ({CLUSTER_BITS{mem_pick[DEPTH+v]}} & evict_write_cluster[v]);
    end
  end

  assign mem_sent_write = mem_write;

  always_comb begin
    mem_flit = '0;
    mem_flit.line = {mem_q, slice_low};
    if (mem_write) begin
      mem_flit.opcode = MEM_WRITE;
      mem_flit.data_cluster = mem_evict_request ? mem_requester : mem_write_cluster;
    end else begin
      mem_flit.opcode = MEM_READ;
      mem_flit.entry = onehot_index(64'(mem_pick[DEPTH-1:0]));
      mem_flit.generation = mem_generation;
      mem_flit.epoch = epoch[EPOCH_LOW_BITS-1:0];
      mem_flit.epoch_high = epoch[EPOCH_BITS-1:EPOCH_LOW_BITS];
      mem_flit.data_cluster = mem_requester;
      mem_flit.transaction = mem_transaction;
    end
  end

  // Load the output flit registers through gated clocks
  for (genvar c = 0; c < 4; c++) begin : g_channel
    coucal_clock_gate u_flit_gate (
      .clk         (clk),
      .enable      (send[c]),
      .test_enable (scan_en),
      .gated_clk   (flit_clk[c])
    );
  end

  always_ff @(posedge flit_clk[REQ_CHANNEL]) begin
    req_flit_q <= routed_flit;
  end

  always_ff @(posedge flit_clk[SNP_CHANNEL]) begin
    ms_snp_out_flit <= snp_flit;
  end

  always_ff @(posedge flit_clk[CMP_CHANNEL]) begin
    ms_cmp_out_flit <= cmp_flit;
  end

  always_ff @(posedge flit_clk[MEM_CHANNEL]) begin
    ms_mem_out_flit <= mem_flit;
  end

  // Fill the destination's low bits from the line
  // The selector leaves them clear because they equal the line's low three bits, which the flit register already
  // holds in the address.
  always_comb begin
    req_out_flit = req_flit_q;
    req_out_flit.destination[2:0] = req_flit_q.address[ADDRESS_BITS-LINE_BITS +: 3];
  end

  assign ms_req_out_flit = req_out_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_req_out_valid <= 1'b0;
      ms_snp_out_valid <= 1'b0;
      ms_cmp_out_valid <= 1'b0;
      ms_mem_out_valid <= 1'b0;
    end else begin
      ms_req_out_valid <= send[REQ_CHANNEL];
      ms_snp_out_valid <= send[SNP_CHANNEL];
      ms_cmp_out_valid <= send[CMP_CHANNEL];
      ms_mem_out_valid <= send[MEM_CHANNEL];
    end
  end

endmodule
