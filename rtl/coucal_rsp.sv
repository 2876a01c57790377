// Response check
module coucal_rsp
  import coucal_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [EPOCH_BITS-1:0]        epoch,

  // Ingress response head
  input  logic                         head_valid,
  input  response_flit_t               head_flit,
  output logic                         head_pop,

  // Entry status
  input  logic [TRACKER_DEPTH-1:0]     request_valid,
  input  logic [TRACKER_DEPTH-1:0]     request_generation,
  input  logic [TRACKER_DEPTH-1:0]     request_ack_waiting,
  input  logic [TRACKER_DEPTH-1:0]     request_fill_waiting,
  input  logic [TRACKER_DEPTH-1:0]     request_write_due,
  input  logic [EVICT_ENTRIES-1:0]     evict_valid,
  input  logic [EVICT_ENTRIES-1:0]     evict_generation,
  input  logic [EVICT_ENTRIES-1:0]     evict_ack_waiting,
  input  logic [EVICT_ENTRIES-1:0]     evict_write_due,

  // Accepted responses
  output logic                         rsp_ack,
  output logic                         rsp_fill,
  output logic                         rsp_dirty,
  output logic                         rsp_eviction,
  output logic [ENTRY_BITS-1:0]        rsp_entry,
  output logic [CLUSTER_BITS-1:0]      rsp_responder,
  output logic                         response_dropped
);

  localparam int DEPTH = TRACKER_DEPTH;

  response_flit_t response_q;
  logic           response_q_valid;
  logic           entry_exists;
  logic           entry_valid;
  logic           entry_generation;
  logic           entry_ack_waiting;
  logic           entry_fill_waiting;
  logic           entry_write_due;
  logic           snoop_ack;
  logic           fill_ack;
  logic           accepted;
  logic           blocked;

  // Hold the response while a dirty acknowledgment waits for the entry's previous memory write
  assign head_pop = head_valid && (!response_q_valid || !blocked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q_valid <= 1'b0;
    end else if (!response_q_valid || !blocked) begin
      response_q_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      response_q <= head_flit;
    end
  end

  // Read the addressed entry
  always_comb begin
    entry_valid = 1'b0;
    entry_generation = 1'b0;
    entry_ack_waiting = 1'b0;
    entry_fill_waiting = 1'b0;
    entry_write_due = 1'b0;
    if (response_q.eviction) begin
      entry_exists = response_q.entry < ENTRY_BITS'(EVICT_ENTRIES);
      for (int v = 0; v < EVICT_ENTRIES; v++) begin
        if (response_q.entry[EVICT_ENTRY_BITS-1:0] == EVICT_ENTRY_BITS'(v)) begin
          entry_valid = evict_valid[v];
          entry_generation = evict_generation[v];
          entry_ack_waiting = evict_ack_waiting[v];
          entry_write_due = evict_write_due[v];
        end
      end
    end else begin
      entry_exists = response_q.entry < ENTRY_BITS'(DEPTH);
      for (int e = 0; e < DEPTH; e++) begin
        if (response_q.entry == ENTRY_BITS'(e)) begin
          entry_valid = request_valid[e];
          entry_generation = request_generation[e];
          entry_ack_waiting = request_ack_waiting[e];
          entry_fill_waiting = request_fill_waiting[e];
          entry_write_due = request_write_due[e];
        end
      end
    end
  end

  // Accept a response that its entry waits for, in the current epoch and generation
  assign snoop_ack = (response_q.opcode == RSP_ACK_CLEAN) || (response_q.opcode == RSP_ACK_DIRTY);
  assign fill_ack = (response_q.opcode == RSP_FILL_ACK) && !response_q.eviction;
  assign accepted = response_q_valid && ({response_q.epoch_high, response_q.epoch} == epoch) && entry_exists && entry_valid && (response_q.generation == entry_generation) && ((snoop_ack && entry_ack_waiting) || (fill_ack && entry_fill_waiting));
  assign blocked = accepted && (response_q.opcode == RSP_ACK_DIRTY) && entry_write_due;

  assign rsp_ack = accepted && snoop_ack && !blocked;
  assign rsp_fill = accepted && fill_ack;
  assign rsp_dirty = response_q.opcode == RSP_ACK_DIRTY;
  assign rsp_eviction = response_q.eviction;
  assign rsp_entry = response_q.entry;
  assign rsp_responder = response_q.responder;
  assign response_dropped = response_q_valid && !accepted;

endmodule
