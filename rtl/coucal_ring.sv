// Register ring node
module coucal_ring
  import coucal_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [4:0]  slice_id,
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_frame,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_frame,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [7:0]  access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  localparam int FRAME_BITS = 8 * RING_FRAME_BYTES;
  localparam logic [2:0] LAST_COUNT = 3'(RING_FRAME_BYTES - 1);

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_RECEIVE,
    NODE_ACCESS,
    NODE_REPLY_WAIT,
    NODE_REPLY_SEND
  } node_state_t;

  node_state_t           state;
  logic [FRAME_BITS-1:0] frame;
  logic [2:0]            in_count;
  logic                  in_pass;
  logic [2:0]            reply_count;
  logic                  request_q;
  logic                  core_ready_sync;
  logic                  core_ready;
  logic                  acknowledge_sync;
  logic                  header_arrives;
  logic                  own_request;
  logic                  header_passes;
  logic                  passing;
  logic                  take;
  logic                  reply_start;
  logic                  reply_slot;
  logic                  frame_shift;

  // Bring the core reset into the ring clock
  // The assertion is asynchronous, so even a core reset shorter than a ring cycle is seen by the node.
  coucal_reset_sync u_core_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready_sync)
  );

  // Sample the core reset's assertion once more before the node uses it
  // The synchronizer's output falls at any time, and the state, the request and the frame's reply bits each
  // take it as data, so without this register they could see one assertion at different edges.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_ready_sync;
    end
  end

  coucal_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_sync)
  );

  // Classify the incoming byte
  // Only a frame bit that arrives outside a frame starts a frame.
  assign header_arrives = cfg_in_frame && (in_count == '0);
  assign own_request = (cfg_in_data[RING_TARGET_LSB+:5] == slice_id) && !cfg_in_data[RING_REPLY_BIT];
  assign header_passes = header_arrives && !own_request && (state != NODE_REPLY_SEND);
  assign passing = header_passes || ((in_count != '0) && in_pass);
  assign take = header_arrives && own_request && (state == NODE_IDLE);

  // Track the frame at the input
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_count <= '0;
      in_pass <= 1'b0;
    end else if (header_arrives) begin
      in_count <= LAST_COUNT;
      in_pass <= header_passes;
    end else if (in_count != '0) begin
      in_count <= in_count - 3'd1;
    end
  end

  // Start the reply in the first slot that no passing frame holds
  assign reply_start = (state == NODE_REPLY_WAIT) && !passing;
  assign reply_slot = reply_start || (state == NODE_REPLY_SEND);

  // Drive the output byte
  // A taken or dropped frame leaves as idle bytes, every other byte passes one cycle later.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_out_data <= '0;
      cfg_out_frame <= 1'b0;
    end else if (reply_slot) begin
      cfg_out_data <= frame[7:0];
      cfg_out_frame <= reply_start;
    end else if (passing || !(header_arrives || (in_count != '0))) begin
      cfg_out_data <= cfg_in_data;
      cfg_out_frame <= cfg_in_frame;
    end else begin
      cfg_out_data <= '0;
      cfg_out_frame <= 1'b0;
    end
  end

  // Shift the frame in while receiving and out while replying
  assign frame_shift = take || (state == NODE_RECEIVE) || reply_slot;

  always_ff @(posedge ring_clk) begin
    if (frame_shift) begin
      frame <= {cfg_in_data, frame[FRAME_BITS-1:8]};
    end else if ((state == NODE_ACCESS) && !core_ready) begin
      frame[RING_REPLY_BIT] <= 1'b1;
      frame[RING_ERROR_BIT] <= 1'b1;
      frame[FRAME_BITS-1:16] <= '0;
    end else if ((state == NODE_ACCESS) && request_q && acknowledge_sync) begin
      frame[RING_REPLY_BIT] <= 1'b1;
      frame[RING_ERROR_BIT] <= access_error;
      frame[FRAME_BITS-1:16] <= access_read_data;
    end
  end

  // Step the access
  // A core reset seen during the access ends it at once with the error flag, and the core side ignores a
  // request that was raised across its reset. A new request rises only once the previous acknowledge has
  // fallen, which also covers a ring reset that dropped the request in the middle of a handshake.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      request_q <= 1'b0;
      reply_count <= '0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (take) begin
            state <= NODE_RECEIVE;
          end
        end
        NODE_RECEIVE: begin
          if (in_count == 3'd1) begin
            state <= NODE_ACCESS;
          end
        end
        NODE_ACCESS: begin
          if (!core_ready || (request_q && acknowledge_sync)) begin
            state <= NODE_REPLY_WAIT;
            request_q <= 1'b0;
          end else if (!acknowledge_sync) begin
            request_q <= 1'b1;
          end
        end
        NODE_REPLY_WAIT: begin
          if (reply_start) begin
            state <= NODE_REPLY_SEND;
            reply_count <= LAST_COUNT;
          end
        end
        NODE_REPLY_SEND: begin
          reply_count <= reply_count - 3'd1;
          if (reply_count == 3'd1) begin
            state <= NODE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Hold the access fields in the frame register while the request is up
  assign access_request = request_q;
  assign access_write = frame[RING_WRITE_BIT];
  assign access_address = frame[15:8];
  assign access_write_data = frame[23:16];

endmodule
