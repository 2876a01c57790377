// Coucal-HA top-level testbench
`timescale 1ns/1ps
module coucal_ha_tb;

  import coucal_ref_pkg::*;

  // Output channels with credits
  localparam int CH_ROUTED = 0;
  localparam int CH_SNOOP = 1;
  localparam int CH_COMPLETION = 2;
  localparam int CH_MEMORY = 3;

  // Cluster line states
  localparam byte CL_INVALID = 0;
  localparam byte CL_SHARED = 1;
  localparam byte CL_EXCLUSIVE = 2;

  // Response kinds
  localparam int KIND_ACK = 0;
  localparam int KIND_FILL = 1;
  localparam int KIND_STALE = 2;

  // Read combining of revision B0
`ifdef COUCAL_READ_COMBINE
  localparam bit READ_COMBINE = 1'b1;
`else
  localparam bit READ_COMBINE = 1'b0;
`endif

  // Run options
  string test_name = "workload";
  string test_list[$];
  int seed = 1;
  real period_ns = 1.176;
  int slice = 5;
  int latency_bound = 8;

  // Clocks, resets and straps
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [4:0] slice_id = 5'd5;

  // Mesh stop ports
  logic ms_req_in_valid = 1'b0;
  logic [95:0] ms_req_in_flit = '0;
  logic ms_req_in_credit;
  logic ms_req_out_valid;
  logic [95:0] ms_req_out_flit;
  logic ms_req_out_credit = 1'b0;
  logic ms_snp_out_valid;
  logic [95:0] ms_snp_out_flit;
  logic ms_snp_out_credit = 1'b0;
  logic ms_rsp_in_valid = 1'b0;
  logic [31:0] ms_rsp_in_flit = '0;
  logic ms_rsp_in_credit;
  logic ms_cmp_out_valid;
  logic [63:0] ms_cmp_out_flit;
  logic ms_cmp_out_credit = 1'b0;
  logic ms_mem_out_valid;
  logic [95:0] ms_mem_out_flit;
  logic ms_mem_out_credit = 1'b0;

  // Cluster port
  logic cl_req_valid = 1'b0;
  logic [95:0] cl_req_data = '0;
  logic cl_req_ready;

  // Register ring and test ports
  logic [7:0] cfg_in_data = 8'd0;
  logic cfg_in_frame = 1'b0;
  logic [7:0] cfg_out_data;
  logic cfg_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // Core clock from the period option
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    half = period_ns / 2.0;
    #(half);
    forever begin
      clk = ~clk;
      #(half);
    end
  end

  // Ring clock at 100 MHz with its own phase
  localparam real RING_PERIOD_NS = 10.0;

  initial begin
    #3.3;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  coucal_ha dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(slice_id),
    .ms_req_in_valid(ms_req_in_valid),
    .ms_req_in_flit(ms_req_in_flit),
    .ms_req_in_credit(ms_req_in_credit),
    .ms_req_out_valid(ms_req_out_valid),
    .ms_req_out_flit(ms_req_out_flit),
    .ms_req_out_credit(ms_req_out_credit),
    .ms_snp_out_valid(ms_snp_out_valid),
    .ms_snp_out_flit(ms_snp_out_flit),
    .ms_snp_out_credit(ms_snp_out_credit),
    .ms_rsp_in_valid(ms_rsp_in_valid),
    .ms_rsp_in_flit(ms_rsp_in_flit),
    .ms_rsp_in_credit(ms_rsp_in_credit),
    .ms_cmp_out_valid(ms_cmp_out_valid),
    .ms_cmp_out_flit(ms_cmp_out_flit),
    .ms_cmp_out_credit(ms_cmp_out_credit),
    .ms_mem_out_valid(ms_mem_out_valid),
    .ms_mem_out_flit(ms_mem_out_flit),
    .ms_mem_out_credit(ms_mem_out_credit),
    .cl_req_valid(cl_req_valid),
    .cl_req_data(cl_req_data),
    .cl_req_ready(cl_req_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_frame(cfg_in_frame),
    .cfg_out_data(cfg_out_data),
    .cfg_out_frame(cfg_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  coucal_ref_model model;
  longint cycle = 0;
  int error_count = 0;
  bit finished = 0;
  event cycle_done;
  longint last_progress = 0;
  longint max_cycles = 400000;
  longint hang_limit = 30000;
  int tracker_depth = 48;
  int expected_epoch = 1;

  // Reset state
  bit core_reset_active = 1'b1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  longint req_credit_cycles[$];
  longint rsp_credit_cycles[$];
  int rsp_credit_offset = -1;
  int req_credit_offset = -1;

  // Input credits held by the mesh stop
  int req_credits = 0;
  int rsp_credits = 0;

  // Input flits in the slice's buffers, oldest first, to date each match and each fill taken by its credit
  // A flit that finds its buffer empty is matched one cycle after it was valid at the port, or taken two cycles
  // after it for a fill, so those flits give the distance from a credit back to that cycle. The largest distance
  // seen is used, because a flit held at the buffer's head only returns its credit later.
  typedef struct {
    int id;
    longint sent;
    bit alone;
  } input_flit_t;
  input_flit_t req_in_ids[$];
  input_flit_t rsp_in_ids[$];
  int req_initial = 0;
  int rsp_initial = 0;
  int req_credit_lead = -1000;
  int rsp_credit_lead = -1000;

  // Output channel accounting
  int out_used[4];
  typedef struct {
    int channel;
    longint due;
  } credit_t;
  credit_t credit_due[$];
  int credits_pending[4];
  bit credit_hold[4];
  int credit_delay = 2;
  int late_credits[4];
  bit late_credit_release = 0;
  bit surplus_credits = 0;
  longint surplus_sent = 0;
  int expected_credit_errors = 0;
  longint channel_flits[6];

  // Memory controller and line data
  int memory_data[MAX_LINES];
  int golden[MAX_LINES];
  int version_counter = 0;
  int fill_delay = 32;
  longint fill_sent_cycle = 0;
  bit hold_fill = 0;
  bit fill_hold_line[MAX_LINES];
  int fill_holds = 0;

  // Responses waiting for the response channel
  typedef struct {
    longint ready;
    logic [31:0] flit;
    int kind;
    longint line;
    int target;
    bit eviction;
    bit dirty;
    int version;
    int request_id;
  } response_t;
  response_t responses[$];
  response_t stale_pool[$];
  int snoop_delay = 16;
  bit hold_eviction_acks = 0;
  int stale_sent = 0;
  bit dirty_sharers = 0;

  // Cluster models
  byte cluster_state[CLUSTERS][MAX_LINES];
  bit cluster_dirty[CLUSTERS][MAX_LINES];
  int cluster_data[CLUSTERS][MAX_LINES];
  bit cluster_busy[CLUSTERS][MAX_LINES];
  bit cluster_evicting[CLUSTERS][MAX_LINES];
  bit incoming_valid[CLUSTERS][MAX_LINES];
  int incoming_data[CLUSTERS][MAX_LINES];
  longint incoming_time[CLUSTERS][MAX_LINES];
  int data_lag = 0;
  int held_list[CLUSTERS][MAX_LINES];
  int held_pos[CLUSTERS][MAX_LINES];
  int held_count[CLUSTERS];
  int outstanding[CLUSTERS];
  bit txn_busy[CLUSTERS][256];
  int next_txn[CLUSTERS];
  int received[CLUSTERS];
  int write_percent = 50;

  // Snoops waiting at a cluster for their completion count
  typedef struct {
    int cluster;
    logic [95:0] flit;
  } waiting_snoop_t;
  waiting_snoop_t snoop_wait[$];

  // Completions travelling to the clusters
  typedef struct {
    int cluster;
    int request_id;
    longint deliver;
  } delivery_t;
  delivery_t completions_in_mesh[$];
  longint last_delivery[CLUSTERS];
  int cmp_delay = 1;
  longint cmp_hold_until[CLUSTERS];

  // Requests waiting for the request channel
  typedef struct {
    logic [95:0] flit;
    int cluster;
    int op;
    longint line;
    bit dirty;
    bit gpu;
    int txn;
    int version;
    bit bad;
    bit duplicate;
  } send_t;
  send_t send_q[$];
  int send_txn = 0;
  longint requests_sent = 0;
  int bad_sent = 0;

  // Random traffic generator
  bit gen_active = 0;
  int gen_pool[$];
  int gen_max_outstanding = 8;
  int gen_read_shared = 55;
  int gen_read_unique = 15;
  int gen_cluster = 0;
  int gen_clusters = CLUSTERS;
  longint gen_count[3];
  int prng_state = 1;

  // Cluster port and routed requests
  logic [95:0] cl_q[$];
  logic [95:0] routed_expect[$];
  int cl_gen_rate = 0;
  longint cl_accepted = 0;
  longint routed_seen = 0;
  int cl_ready_check = 1;

  // Ring master
  typedef struct {
    bit frame;
    byte unsigned data;
    bit drop;
  } ring_byte_t;
  ring_byte_t ring_tx[$];
  longint ring_cycle = 0;
  event ring_cycle_done;
  bit ring_expect_frame = 0;
  byte unsigned ring_expect_data = 0;
  bit ring_expect_valid = 0;
  int ring_taken_left = 0;
  bit ring_busy = 0;
  bit ring_reply_wait = 0;
  bit ring_reply_done = 0;
  int ring_reply_count = 0;
  byte unsigned ring_reply[6];
  bit ring_aborted = 0;
  bit ring_reset_active = 1'b1;
  longint ring_reset_cycle = 0;
  int ring_passed = 0;

  // Register expectations
  longint lookups_base = 0;

  // Round-robin rounds captured after a channel's credits return
  int round_channel = -1;
  bit round_ids[int];
  longint round_start = 0;
  longint last_request_taken = 0;
  int round_entry[$];
  int round_target[$];
  bit round_member[$];
  longint round_cycle[$];

  // Completions of one line in the order they leave
  int order_line = -1;
  int order_log[$];
  longint order_cycles[$];

  // Line traced on the console
  longint trace_line = -1;
  bit trace_set = 0;

  // Tell whether a line is traced
  function automatic bit traced(longint line);
    if (trace_line < 0)
      return 0;
    return line == trace_line || (trace_set && line_bank_set(line) == line_bank_set(trace_line));
  endfunction

  // Random numbers
  function automatic int random_int();
    int x;
    x = prng_state;
    x ^= x << 13;
    x ^= x >>> 17;
    x ^= x << 5;
    if (x == 0)
      x = 1;
    prng_state = x;
    return x & 32'h7fffffff;
  endfunction

  function automatic int random_below(int n);
    if (n <= 1)
      return 0;
    return random_int() % n;
  endfunction

  // Report a failed check
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    // Stop here rather than through finish_run, which drains the model's errors through this function again
    if (error_count >= 10) begin
      $display("BENCH FAIL stopped after %0d failed checks", error_count);
      $finish;
    end
  endfunction

  function automatic void drain_model_errors();
    while (model.errors.size() > 0) begin
      string message;
      message = model.errors.pop_front();
      fail(message);
    end
  endfunction

  // End the run
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (model != null)
      drain_model_errors();
    $display("[bench] %s: %0d requests, %0d completions, %0d core cycles, %0d errors", test_name, requests_sent,
             model == null ? 0 : model.lookups, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", error_count);
    $finish;
  endfunction

  // Reset all bench state
  function automatic void init_bench();
    for (int ch = 0; ch < 4; ch++) begin
      out_used[ch] = 0;
      credits_pending[ch] = 0;
      credit_hold[ch] = 0;
      late_credits[ch] = 0;
    end
    credit_due.delete();
    for (int k = 0; k < 6; k++)
      channel_flits[k] = 0;
    for (int li = 0; li < MAX_LINES; li++) begin
      memory_data[li] = 0;
      golden[li] = 0;
      fill_hold_line[li] = 0;
    end
    fill_holds = 0;
    clear_clusters();
    for (int k = 0; k < 3; k++)
      gen_count[k] = 0;
  endfunction

  function automatic void clear_clusters();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int li = 0; li < MAX_LINES; li++) begin
        cluster_state[c][li] = CL_INVALID;
        cluster_dirty[c][li] = 0;
        cluster_data[c][li] = 0;
        cluster_busy[c][li] = 0;
        cluster_evicting[c][li] = 0;
        incoming_valid[c][li] = 0;
        incoming_data[c][li] = 0;
        incoming_time[c][li] = 0;
        held_pos[c][li] = -1;
        held_list[c][li] = 0;
      end
      for (int t = 0; t < 256; t++)
        txn_busy[c][t] = 0;
      held_count[c] = 0;
      outstanding[c] = 0;
      next_txn[c] = 0;
      received[c] = 0;
      cmp_hold_until[c] = 0;
      last_delivery[c] = 0;
    end
    snoop_wait.delete();
    completions_in_mesh.delete();
  endfunction

  function automatic bit is_gpu(int c);
    return c >= 16;
  endfunction

  // Held-line lists for choosing evicts
  function automatic void hold_line(int c, int li);
    if (held_pos[c][li] >= 0)
      return;
    held_pos[c][li] = held_count[c];
    held_list[c][held_count[c]] = li;
    held_count[c]++;
  endfunction

  function automatic void unhold_line(int c, int li);
    int pos;
    int last;
    pos = held_pos[c][li];
    if (pos < 0)
      return;
    last = held_list[c][held_count[c] - 1];
    held_list[c][pos] = last;
    held_pos[c][last] = pos;
    held_count[c]--;
    held_pos[c][li] = -1;
  endfunction

  function automatic int holdings();
    int n;
    n = 0;
    for (int c = 0; c < CLUSTERS; c++)
      n += held_count[c];
    return n;
  endfunction

  function automatic int new_version();
    version_counter++;
    return version_counter;
  endfunction

  // Allocate a transaction number
  function automatic int allocate_txn(int c);
    for (int k = 0; k < 256; k++) begin
      int t;
      t = (next_txn[c] + k) % 256;
      if (!txn_busy[c][t]) begin
        txn_busy[c][t] = 1;
        next_txn[c] = (t + 1) % 256;
        return t;
      end
    end
    fail($sformatf("bench ran out of transaction numbers for cluster %0d", c));
    return 0;
  endfunction

  function automatic longint line_pa(longint line);
    return (line << 6) | longint'(random_below(64));
  endfunction

  // Queue a request of a cluster, keeping the cluster obligations
  function automatic bit request_line(int c, int op, int li, bit force_request = 0);
    send_t s;
    longint line;
    line = model.line_address[li];
    if (cluster_busy[c][li]) begin
      if (!force_request)
        fail($sformatf("bench tried a second request of cluster %0d to line 0x%010h", c, line));
      return 0;
    end
    if (!force_request) begin
      if (op == OP_READ_SHARED && cluster_state[c][li] != CL_INVALID)
        return 0;
      if (op == OP_READ_UNIQUE && cluster_state[c][li] == CL_EXCLUSIVE)
        return 0;
      if (op == OP_EVICT && cluster_state[c][li] == CL_INVALID)
        return 0;
    end
    s.cluster = c;
    s.op = op;
    s.line = line;
    s.gpu = is_gpu(c);
    s.dirty = 0;
    s.version = 0;
    s.bad = 0;
    s.duplicate = 0;
    if (op == OP_EVICT) begin
      s.dirty = cluster_dirty[c][li];
      s.version = cluster_data[c][li];
      cluster_evicting[c][li] = 1;
      unhold_line(c, li);
    end
    s.txn = allocate_txn(c);
    send_txn = s.txn;
    s.flit = request_flit(op, s.dirty, s.gpu, c, s.txn, slice, line_pa(line));
    cluster_busy[c][li] = 1;
    outstanding[c]++;
    send_q.push_back(s);
    if (traced(line))
      $display("[trace] %0d cluster %0d line 0x%0h requests %s txn %0d (state %0d)", cycle, c, line, op_name(op), s.txn, cluster_state[c][li]);
    return 1;
  endfunction

  function automatic void send_bad_request(int op, int requester, longint line);
    send_t s;
    s.cluster = requester;
    s.op = op;
    s.line = line;
    s.gpu = 0;
    s.dirty = 0;
    s.version = 0;
    s.txn = random_below(256);
    s.bad = 1;
    s.duplicate = 0;
    s.flit = request_flit(op, 0, 0, requester, s.txn, slice, line_pa(line));
    send_q.push_back(s);
  endfunction

  // Move data toward a requester
  function automatic void deliver_data(int c, int li, int version, string source, longint arrival);
    if (!cluster_busy[c][li] || cluster_evicting[c][li]) begin
      fail($sformatf("%s sends line 0x%010h to cluster %0d, which has no read of it outstanding", source,
                     model.line_address[li], c));
      return;
    end
    if (incoming_valid[c][li])
      fail($sformatf("%s sends line 0x%010h to cluster %0d a second time", source, model.line_address[li], c));
    incoming_valid[c][li] = 1;
    incoming_data[c][li] = version;
    incoming_time[c][li] = arrival;
  endfunction

  // Queue a response flit
  function automatic void queue_response(longint ready, logic [31:0] flit, int kind, longint line, int target,
                                         bit eviction, bit dirty, int version, int request_id);
    response_t r;
    r.ready = ready;
    r.flit = flit;
    r.kind = kind;
    r.line = line;
    r.target = target;
    r.eviction = eviction;
    r.dirty = dirty;
    r.version = version;
    r.request_id = request_id;
    responses.push_back(r);
  endfunction

  function automatic void invalidate_copy(int c, int li);
    cluster_state[c][li] = CL_INVALID;
    cluster_dirty[c][li] = 0;
    unhold_line(c, li);
  endfunction

  // Answer one snoop at a cluster
  function automatic void answer_snoop(int c, logic [95:0] flit);
    int op;
    int forward;
    longint line;
    int li;
    bit dirty;
    int version;
    byte st;
    op = int'(flit[1:0]);
    forward = int'(flit[11:7]);
    line = longint'(flit[75:38]);
    li = model.known(line);
    dirty = 0;
    version = 0;
    if (traced(line))
      $display("[trace] %0d cluster %0d line 0x%0h answers %s, state %0d received %0d", cycle, c, line, snoop_name(op),
               cluster_state[c][li], received[c]);
    if (li >= 0) begin
      st = cluster_state[c][li];
      dirty = cluster_dirty[c][li];
      version = cluster_data[c][li];

      // Report an unmodified shared copy as dirty, which makes several dirty answers for one entry
      if (dirty_sharers && st == CL_SHARED && (op == SNP_INVALIDATE || op == SNP_BACK_INVALIDATE))
        dirty = 1;
      if (st == CL_INVALID)
        fail($sformatf("%s reaches cluster %0d, which does not hold line 0x%010h", snoop_name(op), c, line));
      else if ((op == SNP_SHARE || op == SNP_INVALIDATE_FORWARD) && st != CL_EXCLUSIVE)
        fail($sformatf("%s reaches cluster %0d, which holds line 0x%010h only shared", snoop_name(op), c, line));
      else if (op == SNP_INVALIDATE && st != CL_SHARED)
        fail($sformatf("snoop-invalidate reaches cluster %0d, which owns line 0x%010h", c, line));
      if (st != CL_INVALID) begin
        case (op)
          SNP_SHARE: begin
            if (forward < CLUSTERS)
              deliver_data(forward, li, version, $sformatf("snoop-share answer of cluster %0d", c), cycle);
            cluster_state[c][li] = CL_SHARED;
            cluster_dirty[c][li] = 0;
          end
          SNP_INVALIDATE_FORWARD: begin
            if (forward < CLUSTERS)
              deliver_data(forward, li, version, $sformatf("snoop-invalidate-forward answer of cluster %0d", c),
                           cycle);
            invalidate_copy(c, li);
          end
          default:
            invalidate_copy(c, li);
        endcase
      end
    end
    queue_response(cycle + snoop_delay,
                   response_flit(dirty ? RSP_DIRTY : RSP_CLEAN, c, flit[20], int'(flit[26:21]), flit[27],
                                 int'({flit[89:76], flit[29:28]})),
                   KIND_ACK, line, c, flit[20], dirty, version, -1);
  endfunction

  // Answer the snoops whose completion count has been reached
  function automatic void process_snoops(int c);
    int k;
    k = 0;
    while (k < snoop_wait.size()) begin
      int count;
      if (snoop_wait[k].cluster != c) begin
        k++;
        continue;
      end
      count = int'(snoop_wait[k].flit[37:30]);
      if (((received[c] - count) & 255) >= 128)
        break;
      begin
        logic [95:0] flit;
        flit = snoop_wait[k].flit;
        snoop_wait.delete(k);
        answer_snoop(c, flit);
      end
    end
  endfunction

  // Deliver a completion to its cluster
  function automatic void deliver_completion(int c, int id);
    int li;
    int op;
    li = model.requests[id].line;
    op = model.requests[id].completion_op;
    received[c]++;
    if (traced(model.line_address[li]))
      $display("[trace] %0d cluster %0d line 0x%0h receives completion %0d (received %0d)", cycle, c,
               model.line_address[li], op, received[c]);

    // Count a request that broke the one-request-a-line rule and leave the line's state alone
    if (model.requests[id].duplicate) begin
      txn_busy[c][model.requests[id].txn] = 0;
      outstanding[c]--;
      return;
    end

    // Check the line that an attached reader got from the first requester
    if (model.requests[id].attached && incoming_data[c][li] != model.requests[id].forward_version)
      fail($sformatf("attached reader %0d gets line 0x%010h with data version %0d, the latest written is %0d", c,
                     model.line_address[li], incoming_data[c][li], model.requests[id].forward_version));
    case (op)
      CMP_GRANT_SHARED, CMP_GRANT_EXCLUSIVE: begin
        if (incoming_valid[c][li]) begin
          cluster_data[c][li] = incoming_data[c][li];
          cluster_dirty[c][li] = 0;
        end
        cluster_state[c][li] = (op == CMP_GRANT_SHARED) ? CL_SHARED : CL_EXCLUSIVE;
        if (op == CMP_GRANT_SHARED)
          cluster_dirty[c][li] = 0;
        hold_line(c, li);

        // Forward the filled line to every attached reader before anything else touches it
        for (int r = 0; r < CLUSTERS; r++) begin
          if (model.requests[id].waiting[r])
            deliver_data(r, li, cluster_data[c][li], $sformatf("forward of cluster %0d", c), cycle);
        end
        if (op == CMP_GRANT_EXCLUSIVE && random_below(100) < write_percent) begin
          cluster_data[c][li] = new_version();
          cluster_dirty[c][li] = 1;
          golden[li] = cluster_data[c][li];
        end
      end
      default: begin
        cluster_state[c][li] = CL_INVALID;
        cluster_dirty[c][li] = 0;
        cluster_evicting[c][li] = 0;
        unhold_line(c, li);
      end
    endcase
    incoming_valid[c][li] = 0;
    cluster_busy[c][li] = 0;
    txn_busy[c][model.requests[id].txn] = 0;
    outstanding[c]--;
  endfunction

  // Check the data that a grant hands over
  function automatic void check_grant_data(int id);
    int c;
    int li;
    int version;
    c = model.requests[id].cluster;
    li = model.requests[id].line;
    if (model.requests[id].completion_op == CMP_EVICT_DONE || model.requests[id].duplicate)
      return;
    if (model.requests[id].attached) begin
      model.requests[id].forward_version = golden[li];
      return;
    end
    if (model.requests[id].data_expected && !incoming_valid[c][li]) begin
      fail($sformatf("grant of line 0x%010h to cluster %0d, but no data was sent to it", model.line_address[li], c));
      return;
    end
    if (incoming_valid[c][li])
      version = incoming_data[c][li];
    else if (cluster_state[c][li] != CL_INVALID)
      version = cluster_data[c][li];
    else begin
      fail($sformatf("grant of line 0x%010h to cluster %0d, which has neither data nor a copy",
                     model.line_address[li], c));
      return;
    end
    if (version != golden[li])
      fail($sformatf("cluster %0d is granted line 0x%010h with data version %0d, the latest written is %0d", c,
                     model.line_address[li], version, golden[li]));
  endfunction

  // Count a flit of an output channel
  function automatic void output_flit(int ch);
    out_used[ch]++;
    if (out_used[ch] > OUT_CREDITS)
      fail($sformatf("output channel %0d sent a flit without a credit (%0d flits in the mesh stop buffer)", ch,
                     out_used[ch]));
    begin
      credit_t credit;
      credit.channel = ch;
      credit.due = cycle + credit_delay;
      credit_due.push_back(credit);
      credits_pending[ch]++;
    end
  endfunction

  // Check a routed request against the cluster port
  function automatic void check_routed(logic [95:0] flit);
    logic [95:0] expected;
    routed_seen++;
    if (routed_expect.size() == 0) begin
      fail($sformatf("routed request 0x%024h leaves with no request taken at the cluster port", flit));
      return;
    end
    expected = routed_expect.pop_front();
    if (flit !== expected)
      fail($sformatf("routed request 0x%024h, expected 0x%024h (destination %0d)", flit, expected,
                     int'(expected[21:17])));
  endfunction

  // Handle a memory flit
  function automatic void memory_flit(logic [95:0] flit);
    int id;
    int version;
    int li;
    model.observe_memory(flit, cycle, id, version);
    if (round_channel == CH_MEMORY)
      note_round(flit[1:0] == 2'(MEM_READ) ? int'(flit[7:2]) : -1, -1,
                 flit[1:0] == 2'(MEM_READ) && id >= 0 && round_ids.exists(id));
    li = model.known(longint'(flit[48:11]));
    if (li < 0)
      return;
    if (flit[1:0] == 2'(MEM_READ) && id >= 0) begin
      if (!model.requests[id].duplicate)
        deliver_data(model.requests[id].cluster, li, memory_data[li], "memory read", cycle + fill_delay + data_lag);
      queue_response(cycle + fill_delay, response_flit(RSP_FILL, 0, 0, int'(flit[7:2]), flit[8],
                                                       int'({flit[75:62], flit[10:9]})),
                     KIND_FILL, model.line_address[li], 0, 0, 0, 0, id);
    end else if (flit[1:0] == 2'(MEM_WRITE) && version >= 0) begin
      if (version != golden[li])
        fail($sformatf("memory write of line 0x%010h carries data version %0d, the latest written is %0d",
                       model.line_address[li], version, golden[li]));
      memory_data[li] = version;
    end
  endfunction

  // Handle a completion flit
  function automatic void completion_flit(logic [63:0] flit);
    int id;
    int c;
    delivery_t d;
    id = model.observe_completion(flit, cycle);
    if (id < 0)
      return;
    if (round_channel == CH_COMPLETION)
      note_round(model.requests[id].entry_known ? model.requests[id].entry : -1, -1, round_ids.exists(id));
    check_grant_data(id);
    c = model.requests[id].cluster;
    if (model.requests[id].line == order_line) begin
      order_log.push_back(c);
      order_cycles.push_back(cycle);
    end
    d.cluster = c;
    d.request_id = id;
    d.deliver = cycle + cmp_delay;
    if (cmp_hold_until[c] > d.deliver)
      d.deliver = cmp_hold_until[c];
    if (last_delivery[c] > d.deliver)
      d.deliver = last_delivery[c];
    last_delivery[c] = d.deliver;
    completions_in_mesh.push_back(d);
  endfunction

  // Record a flit of the round being captured
  function automatic void note_round(int entry, int target, bit member);
    round_entry.push_back(entry);
    round_target.push_back(target);
    round_member.push_back(member);
    round_cycle.push_back(cycle);
  endfunction

  // Number a snoop's entry with the eviction entries above the request entries
  // An eviction entry counts as a member only while no request has been taken for 200 cycles, because the bench
  // cannot tell which miss chose its victim.
  function automatic void note_round_snoop(logic [95:0] flit);
    int li;
    bit member;
    int entry;
    entry = int'(flit[26:21]);
    if (flit[20]) begin
      entry += tracker_depth;
      member = last_request_taken + 200 < round_start;
    end else begin
      li = model.known(longint'(flit[75:38]));
      member = li >= 0 && model.head[li] >= 0 && round_ids.exists(model.head[li]);
    end
    note_round(entry, int'(flit[6:2]), member);
  endfunction

  // Hold or release the fill of one line
  function automatic bit line_fill_held(longint line);
    int li;
    li = model.known(line);
    return li >= 0 && fill_hold_line[li];
  endfunction

  function automatic void hold_line_fill(int li, bit hold);
    if (fill_hold_line[li] != hold)
      fill_holds += hold ? 1 : -1;
    fill_hold_line[li] = hold;
  endfunction

  // Choose the next response for the response channel
  function automatic int pick_response();
    int best;
    best = -1;
    foreach (responses[k]) begin
      if (responses[k].ready <= cycle &&
          !(responses[k].kind == KIND_ACK && responses[k].eviction && hold_eviction_acks) &&
          !(responses[k].kind == KIND_FILL && (hold_fill || (fill_holds > 0 && line_fill_held(responses[k].line))))) begin
        if (best < 0 || responses[k].ready < responses[best].ready)
          best = k;
      end
    end
    return best;
  endfunction

  // Generate one legal request of the random mix
  function automatic void generate_request();
    int c;
    int roll;
    int op;
    int tries;
    c = -1;
    for (int k = 0; k < gen_clusters; k++) begin
      int candidate;
      candidate = (gen_cluster + k) % gen_clusters;
      if (outstanding[candidate] < gen_max_outstanding) begin
        c = candidate;
        break;
      end
    end
    if (c < 0)
      return;
    gen_cluster = (c + 1) % gen_clusters;
    roll = random_below(100);
    op = roll < gen_read_shared ? OP_READ_SHARED : (roll < gen_read_shared + gen_read_unique ? OP_READ_UNIQUE
                                                    : OP_EVICT);
    if (op == OP_EVICT) begin
      if (held_count[c] > 0) begin
        int li;
        li = held_list[c][random_below(held_count[c])];
        if (!cluster_busy[c][li] && request_line(c, OP_EVICT, li)) begin
          gen_count[OP_EVICT]++;
          return;
        end
      end
      op = OP_READ_SHARED;
    end
    for (tries = 0; tries < 8; tries++) begin
      int li;
      li = gen_pool[random_below(gen_pool.size())];
      if (cluster_busy[c][li])
        continue;
      if (op == OP_READ_SHARED && cluster_state[c][li] != CL_INVALID)
        continue;
      if (op == OP_READ_UNIQUE && cluster_state[c][li] == CL_EXCLUSIVE)
        continue;
      if (request_line(c, op, li)) begin
        gen_count[op]++;
        return;
      end
    end
  endfunction

  // Generate a cluster-port request with any address
  function automatic void generate_cluster_port();
    longint pa;
    int kind;
    kind = random_below(8);
    pa = {random_int(), random_int()};
    pa &= 64'hFFF_FFFF_FFFF;
    if (kind == 0)
      pa = 0;
    else if (kind == 1)
      pa = 64'hFFF_FFFF_FFFF;
    else if (kind == 2)
      pa = (longint'(random_below(1 << 20)) * 24 + 23) << 6;
    cl_q.push_back(request_flit(random_below(3), random_below(2), random_below(2), random_below(24),
                                random_below(256), random_below(32), pa));
  endfunction

  // One core cycle of the mesh stop, memory controller and clusters
  always @(negedge clk) begin
    if (!finished && model != null) begin
      core_step();
      -> cycle_done;
    end
  end

  function automatic void core_step();
    bit req_out_v;
    bit snp_v;
    bit cmp_v;
    bit mem_v;
    logic [95:0] req_out_f;
    logic [95:0] snp_f;
    logic [63:0] cmp_f;
    logic [95:0] mem_f;
    bit req_credit;
    bit rsp_credit;
    bit ready;
    int completion_now;
    cycle++;

    // Sample the outputs
    req_out_v = ms_req_out_valid;
    req_out_f = ms_req_out_flit;
    snp_v = ms_snp_out_valid;
    snp_f = ms_snp_out_flit;
    cmp_v = ms_cmp_out_valid;
    cmp_f = ms_cmp_out_flit;
    mem_v = ms_mem_out_valid;
    mem_f = ms_mem_out_flit;
    req_credit = ms_req_in_credit;
    rsp_credit = ms_rsp_in_credit;
    ready = cl_req_ready;

    // Check quiet ports during a core reset
    if (core_reset_active) begin
      cl_ready_check = 0;
      if (cycle > core_reset_cycle) begin
        if (req_out_v === 1'b1 || snp_v === 1'b1 || cmp_v === 1'b1 || mem_v === 1'b1)
          fail("an output channel is valid while the core is in reset");
        if (req_credit === 1'b1 || rsp_credit === 1'b1)
          fail("an input credit is returned while the core is in reset");
        if (ready === 1'b1)
          fail("cl_req_ready is high while the core is in reset");
      end
      ms_req_in_valid = 1'b0;
      ms_rsp_in_valid = 1'b0;
      cl_req_valid = cl_q.size() > 0;
      if (cl_q.size() > 0)
        cl_req_data = cl_q[0];
      drive_output_credits();
      return;
    end

    // Trace one line
    if (trace_line >= 0) begin
      if (snp_v === 1'b1 && traced(longint'(snp_f[75:38])))
        $display("[trace] %0d line 0x%0h snoop %0d target %0d eviction %0b entry %0d count %0d", cycle,
                 snp_f[75:38], snp_f[1:0], snp_f[6:2], snp_f[20], snp_f[26:21], snp_f[37:30]);
      if (mem_v === 1'b1 && traced(longint'(mem_f[48:11])))
        $display("[trace] %0d line 0x%0h memory %0d cluster %0d", cycle, mem_f[48:11], mem_f[1:0], mem_f[53:49]);
      if (cmp_v === 1'b1)
        $display("[trace] %0d completion %0d cluster %0d txn %0d", cycle, cmp_f[1:0], cmp_f[6:2], cmp_f[14:7]);
    end

    // Observe the output channels
    completion_now = cmp_v === 1'b1 ? int'(cmp_f[6:2]) : -1;
    if (req_out_v === 1'b1) begin
      output_flit(CH_ROUTED);
      channel_flits[0]++;
      check_routed(req_out_f);
    end
    if (snp_v === 1'b1) begin
      int target;
      output_flit(CH_SNOOP);
      channel_flits[1]++;
      last_progress = cycle;
      model.observe_snoop(snp_f, cycle, completion_now);
      if (round_channel == CH_SNOOP)
        note_round_snoop(snp_f);
      target = int'(snp_f[6:2]);
      if (target < CLUSTERS) begin
        waiting_snoop_t w;
        w.cluster = target;
        w.flit = snp_f;
        snoop_wait.push_back(w);
        process_snoops(target);
      end
    end
    if (mem_v === 1'b1) begin
      output_flit(CH_MEMORY);
      channel_flits[3]++;
      last_progress = cycle;
      memory_flit(mem_f);
    end
    if (cmp_v === 1'b1) begin
      output_flit(CH_COMPLETION);
      channel_flits[2]++;
      last_progress = cycle;
      completion_flit(cmp_f);
    end
    drain_model_errors();

    // Deliver completions and answer snoops
    begin
      bit delivered[CLUSTERS];
      bit blocked[CLUSTERS];
      int k;
      for (int c = 0; c < CLUSTERS; c++) begin
        delivered[c] = 0;
        blocked[c] = 0;
      end
      k = 0;
      while (k < completions_in_mesh.size()) begin
        int c;
        int li;
        c = completions_in_mesh[k].cluster;
        li = model.requests[completions_in_mesh[k].request_id].line;

        // A cluster takes its completion only with the data of its own read
        // An attached reader waits for the line that the first requester forwards.
        if (blocked[c] || (incoming_valid[c][li] && incoming_time[c][li] > cycle) ||
            (model.requests[completions_in_mesh[k].request_id].attached && !incoming_valid[c][li])) begin
          blocked[c] = 1;
          k++;
        end else if (completions_in_mesh[k].deliver <= cycle) begin
          delivery_t d;
          d = completions_in_mesh[k];
          completions_in_mesh.delete(k);
          deliver_completion(d.cluster, d.request_id);
          delivered[d.cluster] = 1;
        end else begin
          blocked[c] = 1;
          k++;
        end
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (delivered[c])
          process_snoops(c);
      end
    end

    // Send one response
    ms_rsp_in_valid = 1'b0;
    ms_rsp_in_flit = '0;
    if (rsp_credits > 0) begin
      int k;
      k = pick_response();
      if (k >= 0) begin
        response_t r;
        r = responses[k];
        responses.delete(k);
        ms_rsp_in_valid = 1'b1;
        ms_rsp_in_flit = r.flit;
        rsp_credits--;
        channel_flits[5]++;
        rsp_in_ids.push_back('{id: r.kind == KIND_FILL ? r.request_id : -1, sent: cycle, alone: rsp_in_ids.size() == 0});
        if (r.kind == KIND_FILL)
          fill_sent_cycle = cycle;
        if (r.kind == KIND_ACK)
          model.ack_sent(r.line, r.target, r.eviction, r.dirty, r.version, cycle);
        else if (r.kind == KIND_FILL)
          model.fill_sent(r.request_id);
        else
          stale_sent++;
      end
    end

    // Send one request
    ms_req_in_valid = 1'b0;
    ms_req_in_flit = '0;
    if (req_credits > 0 && send_q.size() > 0) begin
      send_t s;
      s = send_q.pop_front();
      ms_req_in_valid = 1'b1;
      ms_req_in_flit = s.flit;
      req_credits--;
      channel_flits[4]++;
      if (s.bad) begin
        bad_sent++;
        req_in_ids.push_back('{id: -1, sent: cycle, alone: req_in_ids.size() == 0});
      end else begin
        int id;
        id = model.add_request(s.line, s.cluster, s.op, s.dirty, s.gpu, s.txn, s.version, cycle);
        if (id >= 0)
          model.requests[id].duplicate = s.duplicate;
        req_in_ids.push_back('{id: id, sent: cycle, alone: req_in_ids.size() == 0});
        requests_sent++;
        last_request_taken = cycle;
      end
    end
    drain_model_errors();

    // Present the cluster port
    cl_req_valid = cl_q.size() > 0;
    cl_req_data = cl_q.size() > 0 ? cl_q[0] : '0;
    if (cl_q.size() > 0 && ready === 1'b1) begin
      logic [95:0] taken;
      taken = cl_q.pop_front();
      taken[21:17] = 5'((taken[65:28]) % 24);
      routed_expect.push_back(taken);
      cl_accepted++;
    end
    if (ready !== 1'b1 && out_used[CH_ROUTED] == 0 && routed_expect.size() == 0)
      cl_ready_check++;
    else
      cl_ready_check = 0;
    if (cl_ready_check == 8)
      fail("cl_req_ready stays low with every routed-request credit free and the selector empty");

    // Return output credits
    drive_output_credits();

    // Take input credits for the next cycle
    if (req_credit === 1'b1) begin
      req_credits++;
      req_credit_cycles.push_back(cycle);
      if (req_initial > 0)
        req_initial--;
      else if (req_in_ids.size() > 0) begin
        input_flit_t f;
        f = req_in_ids.pop_front();
        if (f.alone && f.sent + 1 - cycle > req_credit_lead)
          req_credit_lead = int'(f.sent + 1 - cycle);
        model.note_match(f.id, cycle + (req_credit_lead > -1000 ? req_credit_lead : -1));
      end
      if (req_credits > IN_CREDITS)
        fail($sformatf("the slice returned request credits beyond its %0d buffer slots", IN_CREDITS));
    end
    if (rsp_credit === 1'b1) begin
      rsp_credits++;
      rsp_credit_cycles.push_back(cycle);
      if (rsp_initial > 0)
        rsp_initial--;
      else if (rsp_in_ids.size() > 0) begin
        input_flit_t f;
        f = rsp_in_ids.pop_front();
        if (f.alone && f.sent + 2 - cycle > rsp_credit_lead)
          rsp_credit_lead = int'(f.sent + 2 - cycle);
        model.note_fill_accept(f.id, cycle + (rsp_credit_lead > -1000 ? rsp_credit_lead : 0));
      end
      if (rsp_credits > IN_CREDITS)
        fail($sformatf("the slice returned response credits beyond its %0d buffer slots", IN_CREDITS));
    end

    // Refill the generators
    if (gen_active) begin
      for (int k = 0; k < 2 && send_q.size() < 4; k++)
        generate_request();
    end
    if (cl_gen_rate > 0 && cl_q.size() < 2 && random_below(100) < cl_gen_rate)
      generate_cluster_port();

    // Watch for hangs
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end
    if (model.outstanding() == 0 && responses.size() == 0)
      last_progress = cycle;
    if (cycle - last_progress > hang_limit) begin
      fail($sformatf("watchdog: no output for %0d cycles with %0d requests in flight", hang_limit,
                     model.outstanding()));
      finish_run();
    end
  endfunction

  // Pulse the output credits that are due
  function automatic void drive_output_credits();
    logic pulse[4];
    for (int ch = 0; ch < 4; ch++)
      pulse[ch] = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      if (late_credit_release && late_credits[ch] > 0) begin
        pulse[ch] = 1'b1;
        late_credits[ch]--;
        if (out_used[ch] == 0)
          expected_credit_errors++;
        else
          out_used[ch]--;
      end
    end
    if (surplus_credits) begin
      for (int ch = 0; ch < 4; ch++) begin
        if (!pulse[ch] && out_used[ch] == 0) begin
          pulse[ch] = 1'b1;
          surplus_sent++;
        end
      end
    end
    for (int k = 0; k < credit_due.size(); k++) begin
      int ch;
      ch = credit_due[k].channel;
      if (!pulse[ch] && !credit_hold[ch] && credit_due[k].due <= cycle) begin
        pulse[ch] = 1'b1;
        out_used[ch]--;
        credits_pending[ch]--;
        credit_due.delete(k);
        k--;
      end
    end
    ms_req_out_credit = pulse[CH_ROUTED];
    ms_snp_out_credit = pulse[CH_SNOOP];
    ms_cmp_out_credit = pulse[CH_COMPLETION];
    ms_mem_out_credit = pulse[CH_MEMORY];
  endfunction

  // Wait for core cycles
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  function automatic bit system_idle();
    if (model.outstanding() != 0 || responses.size() != 0 || send_q.size() != 0 || model.active_evictions != 0 ||
        model.writes.size() != 0)
      return 0;
    if (completions_in_mesh.size() != 0 || snoop_wait.size() != 0 || credit_due.size() != 0 || cl_q.size() != 0 ||
        routed_expect.size() != 0)
      return 0;
    return 1;
  endfunction

  // Wait until every request has completed
  task automatic wait_idle(int limit = 60000);
    int waited;
    waited = 0;
    while (!system_idle() && !finished) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d requests in flight)", limit,
                       model.outstanding()));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  // One ring cycle of the ring master
  always @(negedge ring_clk) begin
    if (!finished && model != null) begin
      ring_step();
      -> ring_cycle_done;
    end
  end

  function automatic void ring_step();
    bit out_frame;
    byte unsigned out_data;
    ring_byte_t b;
    ring_cycle++;
    out_frame = cfg_out_frame;
    out_data = cfg_out_data;

    // Keep the ring quiet in reset
    if (ring_reset_active) begin
      if (ring_cycle > ring_reset_cycle + 1 && out_frame === 1'b1)
        fail("cfg_out_frame is high while the ring node is in reset");
      ring_tx.delete();
      ring_expect_valid = 0;
      ring_taken_left = 0;
      cfg_in_frame = 1'b0;
      cfg_in_data = 8'd0;
      return;
    end

    // Check the byte leaving the node
    if (ring_reply_count > 0 && ring_reply_count < 6) begin
      if (out_frame !== 1'b0)
        fail("a ring reply is cut short by another frame header");
      if (ring_expect_valid && (ring_expect_frame || ring_expect_data != 0))
        fail("a ring reply overlaps a byte passing through the node");
      ring_reply[ring_reply_count] = out_data;
      ring_reply_count++;
      if (ring_reply_count == 6)
        ring_reply_done = 1;
    end else if (out_frame === 1'b1 && ring_reply_wait && !ring_reply_done && out_data[6] && out_data[4:0] == 5'(slice)
                 && (!ring_expect_valid || (!ring_expect_frame && ring_expect_data == 0))) begin
      ring_reply[0] = out_data;
      ring_reply_count = 1;
    end else begin
      bit expected_frame;
      byte unsigned expected_data;
      expected_frame = ring_expect_valid ? ring_expect_frame : 1'b0;
      expected_data = ring_expect_valid ? ring_expect_data : 8'd0;
      if (out_frame !== expected_frame || out_data !== expected_data)
        fail($sformatf("ring node sends frame %0b data 0x%02h, expected frame %0b data 0x%02h", out_frame, out_data,
                       expected_frame, expected_data));
      else if (expected_frame)
        ring_passed++;
    end

    // Drive the next byte
    if (ring_tx.size() > 0)
      b = ring_tx.pop_front();
    else begin
      b.frame = 0;
      b.data = 0;
      b.drop = 0;
    end
    cfg_in_frame = b.frame;
    cfg_in_data = b.data;

    // Expect the byte one ring cycle later unless the node takes its frame
    ring_expect_valid = 1;
    if (b.frame) begin
      bit taken;
      taken = b.drop || (b.data[6] == 1'b0 && b.data[4:0] == 5'(slice));
      ring_taken_left = taken ? 5 : 0;
      ring_expect_frame = !taken;
      ring_expect_data = taken ? 8'd0 : b.data;
    end else if (ring_taken_left > 0) begin
      ring_taken_left--;
      ring_expect_frame = 0;
      ring_expect_data = 0;
    end else begin
      ring_expect_frame = 0;
      ring_expect_data = b.data;
    end
  endfunction

  function automatic void push_frame(byte unsigned header, byte unsigned address, int data, bit drop = 0);
    ring_byte_t b;
    b.frame = 1;
    b.data = header;
    b.drop = drop;
    ring_tx.push_back(b);
    b.frame = 0;
    b.data = address;
    ring_tx.push_back(b);
    for (int k = 0; k < 4; k++) begin
      b.data = data[8 * k +: 8];
      ring_tx.push_back(b);
    end
  endfunction

  // Perform one register access on the ring
  // Frames for other slices may follow the request back to back, which the node must pass before it replies.
  task automatic ring_access(bit write, int address, int wdata, output int rdata, output bit err,
                             input int passing = 0);
    int waited;
    while (ring_busy)
      @(ring_cycle_done);
    ring_busy = 1;
    ring_aborted = 0;
    ring_reply_done = 0;
    ring_reply_count = 0;
    ring_reply_wait = 1;
    push_frame({2'b00, write, 5'(slice)}, 8'(address), wdata);
    for (int k = 1; k <= passing; k++)
      push_frame({2'b00, 1'b0, 5'((slice + k) % CLUSTERS)}, 8'h10, 32'hC0DE0000 | k);
    waited = 0;
    while (!ring_reply_done && !ring_aborted && !finished) begin
      @(ring_cycle_done);
      waited++;
      if (waited > 300) begin
        fail($sformatf("ring access to 0x%02h got no reply", address));
        break;
      end
    end
    ring_reply_wait = 0;
    rdata = 0;
    err = 1;
    if (ring_reply_done) begin
      if (ring_reply[0][4:0] != 5'(slice) || ring_reply[0][5] != write || ring_reply[0][6] != 1'b1)
        fail($sformatf("ring reply header 0x%02h does not match the access (write %0b) of 0x%02h", ring_reply[0],
                       write, address));
      if (ring_reply[1] != 8'(address))
        fail($sformatf("ring reply carries address 0x%02h, expected 0x%02h", ring_reply[1], address));
      rdata = {ring_reply[5], ring_reply[4], ring_reply[3], ring_reply[2]};
      err = ring_reply[0][7];
    end
    @(ring_cycle_done);
    ring_busy = 0;
  endtask

  // Read a register and compare it
  task automatic expect_read(int address, int expected, int mask = 32'hFFFFFFFF);
    int value;
    bit err;
    ring_access(0, address, 0, value, err);
    if (err)
      fail($sformatf("read of register 0x%02h returned the error flag", address));
    else if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
  endtask

  // Write a register and compare the reply
  task automatic expect_write(int address, int data, bit expect_error, int expected_after,
                              int mask = 32'hFFFFFFFF);
    int value;
    bit err;
    ring_access(1, address, data, value, err);
    if (err != expect_error)
      fail($sformatf("write of 0x%08h to register 0x%02h replies with error flag %0b, expected %0b", data, address,
                     err, expect_error));
    else if ((value & mask) != (expected_after & mask))
      fail($sformatf("write of 0x%08h to register 0x%02h leaves 0x%08h, expected 0x%08h", data, address, value,
                     expected_after));
  endtask

  task automatic read_register(int address, output int value);
    bit err;
    ring_access(0, address, 0, value, err);
    if (err)
      fail($sformatf("read of register 0x%02h returned the error flag", address));
  endtask

  // Send a frame that the node must pass on
  task automatic ring_pass(byte unsigned header, byte unsigned address, int data);
    int passed_before;
    while (ring_busy)
      @(ring_cycle_done);
    ring_busy = 1;
    passed_before = ring_passed;
    push_frame(header, address, data);
    repeat (9) @(ring_cycle_done);
    if (ring_passed != passed_before + 1)
      fail($sformatf("ring frame with header 0x%02h was not passed on", header));
    ring_busy = 0;
  endtask

  // Line of this slice by bank, set and ordinal
  function automatic int home(int bank, int set, int ordinal);
    return model.index(home_line(slice, bank, set, ordinal));
  endfunction

  // Send one request and wait for everything to settle
  task automatic run_request(int c, int op, int li, bit force_request = 0);
    if (!request_line(c, op, li, force_request))
      fail($sformatf("bench could not request the %s of cluster %0d to line 0x%010h", op_name(op), c,
                     model.line_address[li]));
    wait_idle();
  endtask

  // Assert the core reset in the middle of a cycle
  task automatic core_reset_assert();
    @(cycle_done);
    #(period_ns / 4.0);
    core_assert_now();
  endtask

  function automatic void core_assert_now();
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_cycle = cycle;
    req_credits = 0;
    rsp_credits = 0;
    req_in_ids.delete();
    rsp_in_ids.delete();
  endfunction

  // Release the core reset in the middle of a cycle
  task automatic core_reset_release();
    @(cycle_done);
    #(period_ns / 4.0);
    core_release_now();
  endtask

  function automatic void core_release_now();
    req_credit_cycles.delete();
    rsp_credit_cycles.delete();
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
    req_in_ids.delete();
    rsp_in_ids.delete();
    req_initial = IN_CREDITS;
    rsp_initial = IN_CREDITS;
  endfunction

  // Bring both domains out of reset
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_cycle = 4;
    ring_reset_active = 1'b1;
    ring_reset_cycle = 3;
    repeat (3) @(ring_cycle_done);
    ring_rst_n = 1'b1;
    repeat (2) @(ring_cycle_done);
    ring_reset_active = 1'b0;
    core_reset_release();
  endtask

  // Check the input credits after a core reset
  task automatic check_reset_credits();
    while (cycle < core_release_cycle + SWEEP_CYCLES + 64)
      @(cycle_done);
    if (rsp_credit_cycles.size() < IN_CREDITS)
      fail($sformatf("only %0d response credits came back after the core reset", rsp_credit_cycles.size()));
    else begin
      if (rsp_credit_cycles[0] > core_release_cycle + 8)
        fail($sformatf("the first response credit came %0d cycles after the core reset ended",
                       rsp_credit_cycles[0] - core_release_cycle));
      if (rsp_credit_cycles[IN_CREDITS - 1] - rsp_credit_cycles[0] != IN_CREDITS - 1)
        fail("the response credits after the core reset did not come one a cycle");
    end
    if (req_credit_cycles.size() < IN_CREDITS)
      fail($sformatf("only %0d request credits came back after the core reset", req_credit_cycles.size()));
    else begin
      if (req_credit_cycles[0] < core_release_cycle + SWEEP_CYCLES)
        fail($sformatf("a request credit came %0d cycles after the core reset, before the directory sweep ended",
                       req_credit_cycles[0] - core_release_cycle));
      if (req_credit_cycles[0] > core_release_cycle + SWEEP_CYCLES + 24)
        fail($sformatf("the first request credit came only %0d cycles after the core reset",
                       req_credit_cycles[0] - core_release_cycle));
      if (req_credit_cycles[IN_CREDITS - 1] - req_credit_cycles[0] != IN_CREDITS - 1)
        fail("the request credits after the sweep did not come one a cycle");
    end
    rsp_credit_offset = rsp_credit_cycles.size() > 0 ? int'(rsp_credit_cycles[0] - core_release_cycle) : -1;
    req_credit_offset = req_credit_cycles.size() > 0 ? int'(req_credit_cycles[0] - core_release_cycle) : -1;
    $display("[bench] credits after reset: response from cycle +%0d, request from cycle +%0d", rsp_credit_offset,
             req_credit_offset);
  endtask

  // Bring the slice up and check its identity
  task automatic startup();
    int value;
    bit err;
    power_up();
    ring_access(0, REG_STATUS, 0, value, err);
    if (err)
      fail("STATUS read during the sweep returned the error flag");
    else if (value[0] || value[16:1] != 16'(expected_epoch) || value[31:17] != '0)
      fail($sformatf("STATUS during the sweep reads 0x%08h, expected sweep not done and epoch %0d", value,
                     expected_epoch));
    check_reset_credits();
    read_register(REG_ID, value);
    if (value[7:0] != 8'hC4 || value[11:8] != 4'(READ_COMBINE) || value[31:20] != 12'd0)
      fail($sformatf("ID reads 0x%08h, expected 0xC4 with revision %0d (%s)", value, READ_COMBINE,
                     READ_COMBINE ? "B0" : "A0"));
    tracker_depth = int'(value[19:12]);
    if (tracker_depth < 32 || tracker_depth > 64)
      fail($sformatf("ID gives a tracker depth of %0d, outside 32 to 64", tracker_depth));
    model.depth = tracker_depth;
    expect_read(REG_STATUS, 1 | (expected_epoch << 1));
    expect_read(REG_WAY_MASK, 32'h000000F0);
    $display("[bench] slice %0d up, tracker depth %0d, epoch %0d", slice, tracker_depth, expected_epoch);
  endtask

  // Compare every counter with the bench's count
  task automatic check_counters(int corrected, int uncorrectable, int dropped, int credit_errors, int bad,
                                int status);
    expect_read(REG_ECC_CORRECTED, corrected);
    expect_read(REG_ECC_UNCORRECTABLE, uncorrectable);
    expect_read(REG_DROPPED_RESPONSES, dropped);
    expect_read(REG_CREDIT_ERRORS, credit_errors);
    expect_read(REG_BAD_REQUESTS, bad);
    expect_read(REG_LOOKUPS, int'(model.looked_up - lookups_base));
    expect_read(REG_ERR_STATUS, status);
  endtask

  // Finish a run with the end-of-run checks
  task automatic finish_checks();
    wait_idle();
    model.drain_check();
    drain_model_errors();
    for (int c = 0; c < CLUSTERS; c++) begin
      if (outstanding[c] != 0)
        fail($sformatf("cluster %0d still has %0d requests outstanding", c, outstanding[c]));
    end
    if (routed_expect.size() != 0)
      fail($sformatf("%0d requests taken at the cluster port never left on the routed channel",
                     routed_expect.size()));
    if (req_credits != IN_CREDITS || rsp_credits != IN_CREDITS)
      fail($sformatf("the mesh stop holds %0d request and %0d response credits when idle, expected %0d each",
                     req_credits, rsp_credits, IN_CREDITS));
    if (READ_COMBINE)
      $display("[bench] %0d of %0d completions went to attached readers; credits came %0d cycles after a request's match and %0d after a fill was taken",
               model.attached_count, model.lookups, -req_credit_lead, -rsp_credit_lead);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Make a set of lines with given holders
  task automatic share_line(int li, int first, int count);
    for (int k = 0; k < count; k++)
      void'(request_line((first + k) % CLUSTERS, OP_READ_SHARED, li));
    wait_idle();
  endtask

  task automatic own_line(int c, int li);
    int saved;
    saved = write_percent;
    write_percent = 100;
    void'(request_line(c, OP_READ_UNIQUE, li));
    wait_idle();
    write_percent = saved;
  endtask

  // Find a line that is being back-invalidated
  function automatic int evicting_line();
    for (int li = 0; li < model.line_count; li++) begin
      if (model.evicting[li])
        return li;
    end
    return -1;
  endfunction

  // Sustained workload
  task automatic test_workload();
    int window;
    longint start_cycle;
    longint lookups_start;
    longint attached_start;
    longint flits_start[6];
    longint count_start[3];
    longint evictions_start;
    int previous;
    int previous_valid;
    int now_holdings;
    real figure;
    int lookups_register[2];
    longint register_cycle[2];
    string names[6];
    names = '{"routed_request_out", "snoop_out", "completion_out", "memory_out", "request_in", "response_in"};

    // Spread 2048 lines over every set of both banks
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 256; s++)
        for (int o = 0; o < 4; o++)
          gen_pool.push_back(home(b, s, o));
    gen_max_outstanding = 8;
    gen_read_shared = 55;
    gen_read_unique = 15;
    cl_gen_rate = 20;
    gen_active = 1;
    $display("[bench] workload: %0d lines, warming up", gen_pool.size());

    // Warm up until the footprint is installed and the directory settles
    previous = 0;
    previous_valid = 0;
    start_cycle = cycle;
    forever begin
      int installed;
      int valid;
      wait_cycles(2000);
      installed = 0;
      valid = 0;
      foreach (gen_pool[k]) begin
        installed += model.ever_valid[gen_pool[k]];
        valid += model.state[gen_pool[k]] != DIR_INVALID;
      end
      now_holdings = holdings();
      $display("[bench] warm-up cycle %0d: %0d of %0d lines installed, %0d valid, %0d held by clusters, %0d completions",
               cycle - start_cycle, installed, gen_pool.size(), valid, now_holdings, model.lookups);
      if (installed == gen_pool.size() && cycle - start_cycle >= 10000 &&
          (now_holdings - previous) * 50 < now_holdings && (previous - now_holdings) * 50 < now_holdings &&
          (valid - previous_valid) * 50 < valid && (previous_valid - valid) * 50 < valid)
        break;
      if (cycle - start_cycle > 60000) begin
        fail("workload: the directory did not reach a steady state within 60000 cycles");
        break;
      end
      previous = now_holdings;
      previous_valid = valid;
    end

    // Measure over a window after warm-up
    window = 8000;
    start_cycle = cycle;
    lookups_start = model.lookups;
    attached_start = model.attached_count;
    evictions_start = model.evictions_seen;
    for (int k = 0; k < 6; k++)
      flits_start[k] = channel_flits[k];
    for (int k = 0; k < 3; k++)
      count_start[k] = gen_count[k];
    fork
      wait_cycles(window);
      begin
        read_register(REG_LOOKUPS, lookups_register[0]);
        register_cycle[0] = cycle;
        while (cycle < start_cycle + window - 200)
          wait_cycles(1);
        read_register(REG_LOOKUPS, lookups_register[1]);
        register_cycle[1] = cycle;
      end
    join
    figure = real'(model.lookups - lookups_start) / real'(window);
    $display("FIGURE lookups_per_cycle %0.3f", figure);
    for (int k = 0; k < 6; k++)
      $display("occupancy %s %0.3f flits per cycle", names[k], real'(channel_flits[k] - flits_start[k]) / real'(window));
    begin
      longint total;
      total = (gen_count[0] - count_start[0]) + (gen_count[1] - count_start[1]) + (gen_count[2] - count_start[2]);
      $display("[bench] window mix: read-shared %0.1f%%, read-unique %0.1f%%, evict %0.1f%% of %0d requests",
               100.0 * real'(gen_count[0] - count_start[0]) / real'(total),
               100.0 * real'(gen_count[1] - count_start[1]) / real'(total),
               100.0 * real'(gen_count[2] - count_start[2]) / real'(total), total);
      $display("[bench] window: %0d completions, %0d victims, %0d lines held at the end", model.lookups - lookups_start,
               model.evictions_seen - evictions_start, holdings());
      if (READ_COMBINE)
        $display("[bench] window: %0d of the completions went to attached readers", model.attached_count - attached_start);
    end
    $display("[bench] the LOOKUPS register gives %0.3f lookups per cycle between two reads in the window",
             real'(lookups_register[1] - lookups_register[0]) / real'(register_cycle[1] - register_cycle[0]));
    if (figure < 0.85)
      fail($sformatf("workload throughput %0.3f lookups per cycle is below 0.85", figure));

    // Drain and compare the counters
    gen_active = 0;
    cl_gen_rate = 0;
    wait_idle();
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Same-line conflicts and deferred order
  task automatic test_conflict();
    int lines[$];
    int li;

    // Several clusters on one line in one burst
    $display("[bench] conflict: bursts on one line");
    for (int k = 0; k < 3; k++)
      lines.push_back(home(k % 2, 10 + k, 0));
    for (int round = 0; round < 24; round++) begin
      int order[$];
      for (int c = 0; c < CLUSTERS; c++)
        order.push_back(c);
      order.shuffle();
      foreach (order[k]) begin
        int c;
        int pick;
        c = order[k];
        li = lines[random_below(lines.size())];
        pick = random_below(100);
        if (cluster_state[c][li] != CL_INVALID && pick < 35)
          void'(request_line(c, OP_EVICT, li));
        else if (cluster_state[c][li] != CL_EXCLUSIVE && pick < 60)
          void'(request_line(c, OP_READ_UNIQUE, li));
        else if (cluster_state[c][li] == CL_INVALID)
          void'(request_line(c, OP_READ_SHARED, li));
        if (round == 5 && k == 3) begin
          send_bad_request(3, c, model.line_address[li]);
          send_bad_request(OP_READ_SHARED, 24, model.line_address[li]);
          send_bad_request(OP_READ_UNIQUE, 31, model.line_address[li]);
        end
      end
      wait_idle();
    end

    // Requests that the table settles for repeated holders
    $display("[bench] conflict: read-shared by a sharer and reads by the owner");
    li = home(1, 40, 0);
    share_line(li, 3, 3);
    run_request(4, OP_READ_SHARED, li, 1);
    li = home(0, 41, 0);
    own_line(6, li);
    run_request(6, OP_READ_SHARED, li, 1);
    run_request(6, OP_READ_UNIQUE, li, 1);
    run_request(6, OP_EVICT, li);

    // Victim line requested around the evicting lookup
    $display("[bench] conflict: victim line and miss of one set in consecutive cycles");
    for (int variant = 0; variant < 8; variant++) begin
      int bank;
      int set;
      int victims[4];
      int miss_line;
      bank = variant % 2;
      set = 100 + variant;
      for (int k = 0; k < 4; k++) begin
        victims[k] = home(bank, set, k);
        if (k % 2 == 0)
          own_line(k, victims[k]);
        else
          share_line(victims[k], 4 + 2 * k, 2);
      end
      miss_line = home(bank, set, 4);
      case (variant % 4)
        0: begin
          void'(request_line(12, OP_READ_SHARED, victims[0]));
          void'(request_line(13, OP_READ_SHARED, miss_line));
        end
        1: begin
          void'(request_line(13, OP_READ_UNIQUE, miss_line));
          void'(request_line(12, OP_READ_UNIQUE, victims[0]));
        end
        2: begin
          for (int k = 0; k < 4; k++)
            void'(request_line(12, OP_READ_UNIQUE, victims[k]));
          void'(request_line(13, OP_READ_SHARED, miss_line));
        end
        default: begin
          void'(request_line(12, OP_READ_SHARED, victims[1]));
          void'(request_line(13, OP_READ_SHARED, miss_line));
          void'(request_line(14, OP_READ_SHARED, victims[2]));
          void'(request_line(15, OP_READ_UNIQUE, victims[3]));
        end
      endcase
      wait_idle();
    end

    // Two and three misses to one full set back to back
    $display("[bench] conflict: misses to one full set accepted back to back");
    for (int variant = 0; variant < 4; variant++) begin
      int bank;
      int set;
      bank = variant % 2;
      set = 150 + variant;
      for (int k = 0; k < 4; k++)
        share_line(home(bank, set, k), k, 1);
      for (int k = 0; k < 2 + variant / 2; k++)
        void'(request_line(8 + k, k % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, home(bank, set, 4 + k)));
      wait_idle();
    end

    // Evict of a line that its requester does not hold, then a miss into the same full share
    // The evict misses and must hold no way, and the miss that follows one to four cycles later must take the one
    // line that no read-unique in flight holds.
    $display("[bench] conflict: evict of an absent line followed by a miss of its set");
    for (int gap = 1; gap <= 4; gap++) begin
      int bank;
      int set;
      int lines[6];
      bit seen;
      bank = gap % 2;
      set = 169 + gap;
      for (int k = 0; k < 6; k++)
        lines[k] = home(bank, set, k);
      for (int k = 0; k < 4; k++)
        void'(request_line(k, OP_READ_SHARED, lines[k]));
      wait_idle();
      hold_fill = 1;
      for (int k = 1; k < 4; k++)
        void'(request_line(4 + k, OP_READ_UNIQUE, lines[k]));
      wait_cycles(60);
      void'(request_line(12, OP_EVICT, lines[4], 1));
      wait_cycles(gap);
      void'(request_line(13, OP_READ_SHARED, lines[5]));
      seen = 0;
      for (int t = 0; t < 200 && !seen; t++) begin
        wait_cycles(1);
        seen = model.evicting[lines[0]];
      end
      if (!seen)
        fail($sformatf("bank %0d set %0d: the miss behind an evict of an absent line did not take the only free victim",
                       bank, set));
      hold_fill = 0;
      wait_idle();
    end

    // Request for a victim while its back-invalidate waits
    $display("[bench] conflict: request deferred behind a back-invalidate");
    for (int k = 0; k < 4; k++)
      own_line(k, home(0, 160, k));
    hold_eviction_acks = 1;
    void'(request_line(9, OP_READ_SHARED, home(0, 160, 4)));
    begin
      int waited;
      waited = 0;
      while (evicting_line() < 0 && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
    end
    li = evicting_line();
    if (li < 0)
      fail("a miss to a full set chose no victim");
    else begin
      void'(request_line(10, OP_READ_UNIQUE, li));
      void'(request_line(11, OP_READ_SHARED, li));
      wait_cycles(300);
      if (model.head[li] >= 0 && model.requests[model.head[li]].started)
        fail("a request for a victim started while its back-invalidate was held");
    end
    hold_eviction_acks = 0;
    wait_idle();
    check_counters(0, 0, 0, 0, bad_sent, 32'h10);
    finish_checks();
  endtask

  // Fill every way of sets that differ in one set bit, then prove that each line is still held
  task automatic test_directory_fill();
    int sets[$];
    int lines[$];
    int holders[$];
    sets.push_back(0);
    sets.push_back(255);
    for (int b = 0; b < 8; b++) begin
      sets.push_back(1 << b);
      sets.push_back(255 ^ (1 << b));
    end
    $display("[bench] victims: every way of %0d sets in each bank filled and checked", sets.size());

    // Install four CPU and four GPU lines in each set
    for (int bank = 0; bank < 2; bank++) begin
      foreach (sets[k]) begin
        for (int w = 0; w < 8; w++) begin
          int c;
          c = w < 4 ? (w + k) % 16 : 16 + (w + k) % 8;
          lines.push_back(home(bank, sets[k], w));
          holders.push_back(c);
          void'(request_line(c, OP_READ_SHARED, lines[lines.size() - 1]));
        end
      end
    end
    wait_idle();

    // Read each line unique from another cluster, which must snoop the sharer that the directory holds
    foreach (lines[k])
      void'(request_line((holders[k] + 5) % CLUSTERS, OP_READ_UNIQUE, lines[k]));
    wait_idle();

    // Empty the sets again
    foreach (lines[k])
      void'(request_line((holders[k] + 5) % CLUSTERS, OP_EVICT, lines[k]));
    wait_idle();
  endtask

  // Victims must avoid every way held by a request that has finished its lookup
  task automatic test_held_ways();
    for (int bank = 0; bank < 2; bank++) begin
      int set;
      longint victims_before;

      // Hold three lines of a full share so that the fourth is the only victim
      for (int free_line = 0; free_line < 4; free_line++) begin
        int lines[5];
        bit seen;
        set = 160 + free_line;
        $display("[bench] victims: bank %0d, miss into a full share with line %0d the only one not held", bank,
                 free_line);
        for (int k = 0; k < 5; k++)
          lines[k] = home(bank, set, k);
        for (int k = 0; k < 4; k++)
          void'(request_line(k, OP_READ_SHARED, lines[k]));
        wait_idle();
        hold_fill = 1;
        for (int k = 0; k < 4; k++) begin
          if (k != free_line)
            void'(request_line(8 + k, OP_READ_UNIQUE, lines[k]));
        end
        wait_cycles(60);
        void'(request_line(12, OP_READ_SHARED, lines[4]));
        seen = 0;
        for (int t = 0; t < 200 && !seen; t++) begin
          wait_cycles(1);
          seen = model.evicting[lines[free_line]];
        end
        if (!seen)
          fail($sformatf("bank %0d set %0d: the only line not held by a request in flight was not taken as the victim",
                         bank, set));
        hold_fill = 0;
        wait_idle();
      end

      // Fill the share with misses that wait for their fills, so the next miss must wait for a way
      set = 170;
      $display("[bench] victims: bank %0d, miss into a share filled by misses that wait for their fills", bank);
      hold_fill = 1;
      for (int k = 0; k < 4; k++)
        void'(request_line(k, OP_READ_SHARED, home(bank, set, k)));
      wait_cycles(60);
      victims_before = model.evictions_seen;
      void'(request_line(4, OP_READ_SHARED, home(bank, set, 4)));
      wait_cycles(200);
      if (model.evictions_seen != victims_before)
        fail($sformatf("bank %0d set %0d: a miss took a victim while every way of its share was held by a miss in flight",
                       bank, set));
      hold_fill = 0;
      wait_idle();
      if (model.evictions_seen == victims_before)
        fail($sformatf("bank %0d set %0d: the miss into the full share took no victim once the fills came back", bank,
                       set));
    end
  endtask

  // Victims under the way-mask shares
  task automatic test_victims();
    int masks[3];
    masks = '{32'hF0, 32'h01, 32'hFE};

    // Fill the directory before any other case
    test_directory_fill();

    // Fill sets of each share and force victims
    for (int m = 0; m < 3; m++) begin
      int cpu_ways;
      int gpu_ways;
      expect_write(REG_WAY_MASK, masks[m], 0, masks[m]);
      model.set_way_mask(8'(masks[m]));
      gpu_ways = model.capacity(1);
      cpu_ways = model.capacity(0);
      $display("[bench] victims: way mask 0x%02h, %0d CPU and %0d GPU ways", masks[m], cpu_ways, gpu_ways);
      for (int s = 0; s < 6; s++) begin
        int bank;
        int set;
        bank = s % 2;
        set = 20 + 10 * m + s;
        for (int k = 0; k < cpu_ways; k++)
          void'(request_line(k % 16, OP_READ_SHARED, home(bank, set, k)));
        for (int k = 0; k < gpu_ways; k++)
          void'(request_line(16 + k % 8, k % 3 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, home(bank, set, 8 + k)));
        wait_idle();
        for (int k = 0; k < 3; k++) begin
          void'(request_line(5 + k, OP_READ_SHARED, home(bank, set, 20 + k)));
          void'(request_line(16 + (k + 4) % 8, OP_READ_UNIQUE, home(bank, set, 30 + k)));
        end
        wait_idle();
      end
    end
    expect_write(REG_WAY_MASK, 32'hF0, 0, 32'hF0);
    model.set_way_mask(8'hF0);

    // Hold every eviction entry with slow back-invalidate answers
    $display("[bench] victims: all eviction entries held while misses with valid victims arrive");
    for (int s = 0; s < 12; s++) begin
      for (int k = 0; k < 4; k++)
        share_line(home(s % 2, 60 + s, k), (s + k) % 16, 2);
    end
    hold_eviction_acks = 1;
    for (int s = 0; s < 12; s++)
      void'(request_line(2 + s % 10, OP_READ_SHARED, home(s % 2, 60 + s, 4)));
    wait_cycles(600);
    if (model.active_evictions != EVICTION_ENTRIES)
      fail($sformatf("%0d victims are being back-invalidated with answers held, expected all %0d eviction entries",
                     model.active_evictions, EVICTION_ENTRIES));
    hold_eviction_acks = 0;
    wait_idle();

    // Fill the tracker while eviction entries hold deferred lists
    $display("[bench] victims: tracker full while eviction entries hold deferred lists");
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++)
        share_line(home(s % 2, 90 + s, k), (s + k + 3) % 16, 1);
    end
    hold_eviction_acks = 1;
    for (int s = 0; s < 8; s++)
      void'(request_line(s, OP_READ_UNIQUE, home(s % 2, 90 + s, 4)));
    wait_cycles(300);
    for (int li = 0; li < model.line_count; li++) begin
      if (model.evicting[li]) begin
        for (int c = 16; c < 20; c++)
          void'(request_line(c, OP_READ_SHARED, li));
      end
    end
    hold_fill = 1;
    for (int k = 0; k < 80; k++)
      void'(request_line(k % 24, k % 3 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, home(k % 2, 200 + k / 2, 5 + k % 2)));
    wait_cycles(800);
    hold_fill = 0;
    wait_cycles(200);
    hold_eviction_acks = 0;
    wait_idle();
    test_handover();
    test_busy_invalid_way();
    test_held_ways();
    test_ack_counts();
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Acknowledgment counts of every eviction entry and of request entries for sharer groups of many sizes
  // Each eviction entry counts its victim's sharers on its own, so every group is taken as the victim's sharers in
  // all eight entries at once. The groups give every aligned block of 2, 4, 8 and 16 clusters each bit of its
  // count both set and clear. An entry that counts one acknowledgment too few retires before the last one, which is
  // then dropped and counted, and one that counts too many never retires.
  task automatic test_ack_counts();
    logic [23:0] groups[7];
    groups = '{24'hFFFFFF, 24'h555555, 24'h111111, 24'h010101, 24'h777777, 24'h7F7F7F, 24'h000001};
    foreach (groups[g]) begin
      int sets[EVICTION_ENTRIES];
      int outsider;
      $display("[bench] victims: acknowledgment counts of sharer group 0x%06h in every eviction entry", groups[g]);
      outsider = -1;
      for (int c = CLUSTERS - 1; c >= 0; c--) begin
        if (!groups[g][c])
          outsider = c;
      end

      // Fill the CPU share of eight sets with lines of the group, then miss into each with the answers held
      // Sets 160 to 163 and 170 still hold lines of the earlier cases, so the sets run from 129 to 159 and 171 on.
      // Cluster 0, a member of every group, reads each line first, so every line is installed in the CPU share.
      for (int v = 0; v < EVICTION_ENTRIES; v++)
        sets[v] = EVICTION_ENTRIES * g + v < 31 ? 129 + EVICTION_ENTRIES * g + v : 140 + EVICTION_ENTRIES * g + v;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (groups[g][c]) begin
          for (int v = 0; v < EVICTION_ENTRIES; v++)
            for (int w = 0; w < 4; w++)
              void'(request_line(c, OP_READ_SHARED, home(v % 2, sets[v], w)));
        end
      end
      wait_idle();
      hold_eviction_acks = 1;
      for (int v = 0; v < EVICTION_ENTRIES; v++)
        void'(request_line(8 + v, OP_READ_SHARED, home(v % 2, sets[v], 4)));
      wait_cycles(300);
      if (model.active_evictions != EVICTION_ENTRIES)
        fail($sformatf("%0d of %0d misses into full shares hold a victim", model.active_evictions, EVICTION_ENTRIES));

      // Defer a read of each victim behind its eviction entry, then release the answers
      if (outsider >= 0) begin
        for (int li = 0; li < model.line_count; li++) begin
          if (model.evicting[li])
            void'(request_line(outsider, OP_READ_SHARED, li));
        end
      end
      wait_cycles(50);
      hold_eviction_acks = 0;
      wait_idle();

      // Read a line of the group unique in each set, which snoops every other member
      for (int v = 0; v < EVICTION_ENTRIES; v++) begin
        for (int w = 0; w < 4; w++) begin
          int li;
          li = home(v % 2, sets[v], w);
          if (model.state[li] != DIR_INVALID) begin
            void'(request_line(outsider >= 0 ? outsider : 0, OP_READ_UNIQUE, li));
            break;
          end
        end
      end
      wait_idle();
      expect_read(REG_DROPPED_RESPONSES, 0);
    end
  endtask

  // Miss into a share whose only invalid way belongs to an evict still in flight
  task automatic test_busy_invalid_way();
    longint victims_before;
    for (int k = 0; k < 4; k++) begin
      int bank;
      int set;
      bank = k % 2;
      // Sets 200 to 240 hold lines of the earlier cases, so the share would not start empty there
      set = 244 + k;
      $display("[bench] victims: miss while an evict that emptied a way of the share is still in flight");
      for (int w = 0; w < 4; w++)
        own_line(w, home(bank, set, w));

      // Use up the completion credits so that the evict stays in its entry
      credit_hold[CH_COMPLETION] = 1;
      for (int w = 0; w < OUT_CREDITS; w++)
        void'(request_line(9, OP_READ_SHARED, home(bank, 100 + 4 * k + w, 0)));
      wait_cycles(100);
      void'(request_line(0, OP_EVICT, home(bank, set, 0)));
      wait_cycles(60);
      victims_before = model.evictions_seen;
      void'(request_line(5 + k, k < 2 ? OP_READ_SHARED : OP_READ_UNIQUE, home(bank, set, 4)));
      wait_cycles(80);
      credit_hold[CH_COMPLETION] = 0;
      wait_idle();
      if (model.evictions_seen != victims_before)
        fail("a miss took a victim while the evict ahead of it had left an invalid way in the share");
    end
  endtask

  // New request while an eviction entry hands its list to the last free entries
  task automatic test_handover();
    int victim;
    int busy;
    int credits_before;
    $display("[bench] victims: eviction hand-over meeting a new request with two entries free");
    for (int k = 0; k < 4; k++)
      share_line(home(1, 230, k), 4 + k, 1);
    hold_fill = 1;
    hold_eviction_acks = 1;
    void'(request_line(9, OP_READ_SHARED, home(1, 230, 4)));
    victim = -1;
    for (int t = 0; t < 300 && victim < 0; t++) begin
      wait_cycles(1);
      victim = evicting_line();
    end
    if (victim < 0) begin
      fail("the miss to the full set chose no victim");
      hold_fill = 0;
      hold_eviction_acks = 0;
      wait_idle();
      return;
    end

    // Occupy all request entries but two with reads waiting for their fills
    busy = 1;
    for (int k = 0; busy < tracker_depth - 2; k++) begin
      if (request_line(k % 24, OP_READ_SHARED, home(k % 2, 2 + k / 2, 0)))
        busy++;
    end
    while (send_q.size() != 0)
      wait_cycles(1);
    begin
      int started;
      started = 0;
      for (int t = 0; t < 2000 && started < tracker_depth - 2; t++) begin
        wait_cycles(1);
        started = 0;
        foreach (model.active_ids[k])
          started += model.requests[model.active_ids[k]].started;
      end
      if (started != tracker_depth - 2)
        fail($sformatf("%0d of %0d reads started before the hand-over case", started, tracker_depth - 2));
    end

    // Defer a read on the eviction entry, then meet the hand-over with a new request
    void'(request_line(20, OP_READ_SHARED, victim));
    wait_cycles(40);
    credits_before = req_credit_cycles.size();
    void'(request_line(21, OP_READ_SHARED, home(0, 240, 0)));
    while (send_q.size() != 0)
      wait_cycles(1);
    hold_eviction_acks = 0;
    wait_cycles(300);
    if (model.head[victim] < 0 || !model.requests[model.head[victim]].started)
      fail("the deferred read did not take over a request entry when the eviction entry drained");
    if (req_credit_cycles.size() != credits_before)
      fail("a request was taken into the tracker while fewer than two request entries were free");
    hold_fill = 0;
    wait_idle();
  endtask

  // ECC injection through the register ring
  task automatic test_ecc();
    int positions[5];
    int value;
    int corrected;
    positions = '{5, 0, 30, 60, 63};

    // Refused mode
    $display("[bench] ecc: injection register");
    expect_read(REG_ECC_INJECT, 0);
    expect_write(REG_ECC_INJECT, 3 | (9 << 2), 1, 0);
    expect_read(REG_ECC_INJECT, 0);

    // One-bit errors are corrected
    foreach (positions[k]) begin
      int li;
      li = home(k % 2, 30 + k, 0);
      $display("[bench] ecc: one-bit error at bit %0d", positions[k]);
      expect_write(REG_ECC_INJECT, 1 | (positions[k] << 2), 0, 1 | (positions[k] << 2));
      run_request(1, OP_READ_SHARED, li);
      expect_read(REG_ECC_INJECT, 0);
      run_request(2, OP_READ_SHARED, li);
      run_request(3, OP_READ_UNIQUE, li);
      expect_read(REG_ECC_CORRECTED, 1);
      expect_read(REG_ERR_STATUS, 32'h2);
      expect_write(REG_ECC_CORRECTED, 0, 0, 0);
      expect_write(REG_ERR_STATUS, 32'h2, 0, 0);
    end

    // Two-bit errors lose the line
    foreach (positions[k]) begin
      int li;
      int other;
      li = home(k % 2, 50 + k, 0);
      other = home(k % 2, 50 + k, 1);
      $display("[bench] ecc: two-bit error at bits %0d and %0d", positions[k], (positions[k] + 1) % 64);
      expect_write(REG_ECC_INJECT, 2 | (positions[k] << 2), 0, 2 | (positions[k] << 2));
      run_request(4, OP_READ_SHARED, li);
      run_request(5, OP_READ_SHARED, other);
      expect_read(REG_ECC_UNCORRECTABLE, 1);
      expect_read(REG_ERR_STATUS, 32'h1);
      model.lose_line(model.line_address[li]);
      invalidate_copy(4, li);
      run_request(6, OP_READ_UNIQUE, li);
      run_request(7, OP_READ_SHARED, other);
      expect_write(REG_ECC_UNCORRECTABLE, 32'h1234, 0, 0);
      expect_write(REG_ERR_STATUS, 32'h1, 0, 0);
    end

    // Injected update read in consecutive read slots of its bank
    corrected = 0;
    for (int k = 0; k < 4; k++) begin
      int bank;
      int set;
      bank = k % 2;
      set = 70 + k;
      $display("[bench] ecc: injected update followed by reads of the same set in consecutive slots");
      if (k >= 2) begin
        share_line(home(bank, set, 0), 9, 1);
        share_line(home(bank, set, 1), 10, 1);
      end
      expect_write(REG_ECC_INJECT, 1 | ((17 + 11 * k) << 2), 0, 1 | ((17 + 11 * k) << 2));
      void'(request_line(6, OP_READ_SHARED, home(bank, set, 0)));
      void'(request_line(7, OP_READ_SHARED, home(bank, set, 1)));
      void'(request_line(8, OP_READ_SHARED, home(bank, set, 2)));
      wait_idle();
      void'(request_line(11, OP_READ_UNIQUE, home(bank, set, 0)));
      void'(request_line(12, OP_READ_UNIQUE, home(bank, set, 1)));
      void'(request_line(13, OP_READ_UNIQUE, home(bank, set, 2)));
      wait_idle();
      read_register(REG_ECC_CORRECTED, value);
      if (value > 1)
        fail($sformatf("one injected error was corrected %0d times", value));
      corrected += value;
      expect_read(REG_ECC_UNCORRECTABLE, 0);
      expect_write(REG_ECC_CORRECTED, 0, 0, 0);
      expect_write(REG_ERR_STATUS, 32'h1F, 0, 0);
    end
    $display("[bench] ecc: %0d of 4 consecutive-slot injections were corrected from the macro", corrected);

    // Errors in two consecutive writes of one set while two reads use consecutive slots
    for (int k = 0; k < 2; k++) begin
      int bank;
      int set;
      int first;
      int second;
      bank = k;
      set = 90 + k;
      first = home(bank, set, 0);
      second = home(bank, set, 1);
      $display("[bench] ecc: errors in two consecutive writes of one set");
      share_line(second, 9, 1);
      expect_write(REG_ECC_INJECT, 1 | (3 << 2), 0, 1 | (3 << 2));
      run_request(14, OP_READ_SHARED, first);
      expect_write(REG_ECC_INJECT, 1 | (44 << 2), 0, 1 | (44 << 2));
      void'(request_line(10, OP_READ_SHARED, first));
      void'(request_line(11, OP_READ_SHARED, second));
      wait_idle();
      void'(request_line(12, OP_READ_SHARED, home(bank, set, 2)));
      wait_idle();
      void'(request_line(15, OP_READ_UNIQUE, first));
      void'(request_line(16, OP_READ_UNIQUE, second));
      wait_idle();
      read_register(REG_ECC_CORRECTED, value);
      if (value < 1 || value > 2)
        fail($sformatf("two injected one-bit errors gave %0d corrections", value));
      expect_read(REG_ECC_UNCORRECTABLE, 0);
      expect_read(REG_ECC_INJECT, 0);
      expect_write(REG_ECC_CORRECTED, 0, 0, 0);
      expect_write(REG_ERR_STATUS, 32'h1F, 0, 0);
    end
    test_ecc_ways();
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Forget every cluster copy of a line that the directory lost
  function automatic void drop_copies(int li);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (cluster_state[c][li] != CL_INVALID)
        invalidate_copy(c, li);
    end
  endfunction

  // One-bit and two-bit errors in each of the eight ways of a full set, in both banks
  task automatic test_ecc_ways();
    for (int bank = 0; bank < 2; bank++) begin
      for (int double_error = 0; double_error < 2; double_error++) begin
        int lines[9];
        int set;
        int mode;
        set = 140 + double_error;
        mode = (double_error != 0) ? 2 : 1;
        $display("[bench] ecc: %s errors in each way of bank %0d set %0d", (double_error != 0) ? "two-bit" : "one-bit", bank,
                 set);

        // Fill both shares of the set
        for (int w = 0; w < 9; w++)
          lines[w] = home(bank, set, w);
        for (int w = 0; w < 4; w++) begin
          void'(request_line(w, OP_READ_SHARED, lines[w]));
          void'(request_line(16 + w, OP_READ_SHARED, lines[4 + w]));
        end
        wait_idle();

        // Inject into the update of one line, then look up another line of the set
        for (int w = 0; w < 8; w++) begin
          int position;
          int check_line;
          int check_cluster;
          position = (double_error != 0) ? (7 * w + 3) % 63 : (9 * w + 1) % 64;
          expect_write(REG_ECC_INJECT, mode | (position << 2), 0, mode | (position << 2));
          run_request(8 + w, OP_READ_SHARED, lines[w]);
          expect_read(REG_ECC_INJECT, 0);
          if (w < 7) begin
            check_line = lines[w + 1];
            check_cluster = 20 + w % 4;
          end else begin
            check_line = (double_error != 0) ? lines[8] : lines[0];
            check_cluster = (double_error != 0) ? 8 : 23;
          end
          run_request(check_cluster, OP_READ_SHARED, check_line);
          if (double_error != 0) begin
            model.lose_line(model.line_address[lines[w]]);
            drop_copies(lines[w]);
          end
        end

        // Compare the counters with one error per way
        expect_read((double_error != 0) ? REG_ECC_UNCORRECTABLE : REG_ECC_CORRECTED, 8);
        expect_read((double_error != 0) ? REG_ECC_CORRECTED : REG_ECC_UNCORRECTABLE, 0);
        expect_read(REG_ERR_STATUS, (double_error != 0) ? 32'h1 : 32'h2);
        expect_write(REG_ECC_CORRECTED, 0, 0, 0);
        expect_write(REG_ECC_UNCORRECTABLE, 0, 0, 0);
        expect_write(REG_ERR_STATUS, 32'h3, 0, 0);

        // Prove each corrected line kept its sharers and each lost line is gone
        for (int w = 0; w < 8; w++)
          void'(request_line(w < 4 ? 4 + w : 16 + w, OP_READ_UNIQUE, lines[w]));
        wait_idle();
      end
    end
  endtask

  // Output back-pressure
  task automatic test_credits();
    int hot;

    // Withhold each output channel in turn under traffic
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 8; s++)
        for (int o = 0; o < 6; o++)
          gen_pool.push_back(home(b, s, o));
    gen_max_outstanding = 4;
    gen_active = 1;
    cl_gen_rate = 40;
    for (int ch = 0; ch <= 4; ch++) begin
      if (ch == 4)
        $display("[bench] credits: withholding every output channel");
      else
        $display("[bench] credits: withholding output channel %0d", ch);
      wait_cycles(200);
      for (int k = 0; k < 4; k++)
        credit_hold[k] = (ch == 4) || (k == ch);
      wait_cycles(400);
      for (int k = 0; k < 4; k++)
        credit_hold[k] = 0;
    end
    gen_active = 0;
    cl_gen_rate = 0;
    wait_idle();

    // Read-unique to a line shared by all clusters with snoop credits withheld
    $display("[bench] credits: read-unique to a line shared by 24 clusters, snoop credits withheld");
    hot = home(1, 90, 0);
    share_line(hot, 0, CLUSTERS);
    for (int k = 1; k < 5; k++)
      share_line(home(k % 2, 91 + k, 0), 2 * k, 6);
    credit_hold[CH_SNOOP] = 1;
    void'(request_line(0, OP_READ_UNIQUE, hot));
    for (int k = 1; k < 5; k++)
      void'(request_line(20 + k % 4, OP_READ_UNIQUE, home(k % 2, 91 + k, 0)));
    wait_cycles(400);
    credit_hold[CH_SNOOP] = 0;
    wait_cycles(50);
    credit_hold[CH_SNOOP] = 1;
    wait_cycles(100);
    credit_hold[CH_SNOOP] = 0;
    wait_idle();
    test_dirty_answers();
    test_round_robin();
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Several dirty answers for one entry while its memory writes are withheld
  // Each sharer answers a snoop-invalidate or back-invalidate as dirty, so an entry gets a second dirty
  // acknowledgment before its first write has left. That answer must wait at the head of the response buffer with
  // the answers behind it, none dropped, and every write must still leave before the entry's completion.
  task automatic test_dirty_answers();
    for (int round = 0; round < 3; round++) begin
      int bank;
      int victim_set;
      $display("[bench] credits: dirty answers of every sharer with the memory channel withheld, round %0d", round);

      // Give four lines three sharers each and fill a CPU share with lines of two sharers
      for (int k = 0; k < 4; k++)
        share_line(home(k % 2, 110 + 4 * round + k, 0), 3 * k + round, 3);
      bank = round % 2;
      victim_set = 130 + round;
      for (int w = 0; w < 4; w++)
        share_line(home(bank, victim_set, w), 4 * w + round, 2);

      // Withhold the memory channel, then read every shared line unique and miss into the full share
      credit_hold[CH_MEMORY] = 1;
      dirty_sharers = 1;
      for (int k = 0; k < 4; k++)
        void'(request_line(16 + k, OP_READ_UNIQUE, home(k % 2, 110 + 4 * round + k, 0)));
      void'(request_line(11, OP_READ_SHARED, home(bank, victim_set, 4)));
      wait_cycles(300);
      if (rsp_credits == IN_CREDITS)
        fail("every response credit came back while second dirty answers waited for their entries' memory writes");
      if (model.writes.size() < 8)
        fail($sformatf("only %0d memory writes are owed after the dirty answers, expected at least 8",
                       model.writes.size()));
      credit_hold[CH_MEMORY] = 0;
      wait_idle();
      dirty_sharers = 0;
    end
  endtask

  // Entry named by the memory read of a line's request
  function automatic int line_entry(int li);
    if (model.head[li] < 0 || !model.requests[model.head[li]].entry_known)
      return -1;
    return model.requests[model.head[li]].entry;
  endfunction

  // Line of the next read used to place entries, one per bank and set
  function automatic int placement_line(int ordinal, inout int number);
    number++;
    return home((number - 1) % 2, 200 + (number - 1) / 2, ordinal);
  endfunction

  // Send a miss whose fill is held
  function automatic void held_miss(int c, int li);
    hold_line_fill(li, 1);
    if (!request_line(c, OP_READ_SHARED, li))
      fail($sformatf("bench could not send a held miss of cluster %0d to line 0x%010h", c, model.line_address[li]));
  endfunction

  // Wait until the request of every line has sent its memory read
  task automatic wait_reads(int lines[$]);
    for (int t = 0; t < 2000; t++) begin
      bit all;
      all = 1;
      foreach (lines[k]) begin
        if (line_entry(lines[k]) < 0)
          all = 0;
      end
      if (all)
        return;
      wait_cycles(1);
    end
    fail("round robin: held misses did not all send their memory reads within 2000 cycles");
  endtask

  // Let the fills of held lines return and wait until their requests complete
  task automatic release_fills(int lines[$]);
    foreach (lines[k])
      hold_line_fill(lines[k], 0);
    for (int t = 0; t < 2000; t++) begin
      bit all;
      all = 1;
      foreach (lines[k]) begin
        if (model.head[lines[k]] >= 0)
          all = 0;
      end
      if (all)
        return;
      wait_cycles(1);
    end
    fail("round robin: released fills did not complete within 2000 cycles");
  endtask

  // Hold request entries with misses waiting for their fills
  task automatic occupy_entries(int ordinal, output int lines[$]);
    int number;
    number = 0;
    lines.delete();
    for (int k = 0; k < tracker_depth - 2; k++) begin
      lines.push_back(placement_line(ordinal, number));
      held_miss((k + 5 * ordinal) % CLUSTERS, lines[k]);
    end
    wait_reads(lines);
  endtask

  // Lines whose requests hold chosen entries, below or from a bound
  function automatic void entries_between(int lines[$], int modulus, int residue_a, int residue_b, int low, int high,
                                          output int chosen[$]);
    chosen.delete();
    foreach (lines[k]) begin
      int entry;
      entry = line_entry(lines[k]);
      if (entry >= low && entry < high && (entry % modulus == residue_a || entry % modulus == residue_b))
        chosen.push_back(lines[k]);
    end
  endfunction

  // Return the credits of a withheld channel and check the round that leaves
  task automatic release_round(int ch, string name, int span);
    string order;
    round_entry.delete();
    round_target.delete();
    round_member.delete();
    round_cycle.delete();
    round_start = cycle;
    round_channel = ch;
    credit_hold[ch] = 0;
    wait_cycles(400);
    round_channel = -1;
    order = model.check_round(name, span, round_entry, round_target, round_member, round_cycle);
    drain_model_errors();
    $display("[bench] round robin: %s round of %0d flits from cycle %0d, entries%s", name, round_entry.size(),
             round_start, order);
  endtask

  // Round-robin order of the memory, completion and snoop channels
  // Each round withholds one channel's credits while entries spread over the numbers get a flit due. Some entries
  // go first and use up the credits, so the round that leaves when the credits return starts among them and wraps.
  task automatic test_round_robin();
    int count;
    int holders[$];
    int misses[$];
    int high[$];
    int low[$];
    int early[$];
    int number;
    count = tracker_depth - 2;

    // Hold every request entry that the slice accepts
    $display("[bench] round robin: %0d request entries held by misses waiting for their fills", count);
    occupy_entries(6, holders);

    // Free the upper chosen entries for misses whose reads are withheld, then the lower ones
    $display("[bench] round robin: memory reads of two thirds of the entries withheld");
    credit_hold[CH_MEMORY] = 1;
    number = 0;
    entries_between(holders, 3, 0, 1, count - 10, count, high);
    entries_between(holders, 3, 0, 1, 0, count - 10, low);
    release_fills(high);
    foreach (high[k]) begin
      misses.push_back(placement_line(7, number));
      held_miss((number + 3) % CLUSTERS, misses[misses.size() - 1]);
    end
    wait_cycles(60);
    release_fills(low);
    foreach (low[k]) begin
      misses.push_back(placement_line(7, number));
      held_miss((number + 3) % CLUSTERS, misses[misses.size() - 1]);
    end
    while (send_q.size() != 0)
      wait_cycles(1);
    wait_cycles(300);
    round_ids.delete();
    foreach (misses[k])
      round_ids[model.head[misses[k]]] = 1;
    release_round(CH_MEMORY, "memory", tracker_depth + EVICTION_ENTRIES);
    foreach (misses[k]) begin
      if (line_entry(misses[k]) < 0)
        fail($sformatf("round robin: the read of line 0x%010h did not leave in its round",
                       model.line_address[misses[k]]));
    end

    // Let the fills of a few middle entries return with the completion credits withheld, then all others
    // The round then starts in the middle and passes every upper entry before it wraps around.
    $display("[bench] round robin: completions of the same entries withheld");
    credit_hold[CH_COMPLETION] = 1;
    entries_between(misses, 3, 0, 1, count / 4, count / 4 + 8, early);
    foreach (early[k])
      hold_line_fill(early[k], 0);
    wait_cycles(100);
    foreach (misses[k])
      hold_line_fill(misses[k], 0);
    wait_cycles(300);
    release_round(CH_COMPLETION, "completion", tracker_depth);
    foreach (misses[k]) begin
      if (model.head[misses[k]] >= 0)
        fail($sformatf("round robin: the completion of line 0x%010h did not leave in its round",
                       model.line_address[misses[k]]));
    end
    release_fills(holders);
    wait_idle();
    test_round_robin_snoops();
  endtask

  // Snoops of request and eviction entries mixed
  task automatic test_round_robin_snoops();
    int count;
    int holders[$];
    int snooped_lines[$];
    int unique_count;
    int victim_count;
    int part_lines[$];
    count = tracker_depth - 2;

    // Give ten lines to two or three CPU clusters each, and fill the CPU share of four sets with lines held by two
    $display("[bench] round robin: snoops of read-uniques and back-invalidates withheld");
    for (int k = 0; k < 10; k++) begin
      snooped_lines.push_back(home(k % 2, 220 + k, 0));
      for (int s = 0; s < 2 + k % 2; s++)
        void'(request_line((k + 4 * s) % 16, OP_READ_SHARED, snooped_lines[k]));
    end
    for (int v = 0; v < 4; v++) begin
      for (int w = 0; w < 4; w++)
        for (int s = 0; s < 2; s++)
          void'(request_line((4 * v + w + 8 * s) % 16, OP_READ_SHARED, home(v % 2, 232 + v, w)));
    end
    wait_idle();
    occupy_entries(8, holders);

    // Place the first requests in upper entries, so that the withheld round starts high
    credit_hold[CH_SNOOP] = 1;
    unique_count = 0;
    victim_count = 0;
    for (int part = 0; part < 2; part++) begin
      if (part == 0)
        entries_between(holders, 5, 0, 2, count - 14, count, part_lines);
      else
        entries_between(holders, 5, 0, 2, 0, count - 14, part_lines);
      release_fills(part_lines);
      foreach (part_lines[k]) begin
        if (k % 3 == 1 && victim_count < 4) begin
          void'(request_line((4 * victim_count + 4) % 16, OP_READ_SHARED,
                             home(victim_count % 2, 232 + victim_count, 4)));
          victim_count++;
        end else if (unique_count < snooped_lines.size()) begin
          void'(request_line(16 + unique_count % 8, OP_READ_UNIQUE, snooped_lines[unique_count]));
          unique_count++;
        end
      end
      while (send_q.size() != 0)
        wait_cycles(1);
      wait_cycles(60);
    end
    wait_cycles(300);
    round_ids.delete();
    for (int k = 0; k < unique_count; k++)
      round_ids[model.head[snooped_lines[k]]] = 1;
    release_round(CH_SNOOP, "snoop", tracker_depth + EVICTION_ENTRIES);
    for (int k = 0; k < unique_count; k++) begin
      int id;
      id = model.head[snooped_lines[k]];
      if (id >= 0 && (!model.requests[id].started || model.requests[id].snoop_todo != '0))
        fail($sformatf("round robin: the snoops of line 0x%010h did not all leave in their round",
                       model.line_address[snooped_lines[k]]));
    end
    release_fills(holders);
    wait_idle();
  endtask

  // Selector routing and back-pressure
  task automatic test_selector();
    longint extremes[$];

    // Route addresses including the extremes
    $display("[bench] selector: routing");
    extremes = '{0, 64'hFFF_FFFF_FFFF, 64'h3F, 64'hFFF_FFFF_FFC0, 64'h800_0000_0000, 64'h7FF_FFFF_FFFF};
    for (int r = 0; r < 48; r++)
      extremes.push_back(longint'(r) << 6);
    for (int r = 0; r < 24; r++)
      extremes.push_back(((64'h3F_FFFF_FFFF - longint'(r)) << 6) | longint'(r));
    foreach (extremes[k])
      cl_q.push_back(request_flit(k % 3, k % 2, (k / 2) % 2, k % 24, k % 256, 31 - k % 32, extremes[k]));
    for (int k = 0; k < 400; k++)
      generate_cluster_port();
    wait_idle();
    wait_cycles(20);

    // Stream with the routed channel withheld
    $display("[bench] selector: back-pressure");
    for (int round = 0; round < 6; round++) begin
      longint accepted;
      for (int k = 0; k < 40; k++)
        generate_cluster_port();
      wait_cycles(10);
      credit_hold[CH_ROUTED] = 1;
      wait_cycles(60);
      accepted = cl_accepted;
      wait_cycles(40);
      if (cl_accepted != accepted)
        fail("the cluster port keeps taking requests while the routed channel has no credit");
      if (cl_req_ready === 1'b1)
        fail("cl_req_ready stays high while the routed channel has no credit");
      credit_hold[CH_ROUTED] = 0;
      wait_idle();
    end

    // Stream with prompt credits
    for (int k = 0; k < 300; k++)
      generate_cluster_port();
    wait_idle();
    $display("[bench] selector: %0d requests routed", routed_seen);
    finish_checks();
  endtask

  // Latency of single lookups without contention
  task automatic test_latency();
    int worst;
    string parity_name[2];
    parity_name = '{"even", "odd"};
    worst = 0;
    $display("[bench] latency: bound %0d cycles from the request flit to the first output flit", latency_bound);
    for (int parity = 0; parity < 2; parity++) begin
      for (int bank = 0; bank < 2; bank++) begin
        int set;
        int li;
        set = 120 + 2 * parity + bank;
        $display("[bench] latency: bank %0d, request in an %s cycle", bank, parity_name[parity]);
        li = home(bank, set, 0);
        measure_latency(1, OP_READ_SHARED, li, "miss", worst, parity);
        measure_latency(2, OP_READ_SHARED, li, "shared hit", worst, parity);
        measure_latency(3, OP_READ_UNIQUE, li, "read-unique with snoop-invalidate", worst, parity);
        measure_latency(4, OP_READ_SHARED, li, "snoop-share", worst, parity);
        measure_latency(4, OP_EVICT, li, "evict", worst, parity);
        measure_latency(3, OP_READ_SHARED, li, "owner read", worst, parity, 1);
        for (int k = 1; k < 4; k++)
          share_line(home(bank, set, k), 5 + k, 1);
        measure_latency(9, OP_READ_SHARED, home(bank, set, 4), "miss with victim", worst, parity);
      end
    end
    test_latency_entries(worst);
    $display("[bench] latency: worst %0d cycles", worst);
    finish_checks();
  endtask

  // Miss with a victim in each request entry that a take can reach, earlier misses holding the entries below
  task automatic test_latency_entries(inout int worst);
    int count;
    int measured[$];
    count = tracker_depth - 1;
    $display("[bench] latency: misses with a victim while 0 to %0d earlier misses wait for their fills", count - 1);

    // Fill the CPU share of one set for each miss
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 4; k++)
        void'(request_line((i + k) % 16, OP_READ_SHARED, home(i % 2, 130 + i, k)));
    wait_idle();

    // Send each miss on a quiet slice and keep its entry busy
    for (int i = 0; i < count; i++) begin
      int li;
      int id;
      int latency;
      li = home(i % 2, 130 + i, 4);
      hold_line_fill(li, 1);
      measured.push_back(li);
      wait_cycles(4);
      while (model.active_evictions != 0 || snoop_wait.size() != 0 || send_q.size() != 0)
        wait_cycles(1);
      wait_cycles(4);
      if ((cycle % 2) != (i / 2) % 2)
        wait_cycles(1);
      id = model.request_count;
      if (!request_line(8 + i % 8, OP_READ_SHARED, li))
        fail("bench could not request a miss with a victim");
      for (int t = 0; t < 200 && !model.requests[id].started; t++)
        wait_cycles(1);
      latency = int'(model.requests[id].start_cycle - model.requests[id].arrival);
      if (!model.requests[id].started)
        fail($sformatf("the miss with a victim behind %0d waiting misses sent nothing within 200 cycles", i));
      else
        check_latency($sformatf("miss with a victim behind %0d waiting misses", i), latency);
      if (model.requests[id].started && latency > worst)
        worst = latency;
    end
    $display("[bench] latency: %0d misses with a victim measured behind waiting misses", count);

    // Let the fills return
    foreach (measured[k])
      hold_line_fill(measured[k], 0);
    wait_idle();
  endtask

  // Compare one latency with the bound and with the 7 cycles of a lookup that takes its read slot at once
  function automatic void check_latency(string what, int latency);
    if (latency > latency_bound)
      fail($sformatf("latency of the %s is %0d cycles, above the bound of %0d", what, latency, latency_bound));
    else if (latency < 7)
      fail($sformatf("latency of the %s is %0d cycles, below the 7 cycles of the pipeline", what, latency));
  endfunction

  task automatic measure_latency(int c, int op, int li, string what, inout int worst, input int parity,
                                 input bit force_request = 0);
    int id;
    int latency;
    wait_idle();
    if ((cycle % 2) != parity)
      wait_cycles(1);
    id = model.request_count;
    if (!request_line(c, op, li, force_request))
      fail($sformatf("bench could not request the %s case", what));
    wait_idle();
    latency = int'(model.requests[id].start_cycle - model.requests[id].arrival);
    $display("[bench] latency: %s %0d cycles", what, latency);
    check_latency($sformatf("%s case", what), latency);
    if (latency > worst)
      worst = latency;
  endtask

  // Register ring
  task automatic test_ring();
    int value;
    bit err;
    int bad_addresses[12];
    bad_addresses = '{32'h2C, 32'h30, 32'h40, 32'h80, 32'hFC, 32'h01, 32'h02, 32'h03, 32'h05, 32'h0E, 32'h29, 32'h23};

    // Registers and their reset values
    $display("[bench] ring: registers");
    expect_read(REG_WAY_MASK, 32'hF0);
    expect_read(REG_ECC_INJECT, 0);
    expect_write(REG_ECC_INJECT, 1 | (12 << 2), 0, 1 | (12 << 2));
    expect_read(REG_ECC_INJECT, 1 | (12 << 2));
    run_request(1, OP_READ_SHARED, home(1, 3, 0));
    expect_read(REG_ECC_INJECT, 0);
    run_request(2, OP_READ_SHARED, home(1, 3, 0));
    expect_read(REG_ECC_CORRECTED, 1);
    expect_write(REG_ECC_CORRECTED, 0, 0, 0);
    expect_write(REG_ERR_STATUS, 32'h1F, 0, 0);
    read_register(REG_ID, value);
    begin
      int after;
      ring_access(1, REG_ID, 32'h12345678, after, err);
      if (!err && after != value)
        fail($sformatf("a write to the read-only ID register leaves 0x%08h", after));
    end
    expect_read(REG_ID, value);
    expect_read(REG_STATUS, 1 | (expected_epoch << 1));

    // Traffic with at most four lines a set
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 16; s++)
        for (int o = 0; o < 4; o++)
          gen_pool.push_back(home(b, s, o));
    gen_max_outstanding = 2;
    gen_active = 1;
    cl_gen_rate = 10;

    // Refused and accepted way masks with traffic running
    $display("[bench] ring: way mask writes under traffic");
    expect_write(REG_WAY_MASK, 32'h00, 1, 32'hF0);
    expect_write(REG_WAY_MASK, 32'hFF, 1, 32'hF0);
    expect_read(REG_WAY_MASK, 32'hF0);
    wait_cycles(400);
    expect_write(REG_WAY_MASK, 32'h0F, 0, 32'h0F);
    model.set_way_mask(8'h0F);
    wait_cycles(400);
    expect_write(REG_WAY_MASK, 32'hFF, 1, 32'h0F);
    expect_write(REG_WAY_MASK, 32'h3C, 0, 32'h3C);
    model.set_way_mask(8'h3C);
    expect_write(REG_WAY_MASK, 32'h00, 1, 32'h3C);
    wait_cycles(400);
    expect_write(REG_WAY_MASK, 32'hF0, 0, 32'hF0);
    model.set_way_mask(8'hF0);

    // Addresses that name no register
    $display("[bench] ring: bad addresses");
    foreach (bad_addresses[k]) begin
      ring_access(k % 2, bad_addresses[k], 32'h55, value, err);
      if (!err)
        fail($sformatf("access to address 0x%02h has no error flag", bad_addresses[k]));
    end
    expect_read(REG_WAY_MASK, 32'hF0);
    expect_read(REG_ECC_INJECT, 0);

    // Frames for other slices and replies pass through
    $display("[bench] ring: frames passing through");
    for (int t = 0; t < 32; t++) begin
      if (t != slice)
        ring_pass({2'b00, t[0], 5'(t)}, 8'(4 * t), 32'hA5000000 | t);
    end
    ring_pass({2'b01, 1'b0, 5'(slice)}, 8'h04, 32'h000000F0);
    ring_pass({2'b11, 1'b1, 5'(slice)}, 8'h08, 32'h0);
    ring_pass({2'b10, 1'b0, 5'((slice + 1) % 32)}, 8'h00, 32'hFFFFFFFF);

    // A reply waits while frames for other slices pass back to back
    begin
      int passed_before;
      passed_before = ring_passed;
      ring_access(0, REG_WAY_MASK, 0, value, err, 4);
      if (err || value != 32'hF0)
        fail($sformatf("WAY_MASK read behind passing frames gives 0x%08h, error %0b, expected 0xF0", value, err));
      if (ring_passed != passed_before + 4)
        fail($sformatf("%0d of 4 frames that followed a request were passed on", ring_passed - passed_before));
    end

    // A frame arriving while the node sends its reply is dropped
    begin
      while (ring_busy)
        @(ring_cycle_done);
      ring_busy = 1;
      ring_reply_done = 0;
      ring_reply_count = 0;
      ring_reply_wait = 1;
      push_frame({2'b00, 1'b0, 5'(slice)}, 8'(REG_WAY_MASK), 0);
      while (ring_reply_count == 0)
        @(ring_cycle_done);
      push_frame({2'b00, 1'b0, 5'((slice + 3) % 24)}, 8'h10, 32'h11223344, 1);
      while (!ring_reply_done)
        @(ring_cycle_done);
      repeat (10) @(ring_cycle_done);
      ring_reply_wait = 0;
      ring_busy = 0;
    end

    // Dropped responses, credit errors and bad requests
    $display("[bench] ring: error counters");
    gen_active = 0;
    cl_gen_rate = 0;
    wait_idle();
    expect_write(REG_LOOKUPS, 0, 0, 0);
    lookups_base = model.looked_up;
    queue_response(cycle, response_flit(RSP_FILL, 0, 0, 3, 0, expected_epoch), KIND_STALE, 0, 0, 0, 0, 0, -1);
    queue_response(cycle, response_flit(RSP_CLEAN, 7, 1, 2, 1, expected_epoch), KIND_STALE, 0, 0, 0, 0, 0, -1);
    wait_cycles(40);
    if (rsp_credits != IN_CREDITS)
      fail("the credits of dropped responses did not come back");
    late_credits[CH_COMPLETION] = 2;
    late_credits[CH_MEMORY] = 1;
    late_credit_release = 1;
    wait_cycles(10);
    late_credit_release = 0;
    send_bad_request(3, 1, model.line_address[gen_pool[0]]);
    send_bad_request(OP_EVICT, 30, model.line_address[gen_pool[1]]);
    wait_cycles(40);

    // A fill with the wrong generation is dropped while its entry waits
    hold_fill = 1;
    void'(request_line(3, OP_READ_UNIQUE, home(0, 200, 0)));
    while (responses.size() == 0)
      wait_cycles(1);
    begin
      response_t wrong;
      wrong = responses[0];
      wrong.flit[14] = ~wrong.flit[14];
      wrong.kind = KIND_STALE;
      responses.push_front(wrong);
    end
    wait_cycles(50);
    hold_fill = 0;
    wait_idle();
    check_counters(0, 0, 3, expected_credit_errors, bad_sent, 32'h1C);
    if (expected_credit_errors != 3)
      fail($sformatf("bench sent %0d surplus credits at a full counter, expected 3", expected_credit_errors));
    expect_write(REG_DROPPED_RESPONSES, 1, 0, 0);
    expect_write(REG_CREDIT_ERRORS, 1, 0, 0);
    expect_write(REG_BAD_REQUESTS, 1, 0, 0);
    expect_write(REG_ERR_STATUS, 32'h04, 0, 32'h18);
    expect_write(REG_ERR_STATUS, 32'h18, 0, 0);
    expect_write(REG_LOOKUPS, 0, 0, 0);
    lookups_base = model.looked_up;

    // Count surplus credits on every channel up to the limit of the credit error counter, then past it
    $display("[bench] ring: surplus credits on every idle channel until the credit error count saturates");
    surplus_sent = 0;
    surplus_credits = 1;
    while (surplus_sent < 65520)
      wait_cycles(1);
    surplus_credits = 0;
    wait_cycles(4);
    expect_read(REG_CREDIT_ERRORS, int'(surplus_sent));
    surplus_credits = 1;
    while (surplus_sent < 65560)
      wait_cycles(1);
    surplus_credits = 0;
    wait_cycles(4);
    expect_read(REG_CREDIT_ERRORS, 32'hFFFF);
    expect_read(REG_ERR_STATUS, 32'h08);
    expect_write(REG_CREDIT_ERRORS, 1, 0, 0);
    expect_write(REG_ERR_STATUS, 32'h08, 0, 0);
    if (model.evictions_seen != 0)
      fail($sformatf("%0d victims were taken in sets that always had a free way in the share", model.evictions_seen));
    finish_checks();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int value;
    bit err;
    int late;
    int case6;
    response_t fills[$];

    // Run traffic with slow fills and answers
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 32; s++)
        for (int o = 0; o < 5; o++)
          gen_pool.push_back(home(b, s, o));
    gen_max_outstanding = 6;
    gen_active = 1;
    cl_gen_rate = 30;
    fill_delay = 120;
    snoop_delay = 60;
    wait_cycles(3000);

    // Hold credits so that the mesh stop owes some when the reset hits
    for (int ch = 0; ch < 4; ch++)
      credit_hold[ch] = 1;
    wait_cycles(6);
    $display("[bench] core reset: asserting rst_n with %0d requests in flight", model.outstanding());
    gen_active = 0;
    core_reset_assert();
    late = 0;
    for (int ch = 0; ch < 4; ch++) begin
      late_credits[ch] = credits_pending[ch];
      late += late_credits[ch];
      credits_pending[ch] = 0;
      out_used[ch] = 0;
      credit_hold[ch] = 0;
    end
    credit_due.delete();
    foreach (responses[k])
      stale_pool.push_back(responses[k]);
    responses.delete();
    send_q.delete();
    routed_expect.delete();
    model.core_reset();
    lookups_base = model.looked_up;
    clear_clusters();
    for (int li = 0; li < MAX_LINES; li++)
      golden[li] = memory_data[li];
    expected_epoch = (expected_epoch + 1) % EPOCHS;
    $display("[bench] core reset: %0d late responses and %0d late credits held", stale_pool.size(), late);

    // Ring answers with the error flag while the core is in reset
    cl_gen_rate = 0;
    cl_q.push_back(request_flit(0, 0, 0, 1, 1, 0, 64'h123_4567_89C0));
    ring_access(0, REG_STATUS, 0, value, err);
    if (!err)
      fail("a ring read during the core reset has no error flag");
    ring_access(1, REG_WAY_MASK, 32'h3C, value, err);
    if (!err)
      fail("a ring write during the core reset has no error flag");
    ring_pass({2'b00, 1'b0, 5'((slice + 5) % 24)}, 8'h00, 32'h0);
    wait_cycles(20);

    // Release and use every port as early as it allows
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 4; s++)
        void'(request_line(b * 4 + s, OP_READ_SHARED, home(b, s, 0)));
    foreach (stale_pool[k]) begin
      if (stale_pool[k].kind == KIND_FILL && fills.size() < 24)
        fills.push_back(stale_pool[k]);
      else begin
        stale_pool[k].kind = KIND_STALE;
        stale_pool[k].ready = 0;
        responses.push_back(stale_pool[k]);
      end
    end
    stale_pool.delete();
    core_reset_release();
    fork
      begin
        ring_access(0, REG_WAY_MASK, 0, value, err);
        if (err || value != 32'hF0)
          fail($sformatf("first ring read after the core reset gives 0x%08h, error %0b, expected 0xF0", value, err));
      end
      begin
        wait_cycles(40);
        late_credit_release = 1;
        wait_cycles(8);
        late_credit_release = 0;
      end
    join
    check_reset_credits();
    if (cl_accepted == 0 || routed_seen == 0)
      fail("the cluster port request held through the reset was not routed");

    // Late fills that match a new allocation by entry and generation
    fill_delay = 32;
    snoop_delay = 16;
    case6 = 0;
    gen_active = 1;
    for (int k = 0; k < 3000 && fills.size() > 0; k++) begin
      wait_cycles(1);

      // Send the late fill long before the new entry's own fill
      for (int j = 0; j < responses.size(); j++) begin
        if (responses[j].kind == KIND_FILL && responses[j].ready > cycle + fill_delay / 2) begin
          for (int f = 0; f < fills.size(); f++) begin
            if (fills[f].flit[14:8] == responses[j].flit[14:8]) begin
              response_t stale;
              stale = fills[f];
              stale.kind = KIND_STALE;
              stale.ready = 0;
              fills.delete(f);
              responses.push_front(stale);
              j++;
              case6++;
              break;
            end
          end
        end
      end
    end
    foreach (fills[f]) begin
      fills[f].kind = KIND_STALE;
      fills[f].ready = 0;
      responses.push_back(fills[f]);
    end
    if (case6 == 0)
      fail("no late fill matched a new allocation by entry and generation, so the epoch case did not run");
    $display("[bench] core reset: %0d late fills matched a new entry and generation", case6);
    wait_cycles(2000);
    gen_active = 0;
    wait_idle();
    check_counters(0, 0, stale_sent, expected_credit_errors, 0, (stale_sent > 0 ? 32'h4 : 0) |
                   (expected_credit_errors > 0 ? 32'h8 : 0));
    if (expected_credit_errors == 0)
      fail("no late output credit reached a full counter, so the credit case did not run");
    $display("[bench] core reset: %0d late responses dropped, %0d late credits counted", stale_sent,
             expected_credit_errors);
    test_reset_releases();
    finish_checks();
  endtask

  // Reset an idle core together with the clusters' coherent state
  task automatic quiet_core_reset();
    wait_idle();
    core_reset_assert();
    model.core_reset();
    lookups_base = model.looked_up;
    clear_clusters();
    for (int li = 0; li < MAX_LINES; li++)
      golden[li] = memory_data[li];
    expected_epoch = (expected_epoch + 1) % EPOCHS;
    wait_cycles(40);
  endtask

  // Core resets of an idle slice, one released in test mode and two released as a ring access arrives
  task automatic test_reset_releases();
    int normal_rsp;
    int normal_req;
    int value;
    bit err;
    normal_rsp = rsp_credit_offset;
    normal_req = req_credit_offset;

    // Release in test mode, where the pin reaches the core without the synchronizer's two cycles
    $display("[bench] core reset: released in test mode");
    quiet_core_reset();
    test_mode = 1'b1;
    core_reset_release();
    check_reset_credits();
    test_mode = 1'b0;
    if (rsp_credit_offset != normal_rsp - 2 || req_credit_offset != normal_req - 2)
      fail($sformatf("credits after a release in test mode start at +%0d and +%0d, expected two cycles before +%0d and +%0d",
                     rsp_credit_offset, req_credit_offset, normal_rsp, normal_req));
    expect_read(REG_STATUS, 1 | (expected_epoch << 1));

    // Release the core as a ring access arrives, at two times one ring cycle apart
    // The header is sampled 15 ns after this ring cycle ends, and the node enters its access state five ring edges
    // later. The node sees the core's release three ring edges after it, through the reset synchronizer and one
    // more flip-flop. A release 3.5 core cycles before the fourth edge still shows the core in reset when the access
    // state begins, so the access must end with the error flag. A release one ring cycle earlier shows the core out
    // of reset after the acknowledge that the core raises after its reset has come and gone, and the access reads
    // STATUS.
    for (int early = 0; early < 2; early++) begin
      $display("[bench] core reset: released before ring edge %0d of a ring access", early ? 3 : 4);
      quiet_core_reset();
      @(ring_cycle_done);
      fork
        ring_access(0, REG_STATUS, 0, value, err);
        begin
          #((early ? 45.0 : 55.0) - 3.5 * period_ns);
          core_release_now();
        end
      join
      if (!early && !err)
        fail($sformatf("a ring access that started before the node saw the core leave its reset replies 0x%08h without the error flag",
                       value));
      if (early && (err || value != (expected_epoch << 1)))
        fail($sformatf("STATUS read as the core leaves its reset gives 0x%08h, error %0b, expected 0x%08h", value,
                       err, expected_epoch << 1));
      check_reset_credits();
    end
    check_counters(0, 0, 0, 0, 0, 0);
  endtask

  // Ring reset alone in mid-traffic
  task automatic test_ring_reset();
    int value;
    bit err;
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 32; s++)
        for (int o = 0; o < 5; o++)
          gen_pool.push_back(home(b, s, o));
    gen_max_outstanding = 4;
    gen_active = 1;
    cl_gen_rate = 20;
    expect_write(REG_WAY_MASK, 32'h3C, 0, 32'h3C);
    model.set_way_mask(8'h3C);
    wait_cycles(1000);

    // Reset the ring node in the middle of an access
    for (int round = 0; round < 3; round++) begin
      $display("[bench] ring reset: asserting ring_rst_n during an access");
      fork
        ring_access(0, REG_LOOKUPS, 0, value, err);
        begin
          repeat (3 + 4 * round) @(ring_cycle_done);
          #1.7;
          ring_rst_n = 1'b0;
          ring_reset_active = 1'b1;
          ring_reset_cycle = ring_cycle;
          ring_aborted = 1;
        end
      join
      repeat (20) @(ring_cycle_done);
      ring_rst_n = 1'b1;
      @(ring_cycle_done);
      ring_reset_active = 1'b0;
      ring_reply_wait = 0;
      expect_read(REG_WAY_MASK, 32'h3C);
      wait_cycles(300);
    end
    gen_active = 0;
    cl_gen_rate = 0;
    wait_idle();
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Ordering of completions, snoops and evicts
  task automatic test_ordering();
    int li;
    int owner_ops[4];
    owner_ops = '{OP_READ_UNIQUE, OP_READ_UNIQUE, OP_READ_SHARED, OP_READ_SHARED};
    write_percent = 100;

    // A snoop overtakes the completion that granted the line
    for (int k = 0; k < 8; k++) begin
      int first;
      int second;
      li = home(k % 2, 40 + k, 0);
      first = 1 + k;
      second = 12 + k;
      $display("[bench] ordering: snoop overtaking a delayed completion, case %0d", k);
      if (k >= 4)
        share_line(li, 20, 2);
      cmp_hold_until[first] = cycle + 500;
      void'(request_line(first, owner_ops[k % 4], li));
      while (model.outstanding() != 0 || send_q.size() != 0)
        wait_cycles(1);
      void'(request_line(second, k % 2 ? OP_READ_SHARED : OP_READ_UNIQUE, li));
      wait_cycles(100);
      if (owner_ops[k % 4] == OP_READ_UNIQUE || k % 2 == 0) begin
        if (model.outstanding() == 0 && cycle < cmp_hold_until[first])
          fail("the later request completed while the snooped cluster still waited for its own completion");
      end
      wait_idle();
      run_request(second == 12 ? 13 : 12, OP_READ_SHARED, li);
    end

    // An evict crosses a snoop
    for (int k = 0; k < 8; k++) begin
      int holder;
      holder = 2 + k;
      li = home(k % 2, 60 + k, 0);
      write_percent = (k % 2 == 0) ? 100 : 0;
      $display("[bench] ordering: evict crossing a snoop, %s copy", k % 2 == 0 ? "dirty" : "clean");
      if (k < 4)
        own_line(holder, li);
      else begin
        share_line(li, holder, 1);
        share_line(li, 18, 1);
      end
      case (k % 4)
        0, 1: begin
          void'(request_line(15, OP_READ_UNIQUE, li));
          void'(request_line(holder, OP_EVICT, li));
        end
        default: begin
          void'(request_line(15, OP_READ_SHARED, li));
          void'(request_line(holder, OP_EVICT, li));
        end
      endcase
      wait_idle();
      run_request(16, OP_READ_UNIQUE, li);
    end

    // An evict crosses a back-invalidate
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 4; w++)
        own_line(w, home(k % 2, 80 + k, w));
      for (int w = 0; w < 4; w++)
        void'(request_line(w, OP_EVICT, home(k % 2, 80 + k, w)));
      void'(request_line(9, OP_READ_SHARED, home(k % 2, 80 + k, 4)));
      wait_idle();
    end

    // A back-invalidate overtakes the completion or the data of the victim's read
    for (int k = 0; k < 4; k++) begin
      int bank;
      int set;
      int line;
      bit seen;
      bank = k % 2;
      set = 180 + k;
      line = home(bank, set, 0);
      if (k < 2)
        $display("[bench] ordering: back-invalidate overtaking the completion of the victim's read");
      else
        $display("[bench] ordering: back-invalidate overtaking the fill data of the victim's read");
      for (int w = 1; w < 4; w++)
        share_line(home(bank, set, w), 2 + w, 1);
      if (k < 2)
        cmp_hold_until[1] = cycle + 700;
      else
        data_lag = 400;
      void'(request_line(1, OP_READ_SHARED, line));
      while (model.outstanding() != 0 || send_q.size() != 0)
        wait_cycles(1);
      data_lag = 0;

      // Keep the other ways busy so that the line is the only victim
      hold_fill = 1;
      for (int w = 1; w < 4; w++)
        void'(request_line(10 + w, OP_READ_UNIQUE, home(bank, set, w)));
      wait_cycles(60);
      void'(request_line(14, OP_READ_SHARED, home(bank, set, 4)));
      seen = 0;
      for (int t = 0; t < 200 && !seen; t++) begin
        wait_cycles(1);
        seen = model.evicting[line];
      end
      if (!seen)
        fail("the read's line was not chosen as the only possible victim");
      hold_fill = 0;
      wait_idle();
    end
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Seeded random mix
  task automatic test_random();
    int sets;
    sets = 2 + random_below(6);
    for (int s = 0; s < sets; s++)
      for (int o = 0; o < 10; o++)
        gen_pool.push_back(home(s % 2, 17 * s % 256, o));
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 40; s++)
        for (int o = 0; o < 3; o++)
          gen_pool.push_back(home(b, 128 + s, o));
    gen_max_outstanding = 2 + random_below(6);
    gen_read_shared = 30 + random_below(40);
    gen_read_unique = 10 + random_below(30);
    cl_gen_rate = random_below(50);
    gen_active = 1;
    $display("[bench] random: seed %0d, %0d lines, %0d outstanding a cluster, mix %0d/%0d", seed, gen_pool.size(),
             gen_max_outstanding, gen_read_shared, gen_read_unique);
    for (int phase = 0; phase < 12; phase++) begin
      snoop_delay = 1 + random_below(40);
      fill_delay = 4 + random_below(60);
      cmp_delay = random_below(30);
      credit_delay = 1 + random_below(4);
      for (int ch = 0; ch < 4; ch++)
        credit_hold[ch] = random_below(100) < 15;
      hold_fill = random_below(100) < 10;
      wait_cycles(400 + random_below(400));
      for (int ch = 0; ch < 4; ch++)
        credit_hold[ch] = 0;
      hold_fill = 0;
    end
    gen_active = 0;
    cl_gen_rate = 0;
    wait_idle();
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Request of a cluster to a line, sent at once, and its id
  task automatic send_request(int c, int op, int li, output int id, input bit force_request = 0);
    int txn;
    id = -1;
    if (!request_line(c, op, li, force_request)) begin
      fail($sformatf("bench could not send the %s of cluster %0d to line 0x%010h", op_name(op), c,
                     model.line_address[li]));
      return;
    end
    txn = send_txn;
    for (int t = 0; t < 2000 && model.txn_owner[c][txn] < 0; t++)
      wait_cycles(1);
    id = model.txn_owner[c][txn];
  endtask

  // Second request of a cluster to a line it already has one outstanding for
  // This breaks the cluster obligations on purpose, so the bench keeps no line state for it.
  task automatic send_duplicate(int c, int li, output int id);
    send_t s;
    s.cluster = c;
    s.op = OP_READ_SHARED;
    s.line = model.line_address[li];
    s.gpu = is_gpu(c);
    s.dirty = 0;
    s.version = 0;
    s.bad = 0;
    s.duplicate = 1;
    s.txn = allocate_txn(c);
    s.flit = request_flit(OP_READ_SHARED, 0, s.gpu, c, s.txn, slice, line_pa(s.line));
    outstanding[c]++;
    send_q.push_back(s);
    for (int t = 0; t < 2000 && model.txn_owner[c][s.txn] < 0; t++)
      wait_cycles(1);
    id = model.txn_owner[c][s.txn];
  endtask

  // Wait until the request at the head of a line has sent its memory read
  task automatic wait_line_read(int li);
    for (int t = 0; t < 500; t++) begin
      if (model.head[li] >= 0 && model.requests[model.head[li]].read_seen)
        return;
      wait_cycles(1);
    end
    fail($sformatf("no memory read left for line 0x%010h within 500 cycles", model.line_address[li]));
  endtask

  // Compare whether a completed read attached with the expectation
  function automatic void expect_attached(int id, bit expected, string what);
    if (id < 0)
      return;
    if (!model.requests[id].done)
      fail($sformatf("%s: the read-shared of cluster %0d never completed", what, model.requests[id].cluster));
    else if (model.requests[id].attached != expected)
      fail($sformatf("%s: the read-shared of cluster %0d %s", what, model.requests[id].cluster,
                     expected ? "was deferred instead of attached" : "attached, but must be deferred"));
  endfunction

  function automatic void expect_waiting(int id, logic [23:0] expected, string what);
    if (id >= 0 && model.requests[id].waiting != expected)
      fail($sformatf("%s: the first requester's completion names waiting readers 0x%06h, expected 0x%06h", what,
                     model.requests[id].waiting, expected));
  endfunction

  // Prove the sharers of a line with a read-unique, whose snoops the model checks against them
  task automatic prove_sharers(int li, logic [23:0] expected, int c, string what);
    if (model.state[li] == DIR_INVALID || model.sharers[li] != expected)
      fail($sformatf("%s: line 0x%010h is held by 0x%06h (state %0d), expected shared by 0x%06h", what,
                     model.line_address[li], model.sharers[li], model.state[li], expected));
    run_request(c, OP_READ_UNIQUE, li, 1);
  endtask

  // Attach to entries that wait for their fills, and refuse entries that wait for more
  task automatic test_b0_attach();
    int li;
    int head;
    int reader;
    int other;

    // Miss with a held fill
    $display("[bench] b0_attach: read-shared attaching to a miss");
    li = home(0, 20, 40);
    hold_line_fill(li, 1);
    send_request(1, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(10);
    send_request(2, OP_READ_SHARED, li, reader);
    wait_cycles(30);
    if (model.requests[reader].read_seen)
      fail("b0_attach: the attaching reader sent a memory read of its own");
    hold_line_fill(li, 0);
    wait_idle();
    expect_attached(reader, 1, "miss");
    expect_waiting(head, 24'h000004, "miss");
    prove_sharers(li, 24'h000006, 3, "miss");

    // Shared hit, which also reads memory
    $display("[bench] b0_attach: read-shared attaching to a shared hit");
    li = home(1, 21, 40);
    share_line(li, 4, 1);
    hold_line_fill(li, 1);
    send_request(5, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(3);
    send_request(22, OP_READ_SHARED, li, reader);
    hold_line_fill(li, 0);
    wait_idle();
    expect_attached(reader, 1, "shared hit");
    expect_waiting(head, 24'h400000, "shared hit");
    prove_sharers(li, 24'h400030, 6, "shared hit");

    // Fill at its normal delay, the reader a few cycles after the memory read
    $display("[bench] b0_attach: read-shared attaching while the fill is on its way");
    li = home(0, 22, 40);
    send_request(7, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(4);
    send_request(17, OP_READ_SHARED, li, reader);
    wait_idle();
    expect_attached(reader, 1, "normal fill");
    expect_waiting(head, 24'h020000, "normal fill");
    prove_sharers(li, 24'h020080, 8, "normal fill");

    // Read-unique miss waiting for its fill
    $display("[bench] b0_attach: read-shared behind a read-unique miss is deferred");
    li = home(1, 23, 40);
    hold_line_fill(li, 1);
    send_request(9, OP_READ_UNIQUE, li, head);
    wait_line_read(li);
    wait_cycles(10);
    send_request(10, OP_READ_SHARED, li, reader);
    wait_cycles(30);
    hold_line_fill(li, 0);
    wait_idle();
    expect_attached(reader, 0, "read-unique miss");
    expect_waiting(head, 24'h0, "read-unique miss");

    // Read-shared that snoops the owner
    $display("[bench] b0_attach: read-shared behind a snoop-share is deferred");
    li = home(0, 24, 40);
    own_line(11, li);
    snoop_delay = 200;
    send_request(12, OP_READ_SHARED, li, head);
    wait_cycles(40);
    send_request(13, OP_READ_SHARED, li, reader);
    wait_idle();
    snoop_delay = 16;
    expect_attached(reader, 0, "snoop-share");
    expect_waiting(head, 24'h0, "snoop-share");

    // Evict waiting for its completion credit, then a read-shared that must not attach to it
    $display("[bench] b0_attach: read-shared behind an evict is deferred");
    li = home(1, 25, 40);
    share_line(li, 14, 2);
    credit_hold[CH_COMPLETION] = 1;
    for (int k = 0; k < OUT_CREDITS; k++)
      void'(request_line(18 + k, OP_READ_SHARED, home(k % 2, 26 + k, 40)));
    wait_cycles(120);
    send_request(14, OP_EVICT, li, head);
    wait_cycles(20);
    send_request(16, OP_READ_SHARED, li, reader);
    wait_cycles(40);
    credit_hold[CH_COMPLETION] = 0;
    wait_idle();
    expect_attached(reader, 0, "evict");

    // Read-shared arriving while the miss is still in its lookup
    $display("[bench] b0_attach: read-shared matched before the lookup ends is deferred");
    li = home(0, 30, 40);
    hold_line_fill(li, 1);
    void'(request_line(19, OP_READ_SHARED, li));
    void'(request_line(20, OP_READ_SHARED, li));
    while (send_q.size() != 0)
      wait_cycles(1);
    head = model.request_count - 2;
    other = model.request_count - 1;
    wait_line_read(li);
    wait_cycles(10);
    send_request(21, OP_READ_SHARED, li, reader);
    wait_cycles(30);
    hold_line_fill(li, 0);
    wait_idle();
    expect_attached(other, 0, "read-shared in the lookup");
    expect_attached(reader, 0, "read-shared behind a deferred one");
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Reader swept around the fill acknowledgment
  task automatic test_b0_attach_window();
    for (int offset = -3; offset <= 3; offset++) begin
      int li;
      int head;
      int reader;
      int reader_cluster;
      longint fill_cycle;
      longint reader_cycle;
      longint match_cycle;
      longint accept_cycle;
      int txn;
      reader_cluster = offset + 5;
      li = home((offset + 3) % 2, 40 + offset, 40);
      hold_line_fill(li, 1);
      send_request(1, OP_READ_SHARED, li, head);
      wait_line_read(li);
      wait_cycles(fill_delay + 8);

      // Time the reader against the fill, which is ready to go once its hold ends
      if (offset < 0) begin
        void'(request_line(reader_cluster, OP_READ_SHARED, li));
        txn = send_txn;
        wait_cycles(-offset);
        hold_line_fill(li, 0);
      end else begin
        hold_line_fill(li, 0);
        wait_cycles(offset);
        void'(request_line(reader_cluster, OP_READ_SHARED, li));
        txn = send_txn;
      end
      wait_cycles(2);
      reader = model.txn_owner[reader_cluster][txn];
      fill_cycle = fill_sent_cycle;
      wait_idle();
      if (reader < 0 || head < 0) begin
        fail("b0_attach_window: the bench lost a request");
        continue;
      end
      reader_cycle = model.requests[reader].arrival;
      match_cycle = model.requests[reader].match_cycle;
      accept_cycle = model.requests[head].fill_accept;
      $display("[bench] b0_attach_window: reader %0d cycles from the fill acknowledgment, matched at fill + %0d, fill taken at fill + %0d, %0s",
               reader_cycle - fill_cycle, match_cycle - fill_cycle, accept_cycle - fill_cycle,
               model.requests[reader].attached ? "attached" : "deferred");
      if (reader_cycle - fill_cycle != offset)
        fail($sformatf("b0_attach_window: the reader went %0d cycles from the fill, the bench meant %0d",
                       reader_cycle - fill_cycle, offset));
      if (!model.requests[reader].matched || !model.requests[head].fill_accepted)
        fail("b0_attach_window: no credit dated the reader's match or the fill's acceptance");
      else
        expect_attached(reader, match_cycle <= accept_cycle, $sformatf("reader at fill %0d", offset));
      expect_attached(reader, offset <= 1, $sformatf("reader at fill %0d", offset));
      prove_sharers(li, 24'h000002 | (24'h1 << reader_cluster), 12, $sformatf("reader at fill %0d", offset));
    end
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Up to 23 attached readers and refused second requests of one cluster
  task automatic test_b0_many_readers();
    int li;
    int head;
    int readers[CLUSTERS];
    int duplicate;
    int late;

    // Every other cluster attaches, then an attached cluster asks again
    $display("[bench] b0_many_readers: 23 readers on one miss and a second request of an attached cluster");
    li = home(0, 60, 40);
    hold_line_fill(li, 1);
    send_request(0, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(8);
    for (int c = 1; c < CLUSTERS; c++)
      void'(request_line(c, OP_READ_SHARED, li));
    while (send_q.size() != 0)
      wait_cycles(1);
    for (int c = 0; c < CLUSTERS; c++)
      readers[c] = -1;
    for (int k = model.head[li]; k >= 0; k = model.requests[k].next)
      readers[model.requests[k].cluster] = k;
    wait_cycles(5);
    send_duplicate(7, li, duplicate);
    wait_cycles(30);
    hold_line_fill(li, 0);
    wait_idle();
    expect_waiting(head, 24'hFFFFFE, "23 readers");
    expect_attached(readers[1], 1, "second reader");
    expect_attached(readers[23], 1, "23rd reader");
    for (int c = 2; c < CLUSTERS - 1; c++)
      expect_attached(readers[c], 1, $sformatf("reader %0d", c));
    expect_attached(duplicate, 0, "second request of attached cluster 7");
    if (duplicate >= 0 && !model.requests[duplicate].read_seen)
      fail("b0_many_readers: the refused second request was not looked up with its own memory read");
    prove_sharers(li, 24'hFFFFFF, 0, "23 readers");

    // The first requester asks again, which closes the entry to the next reader too
    $display("[bench] b0_many_readers: second request of the first requester closes the entry");
    li = home(1, 61, 40);
    hold_line_fill(li, 1);
    send_request(2, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(8);
    send_request(3, OP_READ_SHARED, li, readers[3]);
    send_duplicate(2, li, duplicate);
    send_request(4, OP_READ_SHARED, li, late);
    wait_cycles(30);
    hold_line_fill(li, 0);
    wait_idle();
    expect_waiting(head, 24'h000008, "first requester again");
    expect_attached(readers[3], 1, "reader before the refused request");
    expect_attached(duplicate, 0, "second request of the first requester");
    expect_attached(late, 0, "reader behind the refused request");
    prove_sharers(li, 24'h00001C, 5, "first requester again");
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Read-unique arriving while readers are attached
  task automatic test_b0_unique_while_attached();
    int li;
    int head;
    int first;
    int second;
    int unique_id;
    int late;

    $display("[bench] b0_unique_while_attached: read-unique of a new cluster");
    li = home(0, 70, 40);
    hold_line_fill(li, 1);
    send_request(1, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(6);
    send_request(2, OP_READ_SHARED, li, first);
    send_request(3, OP_READ_SHARED, li, second);
    send_request(4, OP_READ_UNIQUE, li, unique_id);
    send_request(5, OP_READ_SHARED, li, late);
    wait_cycles(30);
    hold_line_fill(li, 0);
    wait_idle();
    expect_waiting(head, 24'h00000C, "read-unique of a new cluster");
    expect_attached(first, 1, "first reader");
    expect_attached(second, 1, "second reader");
    expect_attached(late, 0, "reader behind the read-unique");
    if (unique_id >= 0 && !model.requests[unique_id].read_seen)
      fail("b0_unique_while_attached: the read-unique of a cluster that held nothing sent no memory read");
    if (model.state[li] != DIR_SHARED || model.sharers[li] != 24'h000030)
      fail($sformatf("b0_unique_while_attached: line held by 0x%06h afterwards, expected the owner 4 and reader 5",
                     model.sharers[li]));

    // The read-unique comes from a cluster that already shares the line
    $display("[bench] b0_unique_while_attached: read-unique of an earlier sharer");
    li = home(1, 71, 40);
    share_line(li, 6, 1);
    hold_line_fill(li, 1);
    send_request(7, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(6);
    send_request(8, OP_READ_SHARED, li, first);
    send_request(6, OP_READ_UNIQUE, li, unique_id);
    wait_cycles(30);
    hold_line_fill(li, 0);
    wait_idle();
    expect_waiting(head, 24'h000100, "read-unique of a sharer");
    expect_attached(first, 1, "reader before the read-unique");
    if (unique_id >= 0 && model.requests[unique_id].read_seen)
      fail("b0_unique_while_attached: the read-unique of a sharer read memory");
    if (model.state[li] != DIR_EXCLUSIVE || model.sharers[li] != 24'h000040)
      fail($sformatf("b0_unique_while_attached: line held by 0x%06h afterwards, expected owner 6", model.sharers[li]));
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Evict of another sharer while readers are attached
  task automatic test_b0_evict_while_attached();
    int li;
    int head;
    int first;
    int second;
    int evict_id;
    int late;

    $display("[bench] b0_evict_while_attached: evict of an earlier sharer");
    li = home(0, 80, 40);
    share_line(li, 6, 2);
    hold_line_fill(li, 1);
    send_request(8, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(6);
    send_request(9, OP_READ_SHARED, li, first);
    send_request(10, OP_READ_SHARED, li, second);
    send_request(6, OP_EVICT, li, evict_id);
    send_request(11, OP_READ_SHARED, li, late);
    wait_cycles(30);
    hold_line_fill(li, 0);
    wait_idle();
    expect_waiting(head, 24'h000600, "evict of a sharer");
    expect_attached(first, 1, "first reader");
    expect_attached(second, 1, "second reader");
    expect_attached(late, 0, "reader behind the evict");
    prove_sharers(li, 24'h000F80, 12, "evict of a sharer");

    // Evict the only earlier sharer, which leaves the first requester and its reader
    $display("[bench] b0_evict_while_attached: evict of the only earlier sharer");
    li = home(1, 81, 40);
    share_line(li, 13, 1);
    hold_line_fill(li, 1);
    send_request(14, OP_READ_SHARED, li, head);
    wait_line_read(li);
    wait_cycles(6);
    send_request(15, OP_READ_SHARED, li, first);
    send_request(13, OP_EVICT, li, evict_id);
    wait_cycles(30);
    hold_line_fill(li, 0);
    wait_idle();
    expect_waiting(head, 24'h008000, "evict of the only sharer");
    expect_attached(first, 1, "reader before the evict");
    prove_sharers(li, 24'h00C000, 16, "evict of the only sharer");
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Evicts of attached readers and of the first requester while the entry still sends completions
  task automatic test_b0_own_evict();
    for (int variant = 0; variant < 2; variant++) begin
      int li;
      int head;
      int readers[3];
      int evicter;
      int evict_id;
      li = home(variant, 90 + variant, 40);
      evicter = variant == 0 ? 2 : 1;
      $display("[bench] b0_own_evict: evict of %0s while attached completions wait for credits",
               variant == 0 ? "the first attached reader" : "the first requester");
      hold_line_fill(li, 1);
      send_request(1, OP_READ_SHARED, li, head);
      wait_line_read(li);
      wait_cycles(6);
      for (int k = 0; k < 3; k++)
        send_request(2 + k, OP_READ_SHARED, li, readers[k]);
      wait_cycles(20);

      // Use up two completion credits elsewhere so that two attached completions wait
      credit_hold[CH_COMPLETION] = 1;
      for (int k = 0; k < 2; k++)
        void'(request_line(10 + k, OP_READ_SHARED, home(k, 92 + variant, 40)));
      wait_cycles(100);
      hold_line_fill(li, 0);

      // Evict as soon as the cluster holds the line
      evict_id = -1;
      for (int t = 0; t < 400 && evict_id < 0; t++) begin
        wait_cycles(1);
        if (cluster_state[evicter][li] == CL_SHARED && !cluster_busy[evicter][li])
          send_request(evicter, OP_EVICT, li, evict_id);
      end
      if (evict_id < 0)
        fail("b0_own_evict: the evicting cluster never received its completion");
      else if (model.requests[readers[2]].done)
        fail("b0_own_evict: the last attached completion left before the evict, so the case did not run");
      wait_cycles(40);
      credit_hold[CH_COMPLETION] = 0;
      wait_idle();
      expect_waiting(head, 24'h00001C, "own evict");
      for (int k = 0; k < 3; k++)
        expect_attached(readers[k], 1, $sformatf("reader %0d", 2 + k));
      prove_sharers(li, 24'h00001E & ~(24'h1 << evicter), 5, "own evict");
    end
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Completion order of attached readers and of the requests behind them
  task automatic test_b0_order();
    int orders[2][4];
    orders[0] = '{9, 4, 17, 1};
    orders[1] = '{23, 0, 12, 3};
    for (int variant = 0; variant < 2; variant++) begin
      int li;
      int head;
      int head_cluster;
      int ids[4];
      int unique_id;
      int late;
      int expected[$];
      li = home(variant, 100 + variant, 40);
      head_cluster = variant == 0 ? 20 : 21;
      $display("[bench] b0_order: readers %0d, %0d, %0d, %0d then a read-unique and a read-shared, %0s", orders[variant][0],
               orders[variant][1], orders[variant][2], orders[variant][3],
               variant == 0 ? "completions withheld" : "completions free");
      hold_line_fill(li, 1);
      send_request(head_cluster, OP_READ_SHARED, li, head);
      wait_line_read(li);
      wait_cycles(6);
      for (int k = 0; k < 4; k++)
        send_request(orders[variant][k], OP_READ_SHARED, li, ids[k]);
      send_request(6, OP_READ_UNIQUE, li, unique_id);
      send_request(2, OP_READ_SHARED, li, late);
      wait_cycles(20);
      order_line = li;
      order_log.delete();
      order_cycles.delete();

      // Use up the completion credits elsewhere so that every completion of the line is due at once
      if (variant == 0) begin
        credit_hold[CH_COMPLETION] = 1;
        for (int k = 0; k < OUT_CREDITS; k++)
          void'(request_line(10 + k, OP_READ_SHARED, home(k % 2, 102 + k, 40)));
        wait_cycles(100);
      end
      hold_line_fill(li, 0);
      wait_cycles(100);
      credit_hold[CH_COMPLETION] = 0;
      wait_idle();
      order_line = -1;
      expected = '{head_cluster, orders[variant][0], orders[variant][1], orders[variant][2], orders[variant][3], 6, 2};
      if (order_log.size() != expected.size())
        fail($sformatf("b0_order: %0d completions of the line, expected %0d", order_log.size(), expected.size()));
      else begin
        foreach (expected[k])
          if (order_log[k] != expected[k])
            fail($sformatf("b0_order: completion %0d of the line went to cluster %0d, expected %0d", k, order_log[k],
                           expected[k]));
      end
      for (int k = 0; k < 4; k++)
        expect_attached(ids[k], 1, $sformatf("reader %0d", orders[variant][k]));
      expect_attached(late, 0, "reader behind the read-unique");
      if (unique_id >= 0 && order_cycles.size() >= 5 && model.requests[unique_id].start_cycle <= order_cycles[4])
        fail("b0_order: the read-unique's first flit left before the last attached completion");
    end
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // ECC on the update pass
  task automatic test_b0_pass_ecc();
    int value;
    for (int variant = 0; variant < 4; variant++) begin
      int li;
      int head;
      int readers[2];
      int position;
      string what;
      li = home(variant % 2, 110 + variant, 40);
      position = 20 + 13 * variant;
      case (variant)
        0: what = "one-bit error injected into the update pass's write";
        1: what = "two-bit error injected into the update pass's write";
        2: what = "one-bit error found by the update pass";
        default: what = "two-bit error found by the update pass";
      endcase
      $display("[bench] b0_pass_ecc: %0s", what);

      // Inject into the miss's own update for an error found by the pass
      if (variant >= 2)
        expect_write(REG_ECC_INJECT, (variant - 1) | (position << 2), 0, (variant - 1) | (position << 2));
      hold_line_fill(li, 1);
      send_request(1, OP_READ_SHARED, li, head);
      wait_line_read(li);
      wait_cycles(6);
      for (int k = 0; k < 2; k++)
        send_request(2 + k, OP_READ_SHARED, li, readers[k]);
      wait_cycles(20);
      if (variant >= 2)
        expect_read(REG_ECC_INJECT, 0);
      else
        expect_write(REG_ECC_INJECT, (variant + 1) | (position << 2), 0, (variant + 1) | (position << 2));

      // Lose the line before the pass that finds its two-bit error, so the pass adds nobody
      if (variant == 3)
        model.lose_line(model.line_address[li]);
      hold_line_fill(li, 0);
      wait_idle();
      expect_read(REG_ECC_INJECT, 0);
      expect_waiting(head, 24'h00000C, what);
      for (int k = 0; k < 2; k++)
        expect_attached(readers[k], 1, what);

      // Look the line up again and compare the counters
      if (variant == 1 || variant == 3) begin
        if (variant == 1)
          model.lose_line(model.line_address[li]);
        drop_copies(li);
        run_request(4, OP_READ_UNIQUE, li);
        expect_read(REG_ECC_UNCORRECTABLE, 1);
        expect_read(REG_ECC_CORRECTED, 0);
        expect_read(REG_ERR_STATUS, 32'h1);
      end else begin
        prove_sharers(li, 24'h00000E, 4, what);
        expect_read(REG_ECC_CORRECTED, 1);
        expect_read(REG_ECC_UNCORRECTABLE, 0);
        expect_read(REG_ERR_STATUS, 32'h2);
      end
      expect_write(REG_ECC_CORRECTED, 0, 0, 0);
      expect_write(REG_ECC_UNCORRECTABLE, 0, 0, 0);
      expect_write(REG_ERR_STATUS, 32'h3, 0, 0);
    end
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Hot lines that many clusters read, so that readers attach under traffic
  function automatic void attach_traffic(int fill);
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 8; s++)
        for (int o = 0; o < 3; o++)
          gen_pool.push_back(home(b, 130 + s, 41 + o));
    gen_max_outstanding = 3;
    gen_read_shared = 80;
    gen_read_unique = 5;
    fill_delay = fill;
    gen_active = 1;
  endfunction

  // Misses with held fills and two readers each, sent where they must attach
  task automatic attach_held(int bank, int set, int first, output int lines[$]);
    lines.delete();
    for (int k = 0; k < 3; k++) begin
      int li;
      int id;
      li = home((bank + k) % 2, set + k, 40);
      lines.push_back(li);
      hold_line_fill(li, 1);
      send_request(first + 3 * k, OP_READ_SHARED, li, id);
    end
    foreach (lines[k])
      wait_line_read(lines[k]);
    wait_cycles(6);
    foreach (lines[k]) begin
      int id;
      send_request(first + 3 * k + 1, OP_READ_SHARED, lines[k], id);
      send_request(first + 3 * k + 2, OP_READ_SHARED, lines[k], id);
    end
    wait_cycles(20);
  endtask

  // Core reset taken like the chip's, with the mesh stop and the clusters' coherent state
  task automatic chip_core_reset(output response_t late[$]);
    core_reset_assert();
    abandon_core(late);
  endtask

  // Drop what the mesh stop and the clusters hold for the core, keeping the responses in flight as late ones
  task automatic abandon_core(output response_t late[$]);
    late.delete();
    foreach (responses[k]) begin
      responses[k].kind = KIND_STALE;
      responses[k].ready = 0;
      late.push_back(responses[k]);
    end
    responses.delete();
    for (int ch = 0; ch < 4; ch++) begin
      credits_pending[ch] = 0;
      out_used[ch] = 0;
      credit_hold[ch] = 0;
    end
    credit_due.delete();
    send_q.delete();
    routed_expect.delete();
    model.core_reset();
    lookups_base = model.looked_up;
    clear_clusters();
    for (int li = 0; li < MAX_LINES; li++) begin
      golden[li] = memory_data[li];
      hold_line_fill(li, 0);
    end
    expected_epoch = (expected_epoch + 1) % EPOCHS;
  endtask

  // Attach again to lines whose entries had readers before a reset
  task automatic attach_again(int lines[$], int first, string what);
    foreach (lines[k]) begin
      int head;
      int reader;
      hold_line_fill(lines[k], 1);
      send_request(first + k, OP_READ_SHARED, lines[k], head);
      wait_line_read(lines[k]);
      wait_cycles(6);
      send_request((first + k + 12) % CLUSTERS, OP_READ_SHARED, lines[k], reader);
      wait_cycles(10);
      hold_line_fill(lines[k], 0);
      wait_idle();
      expect_attached(reader, 1, what);
      expect_waiting(head, 24'h1 << ((first + k + 12) % CLUSTERS), what);
    end
  endtask

  // Core reset alone with readers attached in mid-traffic
  task automatic test_b0_core_reset();
    int stale_before;
    int lines[$];
    response_t late[$];
    int value;
    bit err;
    $display("[bench] b0_core_reset: traffic on hot lines with slow fills");
    attach_traffic(120);
    wait_cycles(2000);
    gen_active = 0;
    attach_held(0, 140, 0, lines);
    $display("[bench] b0_core_reset: asserting rst_n with %0d requests in flight, %0d readers attached so far",
             model.outstanding(), model.attached_count);
    chip_core_reset(late);
    stale_before = stale_sent;
    ring_access(0, REG_STATUS, 0, value, err);
    if (!err)
      fail("b0_core_reset: a ring read during the core reset has no error flag");
    wait_cycles(20);
    core_reset_release();
    check_reset_credits();

    // Send the late responses, fills of entries with attached readers among them
    foreach (late[k])
      responses.push_back(late[k]);
    $display("[bench] b0_core_reset: %0d late responses sent after the reset", late.size());
    attach_again(lines, 4, "after the core reset");
    fill_delay = 32;
    wait_idle();
    check_counters(0, 0, stale_sent - stale_before, 0, 0, stale_sent > stale_before ? 32'h4 : 0);
    if (stale_sent == stale_before)
      fail("b0_core_reset: no response was in flight at the reset, so the late case did not run");
    finish_checks();
  endtask

  // Ring reset alone with readers attached in mid-traffic
  task automatic test_b0_ring_reset();
    int lines[$];
    int value;
    bit err;
    int attached_before;
    expect_write(REG_WAY_MASK, 32'h3C, 0, 32'h3C);
    model.set_way_mask(8'h3C);
    attach_traffic(60);
    wait_cycles(1000);
    attach_held(1, 150, 3, lines);
    attached_before = model.attached_count;
    $display("[bench] b0_ring_reset: asserting ring_rst_n during an access with readers attached");
    fork
      ring_access(0, REG_LOOKUPS, 0, value, err);
      begin
        repeat (4) @(ring_cycle_done);
        #1.7;
        ring_rst_n = 1'b0;
        ring_reset_active = 1'b1;
        ring_reset_cycle = ring_cycle;
        ring_aborted = 1;
      end
    join
    repeat (20) @(ring_cycle_done);
    ring_rst_n = 1'b1;
    @(ring_cycle_done);
    ring_reset_active = 1'b0;
    ring_reply_wait = 0;
    expect_read(REG_WAY_MASK, 32'h3C);
    foreach (lines[k])
      hold_line_fill(lines[k], 0);
    wait_cycles(300);
    gen_active = 0;
    wait_idle();
    foreach (lines[k]) begin
      int id;
      id = -1;
      for (int r = 0; r < model.request_count; r++) begin
        if (model.requests[r].line == lines[k] && model.requests[r].attached)
          id = r;
      end
      if (id < 0)
        fail($sformatf("b0_ring_reset: no reader of line 0x%010h attached across the ring reset",
                       model.line_address[lines[k]]));
    end
    $display("[bench] b0_ring_reset: %0d readers attached during the run", model.attached_count - attached_before);
    expect_write(REG_WAY_MASK, 32'hF0, 0, 32'hF0);
    model.set_way_mask(8'hF0);
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Accesses in the first cycle after each reset
  task automatic test_b0_after_reset();
    int lines[$];
    response_t late[$];
    int first;
    int second;
    int third;
    int head;
    int reader;
    int line_a;
    int line_b;
    int stale_before;

    // Core reset with readers attached, then a miss and a reader in the first two request slots
    $display("[bench] b0_after_reset: requests in the first cycles after a core reset");
    attach_held(0, 160, 0, lines);
    chip_core_reset(late);
    stale_before = stale_sent;
    wait_cycles(20);
    line_a = home(0, 170, 40);
    line_b = home(1, 171, 40);
    hold_line_fill(line_a, 1);
    hold_line_fill(line_b, 1);
    void'(request_line(1, OP_READ_SHARED, line_a));
    void'(request_line(2, OP_READ_SHARED, line_a));
    void'(request_line(3, OP_READ_SHARED, line_b));
    foreach (late[k]) begin
      if (late[k].flit[1:0] == 2'(RSP_FILL))
        responses.push_back(late[k]);
    end
    core_reset_release();
    check_reset_credits();
    first = model.request_count - 3;
    second = model.request_count - 2;
    third = model.request_count - 1;
    if (model.requests[first].arrival != req_credit_cycles[0] + 1)
      fail($sformatf("b0_after_reset: the first request went %0d cycles after the first request credit",
                     model.requests[first].arrival - req_credit_cycles[0]));
    wait_line_read(line_b);
    wait_cycles(6);
    send_request(4, OP_READ_SHARED, line_b, reader);
    send_request(5, OP_READ_SHARED, line_a, head);
    wait_cycles(10);
    hold_line_fill(line_a, 0);
    hold_line_fill(line_b, 0);
    wait_idle();
    expect_attached(second, 0, "read-shared one cycle behind the first request after the core reset");
    expect_attached(head, 0, "read-shared behind a deferred one after the core reset");
    expect_attached(reader, 1, "read-shared attaching to the third request after the core reset");
    expect_waiting(third, 24'h000010, "third request after the core reset");

    // Ring reset with readers attached, then a ring access in its first cycle
    $display("[bench] b0_after_reset: ring access in the first ring cycle after a ring reset");
    attach_held(1, 175, 10, lines);
    @(ring_cycle_done);
    #1.7;
    ring_rst_n = 1'b0;
    ring_reset_active = 1'b1;
    ring_reset_cycle = ring_cycle;
    repeat (10) @(ring_cycle_done);
    ring_rst_n = 1'b1;
    @(ring_cycle_done);
    ring_reset_active = 1'b0;
    expect_write(REG_WAY_MASK, 32'h0F, 0, 32'h0F);
    model.set_way_mask(8'h0F);
    foreach (lines[k])
      hold_line_fill(lines[k], 0);
    wait_idle();
    foreach (lines[k]) begin
      int id;
      id = -1;
      for (int r = 0; r < model.request_count; r++) begin
        if (model.requests[r].line == lines[k] && model.requests[r].attached && model.requests[r].done)
          id = r;
      end
      if (id < 0)
        fail("b0_after_reset: the attached readers did not survive the ring reset");
    end
    expect_write(REG_WAY_MASK, 32'hF0, 0, 32'hF0);
    model.set_way_mask(8'hF0);
    check_counters(0, 0, stale_sent - stale_before, 0, 0, stale_sent > stale_before ? 32'h4 : 0);
    finish_checks();
  endtask

  // Wait for a group of requests, ending the run when they do not all complete
  task automatic wait_group(int first, int count, string what, int limit);
    int done;
    for (int t = 0; t <= limit; t++) begin
      done = 0;
      for (int id = first; id < model.request_count; id++)
        done += model.requests[id].done;
      if (done == count) begin
        $display("[bench] %s: all %0d completed within %0d cycles", what, count, t);
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("%s: %0d of %0d requests are still in flight after %0d cycles", what, count - done, count,
                   limit));
    finish_run();
  endtask

  // Clear every counter and the error status, so that a test can follow another one of a list
  task automatic clear_counters();
    wait_idle();
    expect_write(REG_ECC_CORRECTED, 0, 0, 0);
    expect_write(REG_ECC_UNCORRECTABLE, 0, 0, 0);
    expect_write(REG_DROPPED_RESPONSES, 0, 0, 0);
    expect_write(REG_CREDIT_ERRORS, 0, 0, 0);
    expect_write(REG_BAD_REQUESTS, 0, 0, 0);
    expect_write(REG_LOOKUPS, 0, 0, 0);
    expect_write(REG_ERR_STATUS, 32'h1F, 0, 0);
    lookups_base = model.looked_up;
  endtask

  // Misses from many clusters into one full share
  task automatic test_full_set();
    int first;
    int count;
    clear_counters();

    // Send as many misses as the tracker has entries, three from each of twelve clusters
    $display("[bench] full_set: CPU share of bank 0 set 180 full, then %0d misses from twelve clusters",
             tracker_depth);
    for (int k = 0; k < 4; k++)
      void'(request_line(k, OP_READ_SHARED, home(0, 180, k)));
    wait_idle();
    first = model.request_count;
    for (int k = 0; k < tracker_depth; k++)
      void'(request_line(k % 12, OP_READ_SHARED, home(0, 180, 4 + k)));
    wait_group(first, tracker_depth, "full_set: misses into the full share of bank 0 set 180", 20000);
    wait_idle();

    // Request 14 further lines from 21 clusters each, a CPU cluster first on every line
    count = 14 * 21;
    $display("[bench] full_set: CPU share of bank 1 set 181 full, then 14 lines read by 21 clusters each");
    for (int k = 0; k < 4; k++)
      void'(request_line(4 + k, OP_READ_SHARED, home(1, 181, k)));
    wait_idle();
    first = model.request_count;
    for (int rank = 0; rank < 21; rank++)
      for (int k = 0; k < 14; k++)
        void'(request_line((k + rank) % CLUSTERS, OP_READ_SHARED, home(1, 181, 4 + k)));
    wait_group(first, count, "full_set: read-shareds of 14 lines of bank 1 set 181", 20000);
    wait_idle();
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Queue one hit to the lines of a full share, leaving each line at least two sharers
  function automatic bit queue_hit(int lines[$]);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int li;
      int start;
      int staying;
      li = lines[random_below(lines.size())];
      start = random_below(CLUSTERS);
      staying = 0;
      for (int c = 0; c < CLUSTERS; c++)
        staying += cluster_state[c][li] != CL_INVALID && !cluster_evicting[c][li];

      // Evict from a holder or read from a cluster that holds nothing
      if (staying >= 3 && random_below(2) == 0) begin
        for (int k = 0; k < CLUSTERS; k++) begin
          int c;
          c = (start + k) % CLUSTERS;
          if (cluster_state[c][li] != CL_INVALID && !cluster_busy[c][li])
            return request_line(c, OP_EVICT, li);
        end
      end
      for (int k = 0; k < CLUSTERS; k++) begin
        int c;
        c = (start + k) % CLUSTERS;
        if (cluster_state[c][li] == CL_INVALID && !cluster_busy[c][li])
          return request_line(c, OP_READ_SHARED, li);
      end
    end
    return 0;
  endfunction

  // One phase of hits against a miss that needs a valid victim
  // The miss is sent in the given read slot of its bank, and the hits follow every period cycles from the offset
  // on, until the miss sends its first flit or the bound has passed.
  task automatic starve_phase(int phase, int period, int offset, int parity, int bound, output int waited);
    int bank;
    int set;
    int lines[$];
    int requester;
    int id;
    int hits;
    string what;
    bank = (phase / 2) % 2;
    set = 182 + phase;
    what = $sformatf("phase %0d (bank %0d, read slot %0d, a hit every %0d cycles from cycle %0d)", phase, bank,
                     parity, period, offset + 1);

    // Fill the CPU share with four lines of three sharers each
    for (int k = 0; k < 4; k++) begin
      lines.push_back(home(bank, set, k));
      share_line(lines[k], 3 * k, 3);
    end

    // Send the miss, then the hits
    requester = 12 + phase % 4;
    if ((cycle + 1 + bank) % 2 != parity)
      wait_cycles(1);
    id = model.request_count;
    void'(request_line(requester, OP_READ_SHARED, home(bank, set, 4)));
    hits = 0;
    for (int t = 0; t <= bound && !model.requests[id].started; t++) begin
      if (t >= offset && (t - offset) % period == 0)
        hits += queue_hit(lines);
      wait_cycles(1);
    end

    // Judge the wait for the first flit
    waited = model.requests[id].started ? int'(model.requests[id].start_cycle - model.requests[id].arrival) : -1;
    if (waited < 0 || waited > bound)
      fail($sformatf("starve: %s: the read-shared miss of cluster %0d to line 0x%010h sent no flit within %0d cycles while %0d hits to its set were sent",
                     what, requester, model.line_address[home(bank, set, 4)], bound, hits));
    else
      $display("[bench] starve: %s: first flit of the miss after %0d cycles, %0d hits sent", what, waited, hits);
    wait_idle();
  endtask

  // Miss that needs a valid victim while the other lines of its set are hit
  task automatic test_starve();
    int periods[2];
    int bound;
    int phase;
    int longest;
    int starved;
    clear_counters();
    periods = '{3, 4};
    bound = 200;
    phase = 0;
    longest = 0;
    starved = 0;
    $display("[bench] starve: bound %0d cycles to the first flit of a miss into a full share that is being hit", bound);
    for (int p = 0; p < 2; p++) begin
      for (int offset = 0; offset < periods[p]; offset++) begin
        for (int parity = 0; parity < 2; parity++) begin
          int waited;
          starve_phase(phase, periods[p], offset, parity, bound, waited);
          if (waited < 0 || waited > bound)
            starved++;
          else if (waited > longest)
            longest = waited;
          phase++;
        end
      end
    end
    $display("[bench] starve: %0d of %0d phases served the miss within %0d cycles, the longest wait was %0d cycles",
             phase - starved, phase, bound, longest);
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask

  // Late fill from before four core resets
  task automatic test_epoch_wrap();
    response_t late[$];
    response_t old_fill;
    bit have_fill;
    bit found;
    int li;
    int id;
    int entry;
    bit generation;
    int old_epoch;
    int stale_before;

    // Hold the fill of one read-shared miss
    li = home(0, 196, 0);
    hold_line_fill(li, 1);
    send_request(1, OP_READ_SHARED, li, id);
    wait_line_read(li);
    entry = model.requests[id].entry;
    generation = model.requests[id].generation;
    old_epoch = expected_epoch;
    $display("[bench] epoch_wrap: miss in entry %0d generation %0d at epoch %0d, its fill held", entry, generation,
             old_epoch);

    // Reset the core alone four times, each time through the sweep
    have_fill = 0;
    for (int k = 0; k < 4; k++) begin
      chip_core_reset(late);
      foreach (late[j]) begin
        if (late[j].flit[1:0] == 2'(RSP_FILL) && late[j].request_id == id) begin
          old_fill = late[j];
          have_fill = 1;
        end
      end
      wait_cycles(3);
      core_reset_release();
      check_reset_credits();
      $display("[bench] epoch_wrap: core reset %0d released, epoch %0d", k + 1, expected_epoch);
    end
    expect_read(REG_STATUS, 1 | (expected_epoch << 1));
    if (!have_fill) begin
      fail("epoch_wrap: the held fill acknowledgment was not in flight at the first core reset");
      return;
    end

    // Send misses until one takes the held entry and generation again
    found = 0;
    for (int k = 0; k < 2 * tracker_depth && !found; k++) begin
      li = home(k % 2, 197 + k / 2, 0);
      hold_line_fill(li, 1);
      send_request(2 + k % 12, OP_READ_SHARED, li, id);
      wait_line_read(li);
      if (model.requests[id].entry == entry && model.requests[id].generation == generation)
        found = 1;
      else begin
        hold_line_fill(li, 0);
        wait_idle();
      end
    end
    if (!found) begin
      fail($sformatf("epoch_wrap: no miss took entry %0d generation %0d again", entry, generation));
      return;
    end
    $display("[bench] epoch_wrap: miss of line 0x%010h in entry %0d generation %0d at epoch %0d, sending the fill of epoch %0d",
             model.line_address[li], entry, generation, expected_epoch, old_epoch);

    // Send the late fill while the new miss still waits for its own
    stale_before = stale_sent;
    old_fill.ready = 0;
    old_fill.kind = KIND_STALE;
    responses.push_back(old_fill);
    wait_cycles(100);
    if (stale_sent == stale_before)
      fail("epoch_wrap: the late fill acknowledgment was never sent");
    if (model.requests[id].done)
      fail($sformatf("epoch_wrap: the read-shared of line 0x%010h completed before its own fill acknowledgment, after the fill of epoch %0d",
                     model.line_address[li], old_epoch));
    else
      $display("[bench] epoch_wrap: the late fill was dropped and the miss still waits");

    // Release the miss's own fill
    hold_line_fill(li, 0);
    wait_idle();
    check_counters(0, 0, stale_sent - stale_before, 0, 0, 32'h4);
    finish_checks();
  endtask

`ifdef COUCAL_RING_PROBE
  // Ring node probes
  // This run reaches inside the ring node, because a zero-delay simulation cannot let the node's flip-flops
  // resolve one core-reset assertion differently. The probe build alone holds it, since the sign-off bench may
  // not reach inside the design and the netlists do not keep these names.
  localparam logic [2:0] NODE_ACCESS = 3'd2;
  localparam real SPLIT_LEAD_NS = 0.020;
  localparam real SPLIT_WINDOW_NS = 0.050;

  // Assert rst_n alone just before the edge that follows the node's entry into its access phase
  // The request flip-flop would take 1 at that edge with the core still ready. Where the core-ready input fell
  // between ring edges, that flip-flop may resolve so while the state register sees the reset, and the run
  // deposits that outcome for one edge.
  task automatic split_core_reset(output bit deposited);
    realtime edge_time;
    bit entered;
    logic ready_early;
    logic ready_late;
    response_t late[$];
    deposited = 0;

    // Find the edge that enters the access phase
    entered = 0;
    for (int k = 0; k < 40 && !entered; k++) begin
      @(posedge ring_clk);
      edge_time = $realtime;
      #0.001;
      entered = dut.u_ring.state == NODE_ACCESS && dut.u_ring.request_q == 1'b0;
    end
    if (!entered) begin
      fail("ring_split: the ring node never entered its access phase");
      return;
    end

    // Assert the core reset just before the next edge, sampling the core-ready input around it
    #(edge_time + RING_PERIOD_NS - SPLIT_WINDOW_NS - $realtime);
    ready_early = dut.u_ring.core_ready;
    if (ready_early !== 1'b1)
      fail("ring_split: the node's core-ready input is low before the core reset");
    #(SPLIT_WINDOW_NS - SPLIT_LEAD_NS);
    core_assert_now();
    abandon_core(late);

    // Skip the quiet-port check at the next core edge, which may come a few picoseconds after the assertion
    core_reset_cycle = cycle + 1;
    #(SPLIT_LEAD_NS - 0.001);
    ready_late = dut.u_ring.core_ready;
    @(posedge ring_clk);

    // Deposit the ready core's request value where the input changed between edges
    // The simulator gives a released variable its driven value back at once, so the force stands in for the deposit
    // until the node assigns the flip-flop again, at its next edge in the access phase or in a ring reset.
    if (ready_early !== ready_late) begin
      #0.001;
      force dut.u_ring.request_q = 1'b1;
      deposited = 1;
      fork
        begin
          logic [2:0] state_before;
          do begin
            state_before = dut.u_ring.state;
            @(posedge ring_clk);
            #0.001;
          end while (state_before != NODE_ACCESS && ring_rst_n && !finished);
          release dut.u_ring.request_q;
        end
      join_none
    end else begin
      #0.001;
    end
    if (dut.u_ring.core_ready !== 1'b0)
      fail("ring_split: the node's core-ready input is still high one ring edge after the core reset");
  endtask

  // Core reset just before a ring edge during an access, then the next access
  task automatic test_ring_split();
    int value;
    bit err;
    bit deposited;
    for (int round = 0; round < 2; round++) begin
      bit write;
      string access;
      write = round == 0;
      access = "STATUS read";
      if (write)
        access = "WAY_MASK write";
      $display("[bench] ring_split: rst_n asserted %0.0f ps before a ring edge in the access phase of a %s",
               SPLIT_LEAD_NS * 1000.0, access);
      wait_idle();
      fork
        ring_access(write, write ? REG_WAY_MASK : REG_STATUS, 32'h3C, value, err);
        split_core_reset(deposited);
      join
      if (deposited)
        $display("[bench] ring_split: core-ready input fell within %0.0f ps before the edge, request flip-flop deposited at 1",
                 SPLIT_WINDOW_NS * 1000.0);
      else
        $display("[bench] ring_split: core-ready input changed only at ring edges, nothing deposited");
      if (!err)
        fail($sformatf("ring_split: the %s that the core reset interrupted replies 0x%08h without the error flag",
                       access, value));
      wait_cycles(20);
      core_reset_release();
      check_reset_credits();

      // Write and read back the way mask, then use the core
      $display("[bench] ring_split: way mask written and read back after the core reset");
      expect_write(REG_WAY_MASK, 32'h0F, 0, 32'h0F);
      model.set_way_mask(8'h0F);
      expect_read(REG_WAY_MASK, 32'h0F);
      share_line(home(round, 176, 0), 16, 3);
      expect_write(REG_WAY_MASK, 32'hF0, 0, 32'hF0);
      model.set_way_mask(8'hF0);
      expect_read(REG_STATUS, 1 | (expected_epoch << 1));
    end
    check_counters(0, 0, 0, 0, 0, 0);
    finish_checks();
  endtask
`endif

  // Run the test named by the plusargs
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slice=%d", slice));
    void'($value$plusargs("trace_line=%h", trace_line));
    void'($value$plusargs("latency_bound=%d", latency_bound));
    trace_set = $test$plusargs("trace_set");
    if (slice < 0 || slice > 23)
      slice = 5;
    slice_id = 5'(slice);
    prng_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    model = new(slice);
    model.read_combine = READ_COMBINE;
    init_bench();
    $display("[bench] test %s, seed %0d, slice %0d, clock period %0.3f ns", test_name, seed, slice, period_ns);
    startup();
    lookups_base = model.looked_up;

    // Run each test of a comma-separated list on the same slice, in order
    begin
      int first;
      first = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          test_list.push_back(test_name.substr(first, k - 1));
          first = k + 1;
        end
      end
    end
    foreach (test_list[k]) begin
      if (k > 0)
        restore_defaults();
      $display("[bench] running %s", test_list[k]);
      run_test(test_list[k]);
    end
    finish_run();
  end

  // Put the bench's traffic settings back between the tests of a list
  function automatic void restore_defaults();
    gen_active = 0;
    gen_pool.delete();
    gen_max_outstanding = 8;
    gen_read_shared = 55;
    gen_read_unique = 15;
    cl_gen_rate = 0;
    fill_delay = 32;
    snoop_delay = 16;
    cmp_delay = 1;
    credit_delay = 2;
    data_lag = 0;
    write_percent = 50;
    hold_fill = 0;
    hold_eviction_acks = 0;
    dirty_sharers = 0;
    for (int ch = 0; ch < 4; ch++)
      credit_hold[ch] = 0;
  endfunction

  task automatic run_test(string name);
    if (name.substr(0, 2) == "b0_" && !READ_COMBINE) begin
      fail($sformatf("test %s needs read combining (COUCAL_READ_COMBINE)", name));
      return;
    end
    case (name)
      "workload": test_workload();
      "conflict": test_conflict();
      "victims": test_victims();
      "ecc": test_ecc();
      "credits": test_credits();
      "selector": test_selector();
      "latency": test_latency();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ordering": test_ordering();
      "random": test_random();
      "b0_attach": test_b0_attach();
      "b0_attach_window": test_b0_attach_window();
      "b0_many_readers": test_b0_many_readers();
      "b0_unique_while_attached": test_b0_unique_while_attached();
      "b0_evict_while_attached": test_b0_evict_while_attached();
      "b0_own_evict": test_b0_own_evict();
      "b0_core_reset": test_b0_core_reset();
      "b0_ring_reset": test_b0_ring_reset();
      "b0_after_reset": test_b0_after_reset();
      "b0_order": test_b0_order();
      "b0_pass_ecc": test_b0_pass_ecc();
      "full_set": test_full_set();
      "starve": test_starve();
      "epoch_wrap": test_epoch_wrap();
`ifdef COUCAL_RING_PROBE
      "ring_split": test_ring_split();
`else
      "ring_split": fail("test ring_split needs the ring node probes (COUCAL_RING_PROBE)");
`endif
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
