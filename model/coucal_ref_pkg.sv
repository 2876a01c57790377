// Coucal-HA reference model
`timescale 1ns/1ps
package coucal_ref_pkg;

  // Sizes
  localparam int CLUSTERS = 24;
  localparam int EVICTION_ENTRIES = 8;
  localparam int OUT_CREDITS = 4;
  localparam int IN_CREDITS = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int MAX_LINES = 8192;
  localparam int MAX_REQUESTS = 65536;
  localparam int EPOCHS = 65536;

  // Request opcodes
  localparam int OP_READ_SHARED = 0;
  localparam int OP_READ_UNIQUE = 1;
  localparam int OP_EVICT = 2;

  // Snoop opcodes
  localparam int SNP_SHARE = 0;
  localparam int SNP_INVALIDATE = 1;
  localparam int SNP_INVALIDATE_FORWARD = 2;
  localparam int SNP_BACK_INVALIDATE = 3;

  // Response opcodes
  localparam int RSP_CLEAN = 0;
  localparam int RSP_DIRTY = 1;
  localparam int RSP_FILL = 2;

  // Completion opcodes
  localparam int CMP_GRANT_SHARED = 0;
  localparam int CMP_GRANT_EXCLUSIVE = 1;
  localparam int CMP_EVICT_DONE = 2;

  // Memory opcodes
  localparam int MEM_READ = 0;
  localparam int MEM_WRITE = 1;

  // Directory states
  localparam int DIR_INVALID = 0;
  localparam int DIR_SHARED = 1;
  localparam int DIR_EXCLUSIVE = 2;

  // Register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_WAY_MASK = 'h04;
  localparam int REG_ECC_INJECT = 'h08;
  localparam int REG_ERR_STATUS = 'h0C;
  localparam int REG_ECC_CORRECTED = 'h10;
  localparam int REG_ECC_UNCORRECTABLE = 'h14;
  localparam int REG_DROPPED_RESPONSES = 'h18;
  localparam int REG_CREDIT_ERRORS = 'h1C;
  localparam int REG_LOOKUPS = 'h20;
  localparam int REG_STATUS = 'h24;
  localparam int REG_BAD_REQUESTS = 'h28;

  // Error status bits
  localparam int ERR_UNCORRECTABLE = 0;
  localparam int ERR_CORRECTED = 1;
  localparam int ERR_DROPPED = 2;
  localparam int ERR_CREDIT = 3;
  localparam int ERR_BAD_REQUEST = 4;

  function automatic string op_name(int op);
    case (op)
      OP_READ_SHARED: return "read-shared";
      OP_READ_UNIQUE: return "read-unique";
      OP_EVICT: return "evict";
      default: return "reserved";
    endcase
  endfunction

  function automatic string snoop_name(int op);
    case (op)
      SNP_SHARE: return "snoop-share";
      SNP_INVALIDATE: return "snoop-invalidate";
      SNP_INVALIDATE_FORWARD: return "snoop-invalidate-forward";
      default: return "back-invalidate";
    endcase
  endfunction

  // Build a request flit
  function automatic logic [95:0] request_flit(int op, bit dirty, bit gpu, int requester, int txn, int destination,
                                               longint pa);
    logic [95:0] flit;
    flit = '0;
    flit[1:0] = op[1:0];
    flit[2] = dirty;
    flit[3] = gpu;
    flit[8:4] = requester[4:0];
    flit[16:9] = txn[7:0];
    flit[21:17] = destination[4:0];
    flit[65:22] = pa[43:0];
    return flit;
  endfunction

  // Build a response flit
  function automatic logic [31:0] response_flit(int op, int responder, bit eviction, int entry, bit generation,
                                                int epoch);
    logic [31:0] flit;
    flit = '0;
    flit[1:0] = op[1:0];
    flit[6:2] = responder[4:0];
    flit[7] = eviction;
    flit[13:8] = entry[5:0];
    flit[14] = generation;
    flit[16:15] = epoch[1:0];
    flit[30:17] = epoch[15:2];
    return flit;
  endfunction

  // Take the bank and set of a line
  function automatic int line_bank_set(longint line);
    return int'(line[11:3]);
  endfunction

  // Build the line homed at a slice from bank, set and a tag ordinal
  function automatic longint home_line(int slice, int bank, int set, int ordinal);
    longint q;
    longint line;
    int need;
    need = slice / 8;
    q = (longint'(ordinal) * 3) * 512 + longint'(set) * 2 + longint'(bank);
    while ((q % 3) != need)
      q += 512;
    line = (q << 3) | longint'(slice % 8);
    return line;
  endfunction

  // Ways of one share of the way mask
  function automatic logic [7:0] share_ways(bit gpu, logic [7:0] mask);
    return gpu ? mask : ~mask;
  endfunction

  typedef struct {
    int line;
    int cluster;
    int op;
    bit dirty;
    bit gpu;
    int txn;
    int write_version;
    longint arrival;
    int next;
    bit started;
    bit done;
    bit miss;
    int snoop_op;
    logic [23:0] snoop_todo;
    logic [23:0] ack_todo;
    int last_target;
    bit read_expected;
    bit read_seen;
    bit fill_todo;
    int completion_op;
    int entry;
    bit generation;
    bit entry_known;
    int writes_todo;
    longint start_cycle;
    longint last_flit;
    bit data_expected;
    bit emptied;
    bit combinable;
    bit attached;
    bit duplicate;
    bit matched;
    longint match_cycle;
    longint head_since;
    longint read_cycle;
    bit fill_accepted;
    longint fill_accept;
    logic [23:0] waiting;
    int forward_version;
  } request_t;

  typedef struct {
    int line;
    int cluster;
    int version;
    int owner;
  } write_t;

  class coucal_ref_model;

    int slice;
    int depth;
    int epoch;
    logic [7:0] way_mask;
    string errors[$];
    longint lookups;
    longint looked_up;
    longint attached_count;
    bit read_combine;

    // Line registry
    int line_count;
    longint line_address[];
    int index_of[longint];

    // Directory per line
    int state[];
    logic [23:0] sharers[];
    bit installed_gpu[];
    logic [7:0] installed_mask[];
    bit ever_valid[];

    // Per-line request lists in arrival order
    int head[];
    int tail[];

    // Back-invalidation per line
    bit evicting[];
    logic [23:0] eviction_todo[];
    logic [23:0] eviction_acks[];
    int eviction_last[];
    int eviction_entry[];
    bit eviction_generation[];
    int eviction_writes[];
    int active_evictions;
    int eviction_owner[EVICTION_ENTRIES];
    longint evictions_seen;

    // Requests
    request_t requests[];
    int request_count;
    int txn_owner[CLUSTERS][256];
    int entry_owner[64];
    int active_ids[$];

    // Sets
    int set_count[512][2];
    int set_owed[512][2];
    int set_prepaid[512][2];
    int set_optional[512][2];
    int set_busy[512];
    int set_foreign[512];

    // Expected memory writes
    write_t writes[$];

    // Completions sent to each cluster
    int completions_to[CLUSTERS];

    function new(int slice_number);
      slice = slice_number;
      depth = 48;
      epoch = 1;
      way_mask = 8'hF0;
      line_count = 0;
      line_address = new[MAX_LINES];
      state = new[MAX_LINES];
      sharers = new[MAX_LINES];
      installed_gpu = new[MAX_LINES];
      installed_mask = new[MAX_LINES];
      ever_valid = new[MAX_LINES];
      head = new[MAX_LINES];
      tail = new[MAX_LINES];
      evicting = new[MAX_LINES];
      eviction_todo = new[MAX_LINES];
      eviction_acks = new[MAX_LINES];
      eviction_last = new[MAX_LINES];
      eviction_entry = new[MAX_LINES];
      eviction_generation = new[MAX_LINES];
      eviction_writes = new[MAX_LINES];
      requests = new[MAX_REQUESTS];
      request_count = 0;
      lookups = 0;
      looked_up = 0;
      attached_count = 0;
      read_combine = 0;
      evictions_seen = 0;
      clear_state();
    endfunction

    // Forget every transaction and directory entry
    function void clear_state();
      for (int i = 0; i < MAX_LINES; i++) begin
        state[i] = DIR_INVALID;
        sharers[i] = '0;
        installed_gpu[i] = 0;
        installed_mask[i] = 8'hF0;
        head[i] = -1;
        tail[i] = -1;
        evicting[i] = 0;
        eviction_todo[i] = '0;
        eviction_acks[i] = '0;
        eviction_last[i] = -1;
        eviction_entry[i] = 0;
        eviction_generation[i] = 0;
        eviction_writes[i] = 0;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int t = 0; t < 256; t++)
          txn_owner[c][t] = -1;
        completions_to[c] = 0;
      end
      for (int e = 0; e < 64; e++)
        entry_owner[e] = -1;
      for (int e = 0; e < EVICTION_ENTRIES; e++)
        eviction_owner[e] = -1;
      for (int s = 0; s < 512; s++) begin
        for (int g = 0; g < 2; g++) begin
          set_count[s][g] = 0;
          set_owed[s][g] = 0;
          set_prepaid[s][g] = 0;
          set_optional[s][g] = 0;
        end
        set_busy[s] = 0;
        set_foreign[s] = 0;
      end
      active_ids.delete();
      writes.delete();
      active_evictions = 0;
    endfunction

    // Apply a core reset alone
    function void core_reset();
      way_mask = 8'hF0;
      clear_state();
      epoch = (epoch + 1) % EPOCHS;
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    function int index(longint line);
      if (index_of.exists(line))
        return index_of[line];
      if (line_count >= MAX_LINES) begin
        error("reference model line table is full");
        return 0;
      end
      index_of[line] = line_count;
      line_address[line_count] = line;
      ever_valid[line_count] = 0;
      line_count++;
      return line_count - 1;
    endfunction

    function int known(longint line);
      if (index_of.exists(line))
        return index_of[line];
      return -1;
    endfunction

    function string line_text(int li);
      return $sformatf("line 0x%010h", line_address[li]);
    endfunction

    function int capacity(bit gpu);
      logic [7:0] ways;
      int n;
      ways = share_ways(gpu, way_mask);
      n = 0;
      for (int w = 0; w < 8; w++)
        n += int'(ways[w]);
      return n;
    endfunction

    // Register a request taken by the request channel
    function int add_request(longint line, int cluster, int op, bit dirty, bit gpu, int txn, int write_version,
                             longint cycle);
      int id;
      int li;
      int bs;
      li = index(line);
      if (request_count >= MAX_REQUESTS) begin
        error("reference model request table is full");
        return -1;
      end
      if (txn_owner[cluster][txn] >= 0) begin
        error($sformatf("bench sent transaction %0d of cluster %0d twice", txn, cluster));
        return -1;
      end
      id = request_count;
      request_count++;
      requests[id] = '{line: li, cluster: cluster, op: op, dirty: dirty, gpu: gpu, txn: txn,
                       write_version: write_version, arrival: cycle, next: -1, started: 0, done: 0, miss: 0,
                       snoop_op: 0, snoop_todo: '0, ack_todo: '0, last_target: -1, read_expected: 0,
                       read_seen: 0, fill_todo: 0, completion_op: 0, entry: 0, generation: 0,
                       entry_known: 0, writes_todo: 0, start_cycle: 0, last_flit: cycle, data_expected: 0,
                       emptied: 0, combinable: 0, attached: 0, duplicate: 0, matched: 0, match_cycle: 0,
                       head_since: cycle, read_cycle: 0, fill_accepted: 0, fill_accept: 0, waiting: '0, forward_version: 0};
      if (head[li] < 0)
        head[li] = id;
      else
        requests[tail[li]].next = id;
      tail[li] = id;
      txn_owner[cluster][txn] = id;
      bs = line_bank_set(line);
      set_busy[bs]++;
      active_ids.push_back(id);
      return id;
    endfunction

    // Decide the expected outputs of a request at its lookup
    function void start(int id, longint cycle);
      int li;
      int c;
      int owner;
      logic [23:0] mask_c;
      logic [23:0] others;
      li = requests[id].line;
      c = requests[id].cluster;
      mask_c = 24'(1) << c;
      if (evicting[li])
        error($sformatf("%s: %s of cluster %0d was looked up while the line was still being back-invalidated",
                        line_text(li), op_name(requests[id].op), c));
      requests[id].started = 1;
      requests[id].start_cycle = cycle;
      requests[id].snoop_todo = '0;
      requests[id].read_expected = 0;
      requests[id].data_expected = 0;
      case (requests[id].op)
        OP_READ_SHARED: begin
          if (state[li] == DIR_INVALID) begin
            install(id);
            requests[id].read_expected = 1;
            requests[id].completion_op = CMP_GRANT_SHARED;
            state[li] = DIR_SHARED;
            sharers[li] = mask_c;
          end else if (state[li] == DIR_SHARED) begin
            requests[id].read_expected = 1;
            requests[id].completion_op = CMP_GRANT_SHARED;
            sharers[li] |= mask_c;
          end else if (sharers[li] == mask_c) begin
            requests[id].completion_op = CMP_GRANT_EXCLUSIVE;
          end else begin
            requests[id].snoop_op = SNP_SHARE;
            requests[id].snoop_todo = sharers[li];
            requests[id].completion_op = CMP_GRANT_SHARED;
            state[li] = DIR_SHARED;
            sharers[li] |= mask_c;
          end
        end
        OP_READ_UNIQUE: begin
          if (state[li] == DIR_INVALID) begin
            install(id);
            requests[id].read_expected = 1;
            requests[id].completion_op = CMP_GRANT_EXCLUSIVE;
            state[li] = DIR_EXCLUSIVE;
            sharers[li] = mask_c;
          end else if (state[li] == DIR_SHARED) begin
            others = sharers[li] & ~mask_c;
            requests[id].snoop_op = SNP_INVALIDATE;
            requests[id].snoop_todo = others;
            requests[id].read_expected = (sharers[li] & mask_c) == '0;
            requests[id].completion_op = CMP_GRANT_EXCLUSIVE;
            state[li] = DIR_EXCLUSIVE;
            sharers[li] = mask_c;
          end else if (sharers[li] == mask_c) begin
            requests[id].completion_op = CMP_GRANT_EXCLUSIVE;
          end else begin
            requests[id].snoop_op = SNP_INVALIDATE_FORWARD;
            requests[id].snoop_todo = sharers[li];
            requests[id].completion_op = CMP_GRANT_EXCLUSIVE;
            state[li] = DIR_EXCLUSIVE;
            sharers[li] = mask_c;
          end
        end
        default: begin
          requests[id].completion_op = CMP_EVICT_DONE;
          if (state[li] != DIR_INVALID && (sharers[li] & mask_c) != '0) begin
            sharers[li] &= ~mask_c;
            if (sharers[li] == '0) begin
              state[li] = DIR_INVALID;
              requests[id].emptied = 1;
              remove_line(li);
            end else if (state[li] == DIR_EXCLUSIVE) begin
              error($sformatf("%s: reference model found an exclusive line with several sharers", line_text(li)));
            end
            if (requests[id].dirty) begin
              writes.push_back('{line: li, cluster: c, version: requests[id].write_version, owner: id});
              requests[id].writes_todo++;
            end
          end
        end
      endcase
      if (requests[id].read_expected || (requests[id].snoop_todo != '0 && (requests[id].snoop_op == SNP_SHARE ||
          requests[id].snoop_op == SNP_INVALIDATE_FORWARD)))
        requests[id].data_expected = requests[id].op != OP_EVICT;
      if (requests[id].snoop_todo == '0)
        requests[id].snoop_op = 0;

      // Open the entry to attached readers when it waits for nothing but its fill
      requests[id].combinable = read_combine && requests[id].op == OP_READ_SHARED && requests[id].read_expected &&
                                requests[id].snoop_todo == '0;
    endfunction

    // Count a line into its set and share
    function void install(int id);
      int li;
      int bs;
      li = requests[id].line;
      bs = line_bank_set(line_address[li]);
      requests[id].miss = 1;
      installed_gpu[li] = requests[id].gpu;
      installed_mask[li] = way_mask;
      ever_valid[li] = 1;
      set_count[bs][requests[id].gpu]++;
      if (set_prepaid[bs][requests[id].gpu] > 0)
        set_prepaid[bs][requests[id].gpu]--;
      else if (set_count[bs][requests[id].gpu] > capacity(requests[id].gpu))
        set_owed[bs][requests[id].gpu]++;
    endfunction

    // Count a line out of its set when its last sharer leaves.
    // A removal seen after a miss that overfilled the share may have come before or after that miss's loop, so
    // the victim becomes optional. So does one seen while a miss of the share is waiting.
    function void remove_line(int li);
      int bs;
      int g;
      bit miss_in_flight;
      bs = line_bank_set(line_address[li]);
      g = installed_gpu[li];
      uninstall(li);
      if (set_owed[bs][g] > 0) begin
        set_owed[bs][g]--;
        set_optional[bs][g]++;
        return;
      end
      miss_in_flight = 0;
      foreach (active_ids[k]) begin
        int id;
        id = active_ids[k];
        if (!requests[id].done && requests[id].op != OP_EVICT && requests[id].gpu == g &&
            line_bank_set(line_address[requests[id].line]) == bs)
          miss_in_flight = 1;
      end
      if (miss_in_flight)
        set_optional[bs][g]++;
    endfunction

    function void uninstall(int li);
      int bs;
      bs = line_bank_set(line_address[li]);
      set_count[bs][installed_gpu[li]]--;
      if (installed_mask[li] != way_mask)
        set_foreign[bs]--;
    endfunction

    // Drop a line whose directory way was rewritten as invalid
    function void lose_line(longint line);
      int li;
      li = index(line);
      if (state[li] != DIR_INVALID)
        remove_line(li);
      state[li] = DIR_INVALID;
      sharers[li] = '0;
    endfunction

    // Change the way mask, counting lines installed under another mask
    function void set_way_mask(logic [7:0] mask);
      way_mask = mask;
      for (int bs = 0; bs < 512; bs++)
        set_foreign[bs] = 0;
      for (int li = 0; li < line_count; li++) begin
        if (state[li] != DIR_INVALID && installed_mask[li] != way_mask)
          set_foreign[line_bank_set(line_address[li])]++;
      end
    endfunction

    // Describe the lines and counts of a set
    function string set_text(int bs);
      string text;
      text = $sformatf("CPU %0d owed %0d prepaid %0d optional %0d, GPU %0d owed %0d prepaid %0d optional %0d, lines",
                       set_count[bs][0], set_owed[bs][0], set_prepaid[bs][0], set_optional[bs][0], set_count[bs][1],
                       set_owed[bs][1], set_prepaid[bs][1], set_optional[bs][1]);
      for (int li = 0; li < line_count; li++) begin
        if (line_bank_set(line_address[li]) == bs && (state[li] != DIR_INVALID || evicting[li])) begin
          string share;
          share = "CPU";
          if (installed_gpu[li])
            share = "GPU";
          text = {text, $sformatf(" 0x%0h %s", line_address[li], share)};
          if (evicting[li])
            text = {text, " victim"};
        end
      end
      text = {text, ", in flight"};
      foreach (active_ids[k]) begin
        int id;
        id = active_ids[k];
        if (line_bank_set(line_address[requests[id].line]) == bs) begin
          text = {text, $sformatf(" %s 0x%0h by %0d", op_name(requests[id].op), line_address[requests[id].line],
                                  requests[id].cluster)};
          if (requests[id].started)
            text = {text, " started"};
          if (requests[id].emptied)
            text = {text, " emptied its way"};
        end
      end
      return text;
    endfunction

    // Check the share occupancy of an idle set
    function void check_set(int bs);
      if (set_foreign[bs] != 0 || set_owed[bs][0] + set_owed[bs][1] + set_prepaid[bs][0] + set_prepaid[bs][1] != 0)
        return;
      for (int g = 0; g < 2; g++) begin
        if (set_count[bs][g] > capacity(g))
          error($sformatf("bank %0d set %0d holds %0d %s lines in a share of %0d ways", bs % 2, bs / 2,
                          set_count[bs][g], g ? "GPU" : "CPU", capacity(g)));
      end
    endfunction

    function void set_idle_check(int li);
      int bs;
      bs = line_bank_set(line_address[li]);
      if (set_busy[bs] == 0)
        check_set(bs);
    endfunction

    // Record the entry number carried by a flit of a request
    function void note_entry(int id, int entry, bit generation, string what);
      if (entry >= depth)
        error($sformatf("%s names request entry %0d, beyond the tracker depth %0d", what, entry, depth));
      if (!requests[id].entry_known) begin
        if (entry < 64 && entry_owner[entry] >= 0 && entry_owner[entry] != id)
          error($sformatf("%s names request entry %0d, which another request in flight already uses", what, entry));
        requests[id].entry_known = 1;
        requests[id].entry = entry;
        requests[id].generation = generation;
        if (entry < 64)
          entry_owner[entry] = id;
      end else if (requests[id].entry != entry || requests[id].generation != generation) begin
        error($sformatf("%s names entry %0d generation %0d, earlier flits of the request named %0d generation %0d",
                        what, entry, generation, requests[id].entry, requests[id].generation));
      end
    endfunction

    // Check a snoop flit
    function void observe_snoop(logic [95:0] flit, longint cycle, int completion_now);
      int op;
      int target;
      int forward;
      int forward_txn;
      bit eviction;
      int entry;
      bit generation;
      int flit_epoch;
      int count;
      longint line;
      int li;
      int expected_low;
      int expected_high;
      string what;
      op = int'(flit[1:0]);
      target = int'(flit[6:2]);
      forward = int'(flit[11:7]);
      forward_txn = int'(flit[19:12]);
      eviction = flit[20];
      entry = int'(flit[26:21]);
      generation = flit[27];
      flit_epoch = int'({flit[89:76], flit[29:28]});
      count = int'(flit[37:30]);
      line = longint'(flit[75:38]);
      what = $sformatf("%s to cluster %0d for line 0x%010h", snoop_name(op), target, line);
      if (flit[95:90] != '0)
        error($sformatf("%s has reserved bits set", what));
      if (target >= CLUSTERS) begin
        error($sformatf("%s targets no cluster", what));
        return;
      end
      if (flit_epoch != epoch)
        error($sformatf("%s carries epoch %0d, expected %0d", what, flit_epoch, epoch));
      expected_low = completions_to[target] % 256;
      expected_high = (completion_now == target) ? (completions_to[target] + 1) % 256 : expected_low;
      if (count != expected_low && count != expected_high)
        error($sformatf("%s carries completion count %0d, but %0d completions had left for that cluster",
                        what, count, completions_to[target] % 256));
      li = known(line);
      if (li < 0) begin
        error($sformatf("%s names a line that was never requested", what));
        return;
      end
      if (eviction) begin
        observe_back_invalidate(li, op, target, forward, forward_txn, entry, generation, cycle, what);
        return;
      end
      if (head[li] < 0) begin
        error($sformatf("%s arrived while no request for the line was in flight", what));
        return;
      end
      begin
        int id;
        id = head[li];
        if (!requests[id].started)
          start(id, cycle);
        note_entry(id, entry, generation, what);
        requests[id].last_flit = cycle;
        if (requests[id].snoop_todo[target] !== 1'b1) begin
          error($sformatf("%s is not expected for the %s of cluster %0d (expected targets 0x%06h)", what,
                          op_name(requests[id].op), requests[id].cluster, requests[id].snoop_todo));
          return;
        end
        if (op != requests[id].snoop_op)
          error($sformatf("%s should be a %s for the %s of cluster %0d", what, snoop_name(requests[id].snoop_op),
                          op_name(requests[id].op), requests[id].cluster));
        if (target <= requests[id].last_target)
          error($sformatf("%s leaves after a snoop to cluster %0d of the same entry, against increasing order",
                          what, requests[id].last_target));
        if (op == SNP_SHARE || op == SNP_INVALIDATE_FORWARD) begin
          if (forward != requests[id].cluster || forward_txn != requests[id].txn)
            error($sformatf("%s forwards to cluster %0d transaction %0d, expected %0d and %0d", what, forward,
                            forward_txn, requests[id].cluster, requests[id].txn));
        end else if (forward != 0 || forward_txn != 0) begin
          error($sformatf("%s has nonzero forward fields", what));
        end
        requests[id].last_target = target;
        requests[id].snoop_todo = requests[id].snoop_todo & ~(24'(1) << target);
        requests[id].ack_todo = requests[id].ack_todo | (24'(1) << target);
      end
    endfunction

    // Check a back-invalidate of a victim
    function void observe_back_invalidate(int li, int op, int target, int forward, int forward_txn, int entry,
                                          bit generation, longint cycle, string what);
      if (op != SNP_BACK_INVALIDATE)
        error($sformatf("%s carries the eviction flag but is no back-invalidate", what));
      if (forward != 0 || forward_txn != 0)
        error($sformatf("%s has nonzero forward fields", what));
      if (entry >= EVICTION_ENTRIES) begin
        error($sformatf("%s names eviction entry %0d of %0d", what, entry, EVICTION_ENTRIES));
        return;
      end
      if (!evicting[li]) begin
        int bs;
        bit found;
        logic [7:0] victim_ways;
        if (state[li] == DIR_INVALID) begin
          error($sformatf("%s: the victim is not valid in the directory", what));
          return;
        end
        if (head[li] >= 0 && requests[head[li]].started)
          error($sformatf("%s: the victim is held by the %s of cluster %0d in flight", what,
                          op_name(requests[head[li]].op), requests[head[li]].cluster));
        if (active_evictions >= EVICTION_ENTRIES)
          error($sformatf("%s: more than %0d victims are being back-invalidated at once", what, EVICTION_ENTRIES));
        if (eviction_owner[entry] >= 0)
          error($sformatf("%s names eviction entry %0d, which still holds %s", what, entry,
                          line_text(eviction_owner[entry])));
        bs = line_bank_set(line_address[li]);
        victim_ways = share_ways(installed_gpu[li], installed_mask[li]);
        found = 0;
        for (int g = 0; g < 2 && !found; g++) begin
          if (set_owed[bs][g] > 0 && (share_ways(g, way_mask) & victim_ways) != '0) begin
            set_owed[bs][g]--;
            found = 1;
          end
        end
        if (!found) begin
          int pending;
          int g;
          g = installed_gpu[li];
          pending = 0;
          foreach (active_ids[k]) begin
            int id;
            id = active_ids[k];
            if (!requests[id].done && !requests[id].started && requests[id].op != OP_EVICT &&
                line_bank_set(line_address[requests[id].line]) == bs && state[requests[id].line] == DIR_INVALID &&
                requests[id].gpu == g && (share_ways(requests[id].gpu, way_mask) & victim_ways) != '0)
              pending++;
          end

          // Accept a victim ahead of its miss only while the waiting misses overfill the share
          if (set_count[bs][g] + pending > capacity(g)) begin
            set_prepaid[bs][g]++;
            found = 1;
          end
        end
        for (int g = 0; g < 2 && !found; g++) begin
          if (set_optional[bs][g] > 0 && (share_ways(g, way_mask) & victim_ways) != '0) begin
            set_optional[bs][g]--;
            found = 1;
          end
        end
        if (!found)
          error($sformatf("%s: no miss of the same bank, set and share needs a victim (%s)", what, set_text(bs)));
        evictions_seen++;
        evicting[li] = 1;
        eviction_todo[li] = sharers[li];
        eviction_acks[li] = '0;
        eviction_last[li] = -1;
        eviction_entry[li] = entry;
        eviction_generation[li] = generation;
        eviction_writes[li] = 0;
        eviction_owner[entry] = li;
        active_evictions++;
        uninstall(li);
        state[li] = DIR_INVALID;
        sharers[li] = '0;
        set_busy[bs]++;
      end else if (eviction_entry[li] != entry || eviction_generation[li] != generation) begin
        error($sformatf("%s names eviction entry %0d generation %0d, earlier back-invalidates of the line named %0d",
                        what, entry, generation, eviction_entry[li]));
      end
      if (eviction_todo[li][target] !== 1'b1) begin
        error($sformatf("%s: the cluster is not a sharer of the victim still to be snooped (left 0x%06h)", what,
                        eviction_todo[li]));
        return;
      end
      if (target <= eviction_last[li])
        error($sformatf("%s leaves after a back-invalidate to cluster %0d, against increasing order", what,
                        eviction_last[li]));
      eviction_last[li] = target;
      eviction_todo[li] = eviction_todo[li] & ~(24'(1) << target);
      eviction_acks[li] = eviction_acks[li] | (24'(1) << target);
    endfunction

    function void finish_eviction(int li);
      int bs;
      if (evicting[li] && eviction_todo[li] == '0 && eviction_acks[li] == '0 && eviction_writes[li] == 0) begin
        evicting[li] = 0;
        eviction_owner[eviction_entry[li]] = -1;
        active_evictions--;
        bs = line_bank_set(line_address[li]);
        set_busy[bs]--;
        set_idle_check(li);
      end
    endfunction

    // Check a memory flit, returning the request for a read or the data version for a write
    function void observe_memory(logic [95:0] flit, longint cycle, output int request_id, output int version);
      int op;
      int entry;
      bit generation;
      int flit_epoch;
      longint line;
      int cluster;
      int txn;
      int li;
      string what;
      request_id = -1;
      version = -1;
      op = int'(flit[1:0]);
      entry = int'(flit[7:2]);
      generation = flit[8];
      flit_epoch = int'({flit[75:62], flit[10:9]});
      line = longint'(flit[48:11]);
      cluster = int'(flit[53:49]);
      txn = int'(flit[61:54]);
      what = $sformatf("memory write of line 0x%010h for cluster %0d", line, cluster);
      if (op == MEM_READ)
        what = $sformatf("memory read of line 0x%010h for cluster %0d", line, cluster);
      if (flit[95:76] != '0)
        error($sformatf("%s has reserved bits set", what));
      li = known(line);
      if (li < 0) begin
        error($sformatf("%s names a line that was never requested", what));
        return;
      end
      if (op == MEM_READ) begin
        int id;
        id = head[li];
        if (flit_epoch != epoch)
          error($sformatf("%s carries epoch %0d, expected %0d", what, flit_epoch, epoch));
        if (id < 0) begin
          error($sformatf("%s arrived while no request for the line was in flight", what));
          return;
        end
        if (!requests[id].started)
          start(id, cycle);
        note_entry(id, entry, generation, what);
        requests[id].last_flit = cycle;
        if (!requests[id].read_expected || requests[id].read_seen) begin
          error($sformatf("%s is not expected for the %s of cluster %0d", what, op_name(requests[id].op),
                          requests[id].cluster));
          return;
        end
        if (cluster != requests[id].cluster || txn != requests[id].txn)
          error($sformatf("%s carries cluster %0d transaction %0d, expected %0d and %0d", what, cluster, txn,
                          requests[id].cluster, requests[id].txn));
        requests[id].read_seen = 1;
        requests[id].read_cycle = cycle;
        requests[id].fill_todo = 1;
        request_id = id;
      end else if (op == MEM_WRITE) begin
        int found;
        if (entry != 0 || generation || flit_epoch != 0 || txn != 0)
          error($sformatf("%s has a nonzero entry, generation, epoch or transaction field", what));
        found = -1;
        foreach (writes[k]) begin
          if (found < 0 && writes[k].line == li && writes[k].cluster == cluster)
            found = k;
        end
        if (found < 0 && head[li] >= 0 && !requests[head[li]].started && requests[head[li]].op == OP_EVICT) begin
          start(head[li], cycle);
          foreach (writes[k]) begin
            if (found < 0 && writes[k].line == li && writes[k].cluster == cluster)
              found = k;
          end
        end
        if (found < 0) begin
          error($sformatf("%s is not expected (no dirty response or dirty evict of that cluster pending)", what));
          return;
        end
        version = writes[found].version;
        if (writes[found].owner >= 0) begin
          requests[writes[found].owner].writes_todo--;
          requests[writes[found].owner].last_flit = cycle;
        end else begin
          eviction_writes[li]--;
        end
        writes.delete(found);
        finish_eviction(li);
      end else begin
        error($sformatf("memory flit with reserved opcode %0d", op));
      end
    endfunction

    // Check a completion flit and retire its request
    function int observe_completion(logic [63:0] flit, longint cycle);
      logic [23:0] waiting;
      int op;
      int destination;
      int txn;
      int id;
      int li;
      string what;
      op = int'(flit[1:0]);
      destination = int'(flit[6:2]);
      txn = int'(flit[14:7]);
      waiting = flit[38:15];
      what = $sformatf("completion %0d to cluster %0d transaction %0d", op, destination, txn);
      if (flit[63:39] != '0 || (!read_combine && waiting != '0))
        error($sformatf("%s has waiting-reader or reserved bits set", what));
      if (destination >= CLUSTERS) begin
        error($sformatf("%s names no cluster", what));
        return -1;
      end
      id = txn_owner[destination][txn];
      if (id < 0) begin
        error($sformatf("%s matches no request in flight", what));
        return -1;
      end
      li = requests[id].line;
      what = $sformatf("%s (%s of %s)", what, op_name(requests[id].op), line_text(li));
      if (head[li] != id) begin
        error($sformatf("%s leaves before the older %s of cluster %0d to the same line", what,
                        op_name(requests[head[li]].op), requests[head[li]].cluster));
        return -1;
      end
      if (!requests[id].started)
        start(id, cycle);
      if (op != requests[id].completion_op)
        error($sformatf("%s should have opcode %0d", what, requests[id].completion_op));
      if (requests[id].snoop_todo != '0)
        error($sformatf("%s leaves before its snoops to 0x%06h", what, requests[id].snoop_todo));
      if (requests[id].ack_todo != '0)
        error($sformatf("%s leaves before the acknowledgments of 0x%06h were sent", what, requests[id].ack_todo));
      if (requests[id].read_expected && !requests[id].read_seen)
        error($sformatf("%s leaves without its memory read", what));
      if (requests[id].fill_todo)
        error($sformatf("%s leaves before its fill acknowledgment was sent", what));
      if (requests[id].writes_todo != 0)
        error($sformatf("%s leaves before its memory write", what));
      if (cycle <= requests[id].last_flit)
        error($sformatf("%s is not the last flit of its entry", what));
      if (requests[id].attached && waiting != '0)
        error($sformatf("%s of an attached reader carries waiting readers 0x%06h", what, waiting));
      if (read_combine && !requests[id].attached)
        resolve_attached(id, waiting, cycle, what);
      if (requests[id].attached)
        attached_count++;
      else
        looked_up++;
      requests[id].done = 1;
      head[li] = requests[id].next;
      if (head[li] < 0)
        tail[li] = -1;
      else
        requests[head[li]].head_since = cycle;
      txn_owner[destination][txn] = -1;
      if (requests[id].entry_known && requests[id].entry < 64 && entry_owner[requests[id].entry] == id)
        entry_owner[requests[id].entry] = -1;
      completions_to[destination]++;
      lookups++;
      begin
        int bs;
        bs = line_bank_set(line_address[li]);
        set_busy[bs]--;
      end
      foreach (active_ids[k]) begin
        if (active_ids[k] == id) begin
          active_ids.delete(k);
          break;
        end
      end
      set_idle_check(li);
      return id;
    endfunction

    // Record the cycle in which the match stage took a request
    function void note_match(int id, longint cycle);
      if (id < 0)
        return;
      requests[id].matched = 1;
      requests[id].match_cycle = cycle;
    endfunction

    // Record the cycle in which the slice took a fill acknowledgment from its buffer
    function void note_fill_accept(int id, longint cycle);
      if (id < 0)
        return;
      requests[id].fill_accepted = 1;
      requests[id].fill_accept = cycle;
    endfunction

    // Tell whether a request could have attached to the entry of request h
    // A reader may attach once the entry's decide stage has passed, which is no earlier than four cycles after the
    // entry's own match, and must attach from the cycle before the memory read reached the port. Either way it must
    // be matched no later than the fill acknowledgment's cycle. A request that was already waiting when h took its
    // entry over left the list non-empty at the decide stage, which keeps the entry closed.
    function bit attach_allowed(int h, int r);
      if (!requests[h].combinable || requests[r].op != OP_READ_SHARED || requests[r].cluster == requests[h].cluster)
        return 0;
      if (!requests[r].matched || !requests[h].fill_accepted || requests[r].match_cycle > requests[h].fill_accept ||
          requests[r].match_cycle < requests[h].head_since)
        return 0;
      return !requests[h].matched || requests[r].match_cycle >= requests[h].match_cycle + 5;
    endfunction

    function bit attach_required(int h, int r);
      return attach_allowed(h, r) && requests[h].read_seen && requests[r].match_cycle >= requests[h].read_cycle - 1;
    endfunction

    // Take the attached readers of a request from its completion's waiting-reader field
    // The attached readers are the longest run of the line's waiting requests, in arrival order, whose clusters
    // the field names, because the first request that is deferred closes the entry to later readers.
    function void resolve_attached(int h, logic [23:0] waiting, longint cycle, string what);
      logic [23:0] left;
      int r;
      int li;
      li = requests[h].line;
      left = waiting;
      requests[h].waiting = waiting;
      if (waiting != '0 && !requests[h].combinable)
        error($sformatf("%s carries waiting readers 0x%06h, but its lookup did not leave it waiting only for a fill",
                        what, waiting));
      if (waiting[requests[h].cluster])
        error($sformatf("%s names its own requester among the waiting readers", what));
      left[requests[h].cluster] = 1'b0;
      r = requests[h].next;
      while (r >= 0 && left[requests[r].cluster]) begin
        if (!attach_allowed(h, r))
          error($sformatf("%s names cluster %0d, whose %s was matched at cycle %0d and could not attach (entry matched %0d, memory read %0d, fill taken %0d)",
                          what, requests[r].cluster, op_name(requests[r].op), requests[r].match_cycle,
                          requests[h].match_cycle, requests[h].read_cycle, requests[h].fill_accept));
        left[requests[r].cluster] = 1'b0;
        requests[r].attached = 1;
        requests[r].started = 1;
        requests[r].start_cycle = cycle;
        requests[r].completion_op = CMP_GRANT_SHARED;
        requests[r].data_expected = 1;
        requests[r].last_flit = cycle;
        r = requests[r].next;
      end
      if (left != '0)
        error($sformatf("%s names waiting readers 0x%06h that have no read-shared next in the line's order", what,
                        left));
      if (r >= 0 && !waiting[requests[r].cluster] && attach_required(h, r))
        error($sformatf("%s leaves without the read-shared of cluster %0d, matched at cycle %0d between the memory read (%0d) and the fill acknowledgment (%0d)",
                        what, requests[r].cluster, requests[r].match_cycle, requests[h].read_cycle,
                        requests[h].fill_accept));

      // Add the readers to the sharers unless the line was lost
      if (state[li] != DIR_INVALID)
        sharers[li] |= waiting;
    endfunction

    // Note a snoop acknowledgment sent by a cluster
    function void ack_sent(longint line, int target, bit eviction, bit dirty, int version, longint cycle);
      int li;
      li = index(line);
      if (eviction) begin
        if (!evicting[li] || eviction_acks[li][target] !== 1'b1) begin
          error($sformatf("bench sent an unexpected back-invalidate acknowledgment for %s", line_text(li)));
          return;
        end
        eviction_acks[li] = eviction_acks[li] & ~(24'(1) << target);
        if (dirty) begin
          writes.push_back('{line: li, cluster: target, version: version, owner: -1});
          eviction_writes[li]++;
        end
        finish_eviction(li);
      end else begin
        int id;
        id = head[li];
        if (id < 0 || requests[id].ack_todo[target] !== 1'b1) begin
          error($sformatf("bench sent an unexpected snoop acknowledgment for %s", line_text(li)));
          return;
        end
        requests[id].ack_todo = requests[id].ack_todo & ~(24'(1) << target);
        if (dirty) begin
          writes.push_back('{line: li, cluster: target, version: version, owner: id});
          requests[id].writes_todo++;
        end
      end
    endfunction

    // Note a fill acknowledgment sent by the memory controller
    function void fill_sent(int id);
      if (id >= 0 && requests[id].fill_todo)
        requests[id].fill_todo = 0;
      else
        error("bench sent an unexpected fill acknowledgment");
    endfunction

    // Report the first three faults of a round
    function void round_fault(inout int faults, input string message);
      faults++;
      if (faults <= 3)
        error(message);
    endfunction

    // Check one round of an output channel after its credits came back
    // Entries are numbered 0 to span - 1, and an unknown entry or target is -1. A member is an entry whose flits
    // were all due before the credits came back. The first flit's choice may predate the round, so it only sets the
    // start. Each entry that follows must be the next member above the one before it, wrapping around, that still
    // has a flit to send, and an entry keeps the channel until its last flit has left.
    function string check_round(string channel, int span, int entries[$], int targets[$], bit members[$],
                                longint cycles[$]);
      int left[int];
      int last_target[int];
      int order[$];
      bit wrapped;
      int faults;
      string text;
      wrapped = 0;
      faults = 0;

      // Count the flits of each member
      foreach (entries[k]) begin
        if (members[k] && entries[k] >= 0) begin
          if (left.exists(entries[k]))
            left[entries[k]]++;
          else
            left[entries[k]] = 1;
        end
      end

      // Follow the order
      // Every channel serves one flit per turn, so an entry with more flits due waits for the next round.
      foreach (entries[k]) begin
        int entry;
        int previous;
        entry = entries[k];
        previous = k > 0 ? entries[k - 1] : -1;
        if (entry >= 0 && targets[k] >= 0 && last_target.exists(entry) && targets[k] <= last_target[entry])
          round_fault(faults, $sformatf("%s round at cycle %0d: entry %0d sends to cluster %0d after cluster %0d",
                                        channel, cycles[k], entry, targets[k], last_target[entry]));
        if (entry >= 0 && previous >= 0 && entry == previous) begin
          foreach (left[m]) begin
            if (m != entry && left[m] > 0) begin
              round_fault(faults, $sformatf("%s round at cycle %0d: entry %0d is served twice in a row while entry %0d has %0d flits due",
                                            channel, cycles[k], entry, m, left[m]));
              break;
            end
          end
        end else if (entry >= 0 && previous >= 0) begin
          int distance;
          int passed;
          distance = (entry - previous + span) % span;
          passed = -1;
          foreach (left[m]) begin
            int ahead;
            ahead = (m - previous + span) % span;
            if (left[m] > 0 && m != entry && ahead > 0 && ahead < distance &&
                (passed < 0 || ahead < (passed - previous + span) % span))
              passed = m;
          end
          if (passed >= 0)
            round_fault(faults, $sformatf("%s round at cycle %0d: entry %0d follows entry %0d, expected entry %0d",
                                          channel, cycles[k], entry, previous, passed));
          if (members[k] && entry < previous)
            wrapped = 1;
        end
        if (entry >= 0 && targets[k] >= 0)
          last_target[entry] = targets[k];
        if (entry >= 0 && members[k]) begin
          left[entry]--;
          if (order.size() == 0 || order[order.size() - 1] != entry)
            order.push_back(entry);
        end
      end

      if (faults > 3)
        error($sformatf("%s round breaks the order %0d times in all", channel, faults));

      // Refuse a round too small to show the order
      if (left.num() < 8)
        error($sformatf("%s round has only %0d member entries, too few to check the order", channel, left.num()));
      if (!wrapped)
        error($sformatf("%s round never wraps around from the highest entry to the lowest", channel));
      text = "";
      foreach (order[k])
        text = {text, $sformatf(" %0d", order[k])};
      return text;
    endfunction

    function int outstanding();
      return active_ids.size();
    endfunction

    // Check that nothing is left in flight
    function void drain_check();
      foreach (active_ids[k]) begin
        int id;
        id = active_ids[k];
        error($sformatf("%s of cluster %0d transaction %0d to %s never completed", op_name(requests[id].op),
                        requests[id].cluster, requests[id].txn, line_text(requests[id].line)));
        if (k > 8)
          break;
      end
      for (int li = 0; li < line_count; li++) begin
        if (evicting[li])
          error($sformatf("back-invalidation of %s never finished (snoops left 0x%06h, acknowledgments 0x%06h)",
                          line_text(li), eviction_todo[li], eviction_acks[li]));
      end
      foreach (writes[k])
        error($sformatf("memory write of %s from cluster %0d never left", line_text(writes[k].line),
                        writes[k].cluster));
      for (int bs = 0; bs < 512; bs++) begin
        for (int g = 0; g < 2; g++) begin
          if (set_owed[bs][g] != 0)
            error($sformatf("bank %0d set %0d: %0d %s misses into a full share never back-invalidated a victim",
                            bs % 2, bs / 2, set_owed[bs][g], g ? "GPU" : "CPU"));
          if (set_prepaid[bs][g] != 0)
            error($sformatf("bank %0d set %0d: %0d victims were taken for %s misses that found a free way",
                            bs % 2, bs / 2, set_prepaid[bs][g], g ? "GPU" : "CPU"));
        end
        check_set(bs);
      end
    endfunction

  endclass

endpackage
