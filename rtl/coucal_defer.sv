// Deferred request queue
module coucal_defer
  import coucal_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Appends from the match stage
  input  logic                                   append_valid,
  input  logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0] append_list,
  input  defer_request_t                         append_request,
  output logic                                   append_ready,
  output logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0] list_nonempty,

  // Replays
  input  logic                                   pop_valid,
  input  logic [TRACKER_DEPTH+EVICT_ENTRIES-1:0] pop_list,
  input  logic [ENTRY_BITS-1:0]                  pop_entry,
  output logic                                   pop_ready,
  output logic                                   replay_valid,
  output logic [ENTRY_BITS-1:0]                  replay_entry,
  output defer_request_t                         replay_request
);

  localparam int LISTS = TRACKER_DEPTH + EVICT_ENTRIES;
  localparam int REQUEST_BITS = $bits(defer_request_t);
  localparam int GROUPS = DEFER_SLOTS / 16;

  // List pointers, the reserve slot takes the next append
  logic [LISTS-1:0][DEFER_SLOT_BITS-1:0] list_head;
  logic [LISTS-1:0][DEFER_SLOT_BITS-1:0] list_reserve;
  logic [LISTS-1:0]                      list_full;
  logic [LISTS-1:0]                      head_write;
  logic [LISTS-1:0]                      reserve_write;
  logic [LISTS-1:0]                      head_clk;
  logic [LISTS-1:0]                      reserve_clk;
  logic [LISTS-1:0]                      full_next;

  // Free slots
  logic [DEFER_SLOTS-1:0]                free_map;
  logic [DEFER_SLOTS-1:0]                free_set;
  logic [DEFER_SLOTS-1:0]                free_take;
  logic [1:0][DEFER_SLOT_BITS-1:0]       spare;
  logic [1:0]                            spare_count;
  logic [1:0]                            spare_kept;
  logic [GROUPS-1:0]                     group_any;
  logic [GROUPS-1:0]                     group_onehot;
  logic [15:0]                           group_bits;
  logic [5:0]                            group_index;
  logic [5:0]                            bit_index;
  logic [DEFER_SLOT_BITS-1:0]            refill_slot;
  logic                                  refill;

  // Append stage
  logic                                  append_q_valid;
  logic [LISTS-1:0]                      append_q_list;
  defer_request_t                        append_q_request;
  logic                                  append_first;
  logic [DEFER_SLOT_BITS-1:0]            append_reserve;
  logic [DEFER_SLOT_BITS-1:0]            append_slot;
  logic [DEFER_SLOT_BITS-1:0]            append_next;

  // Pop and replay stages
  logic [DEFER_SLOT_BITS-1:0]            pop_head;
  logic                                  pop_accept;
  logic                                  pop_q_valid;
  logic [LISTS-1:0]                      pop_q_source;
  logic [ENTRY_BITS-1:0]                 pop_q_entry;
  logic [DEFER_SLOT_BITS-1:0]            pop_q_slot;
  logic [LISTS-1:0]                      replay_target;
  logic [DEFER_WORD_BITS-1:0]            read_word;
  logic [DEFER_SLOT_BITS-1:0]            replay_next;
  logic [DEFER_SLOT_BITS-1:0]            source_reserve;
  logic                                  target_arriving;
  logic                                  replay_keep;
  logic [DEFER_SLOT_BITS-1:0]            head_data;
  logic [DEFER_SLOT_BITS-1:0]            reserve_data;

  // Macros
  logic [1:0]                            macro_enable;
  logic [1:0]                            macro_write;
  logic [1:0][6:0]                       macro_address;
  logic [DEFER_WORD_BITS-1:0]            write_word;
  logic [1:0][DEFER_WORD_BITS-1:0]       macro_read;

  // Select the list of the pending append
  always_comb begin
    append_reserve = '0;
    for (int l = 0; l < LISTS; l++) begin
      append_reserve = append_reserve | ({DEFER_SLOT_BITS{append_q_list[l]}} & list_reserve[l]);
    end
  end

  // Fill the reserve slot, or the first spare for an empty list
  assign append_first = (append_q_list & list_full) == '0;
  assign append_slot = append_first ? spare[0] : append_reserve;
  assign append_next = append_first ? spare[1] : spare[0];

  // Read the head of the list to replay, unless the append uses its macro
  always_comb begin
    pop_head = '0;
    for (int l = 0; l < LISTS; l++) begin
      pop_head = pop_head | ({DEFER_SLOT_BITS{pop_list[l]}} & list_head[l]);
    end
  end

  assign pop_ready = !append_q_valid || (((append_q_list & pop_list) == '0) && (append_slot[7] != pop_head[7]));
  assign pop_accept = pop_valid && pop_ready;

  // Drive the two macros
  assign write_word = DEFER_WORD_BITS'({append_next, append_q_request});

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_write[m] = append_q_valid && (append_slot[7] == m[0]);
      macro_enable[m] = macro_write[m] || (pop_accept && (pop_head[7] == m[0]));
      macro_address[m] = macro_write[m] ? append_slot[6:0] : pop_head[6:0];
    end
  end

  coucal_sram_128x64 u_sram0 (
    .clk          (clk),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_word),
    .read_data    (macro_read[0])
  );

  coucal_sram_128x64 u_sram1 (
    .clk          (clk),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_word),
    .read_data    (macro_read[1])
  );

  // Register the append and the pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_q_valid <= 1'b0;
      pop_q_valid <= 1'b0;
    end else begin
      append_q_valid <= append_valid;
      pop_q_valid <= pop_accept;
    end
  end

  // Load the append fields every cycle, the valid bit qualifies them and the late append decision stays off them
  always_ff @(posedge clk) begin
    append_q_list <= append_list;
    append_q_request <= append_request;
    if (pop_accept) begin
      pop_q_source <= pop_list;
      pop_q_entry <= pop_entry;
      pop_q_slot <= pop_head;
    end
  end

  // Resolve the replay from the word read
  // An append that the match stage takes for the target list in this cycle keeps the list alive even when the
  // read head was its last request. The empty reserve slot then becomes the head and the append fills it.
  // No append is pending here, because the match stage takes none in the cycle of a pop.
  assign read_word = macro_read[pop_q_slot[7]];
  assign replay_next = read_word[REQUEST_BITS +: DEFER_SLOT_BITS];
  assign replay_valid = pop_q_valid;
  assign replay_entry = pop_q_entry;
  assign replay_request = read_word[REQUEST_BITS-1:0];

  always_comb begin
    replay_target = '0;
    replay_target[pop_q_entry] = pop_q_valid;
    source_reserve = '0;
    for (int l = 0; l < LISTS; l++) begin
      source_reserve = source_reserve | ({DEFER_SLOT_BITS{pop_q_source[l]}} & list_reserve[l]);
    end
  end

  assign target_arriving = append_valid && ((append_list & replay_target) != '0);
  assign replay_keep = (replay_next != source_reserve) || target_arriving;

  // Update the list pointers from the replay or from the append
  assign head_data = pop_q_valid ? replay_next : spare[0];
  assign reserve_data = pop_q_valid ? source_reserve : append_next;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      head_write[l] = (append_q_valid && append_first && append_q_list[l]) || replay_target[l];
      reserve_write[l] = (append_q_valid && append_q_list[l]) || replay_target[l];
      full_next[l] = list_full[l];
      if (append_q_valid && append_q_list[l]) begin
        full_next[l] = 1'b1;
      end
      if (pop_q_valid && pop_q_source[l]) begin
        full_next[l] = 1'b0;
      end
      if (replay_target[l]) begin
        full_next[l] = replay_keep;
      end
    end
  end

  for (genvar l = 0; l < LISTS; l++) begin : g_list
    coucal_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_write[l]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[l])
    );

    coucal_clock_gate u_reserve_gate (
      .clk         (clk),
      .enable      (reserve_write[l]),
      .test_enable (scan_en),
      .gated_clk   (reserve_clk[l])
    );

    logic [DEFER_SLOT_BITS-1:0] head_store;
    logic [DEFER_SLOT_BITS-1:0] reserve_store;

    always_ff @(posedge head_clk[l]) begin
      head_store <= head_data;
    end

    always_ff @(posedge reserve_clk[l]) begin
      reserve_store <= reserve_data;
    end

    assign list_head[l] = head_store;
    assign list_reserve[l] = reserve_store;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_full <= '0;
    end else begin
      list_full <= full_next;
    end
  end

  assign list_nonempty = list_full | ({LISTS{append_q_valid}} & append_q_list);

  // Find the lowest free slot, sixteen at a time
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = free_map[16*g +: 16] != '0;
    end
    group_onehot = GROUPS'(lowest_one(64'(group_any)));
    group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_bits = group_bits | ({16{group_onehot[g]}} & free_map[16*g +: 16]);
    end
    group_index = onehot_index(64'(group_onehot));
    bit_index = onehot_index(lowest_one(64'(group_bits)));
    refill_slot = {group_index[3:0], bit_index[3:0]};
  end

  // Take spares for the append, then refill one
  always_comb begin
    spare_kept = spare_count;
    if (append_q_valid) begin
      spare_kept = append_first ? 2'd0 : spare_count - 2'd1;
    end
    refill = (spare_kept != 2'd2) && (group_any != '0);
    free_take = '0;
    free_take[refill_slot] = refill;
    free_set = '0;
    free_set[pop_q_slot] = pop_q_valid;
    if (pop_q_valid && !replay_keep) begin
      free_set[source_reserve] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_count <= '0;
      append_ready <= 1'b0;
    end else begin
      free_map <= (free_map | free_set) & ~free_take;
      spare_count <= spare_kept + 2'(refill);
      append_ready <= (spare_kept + 2'(refill) == 2'd2) && !append_valid;
    end
  end

  // Keep the spares packed from spare 0
  always_ff @(posedge clk) begin
    if (append_q_valid && !append_first) begin
      spare[0] <= spare[1];
    end
    if (refill) begin
      spare[spare_kept[0]] <= refill_slot;
    end
  end

endmodule
