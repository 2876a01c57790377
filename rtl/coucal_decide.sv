// Lookup decision
module coucal_decide
  import coucal_pkg::*;
(
  input  logic                      result_valid,
  input  logic                      result_replay,
  input  logic                      result_hit,
  input  logic [2:0]                result_old_state,
  input  logic [CLUSTERS-1:0]       result_old_sharers,
  input  logic [1:0]                op,
  input  logic                      dirty,
  input  logic [CLUSTER_BITS-1:0]   requester,
  output logic                      decide_valid,
  output logic [CLUSTERS-1:0]       targets,
  output logic [ACK_COUNT_BITS-1:0] ack_count,
  output logic                      read_due,
  output logic                      write_due,
  output logic                      exclusive_hit
);

  logic [CLUSTERS-1:0] requester_bit;
  logic [CLUSTERS-1:0] others;
  logic                exclusive;
  logic                shared;
  logic                requester_holds;
  logic                read_shared;
  logic                read_unique;
  logic                evict;
  logic                snoop_needed;

  // Classify the request and the entry as found
  assign requester_bit = CLUSTERS'(1) << requester;
  assign others = result_old_sharers & ~requester_bit;
  assign exclusive = result_hit && (result_old_state == STATE_EXCLUSIVE);
  assign shared = result_hit && !exclusive;
  assign requester_holds = result_hit && ((result_old_sharers & requester_bit) != '0);
  assign read_shared = op == OP_READ_SHARED;
  assign read_unique = op == OP_READ_UNIQUE;
  assign evict = op == OP_EVICT;

  // Snoop the owner of an exclusive line, or every other sharer for a read-unique
  assign snoop_needed = exclusive || (shared && read_unique);
  assign targets = (snoop_needed && !evict) ? others : '0;
  assign ack_count = ACK_COUNT_BITS'($countones(targets));

  // Read memory on a miss or a shared line, except for a read-unique whose requester shares
  assign read_due = (read_shared && !exclusive) || (read_unique && !exclusive && !requester_holds);

  // Write a dirty evicted line that the requester held
  assign write_due = evict && dirty && requester_holds;

  // Mark a forwarding read-unique, or a read-shared from the owner itself, which is granted exclusive
  assign exclusive_hit = exclusive && (read_unique || requester_holds);

  assign decide_valid = result_valid && !result_replay;

endmodule
