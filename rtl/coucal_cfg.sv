// Configuration and status registers
module coucal_cfg
  import coucal_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [7:0]  access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,
  output logic        access_error,
  output logic [7:0]  way_mask,
  output logic        inject_valid,
  output logic        inject_double,
  output logic [5:0]  inject_bit,
  input  logic        inject_used,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,
  input  logic        response_dropped,
  input  logic [3:0]  credit_error,
  input  logic        bad_request,
  input  logic        lookup_done,
  input  logic        sweep_done,
  input  logic [EPOCH_BITS-1:0] epoch
);

`ifdef COUCAL_READ_COMBINE
  localparam logic [3:0] REVISION = REVISION_B0;
`else
  localparam logic [3:0] REVISION = REVISION_A0;
`endif

  localparam logic [31:0] ID_VALUE = {12'd0, 8'(TRACKER_DEPTH), REVISION, ID_CODE};

  logic        request_sync;
  logic        acknowledge_q;
  logic        access_start;
  logic        write_strobe;
  logic [31:0] read_value;
  logic        address_known;
  logic        refused;
  logic [31:0] read_data_q;
  logic        error_q;

  logic [7:0]  way_mask_q;
  logic [7:0]  inject_q;
  logic [4:0]  error_status_q;
  logic [15:0] ecc_corrected_q;
  logic [15:0] ecc_uncorrectable_q;
  logic [15:0] dropped_responses_q;
  logic [15:0] credit_errors_q;
  logic [31:0] lookups_q;
  logic [15:0] bad_requests_q;

  logic [7:0]  way_mask_next;
  logic [7:0]  inject_next;
  logic [4:0]  error_status_next;
  logic [15:0] ecc_corrected_next;
  logic [15:0] ecc_uncorrectable_next;
  logic [15:0] dropped_responses_next;
  logic [15:0] credit_errors_next;
  logic [31:0] lookups_next;
  logic [15:0] bad_requests_next;

  logic        way_mask_refused;
  logic        inject_refused;
  logic [4:0]  error_events;
  logic [2:0]  credit_error_count;

  // Synchronize the ring request
  // The synchronizer resets to a raised request, so the acknowledge rises in the first cycle after a core reset
  // and no access starts before the request has been seen low. A request that was up across the reset is thus
  // acknowledged without being performed, and the ring node has already ended it with the error flag.
  coucal_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign access_start = running && request_sync && !acknowledge_q;
  assign write_strobe = access_start && access_write;

  // Refuse a way mask that empties either share and the reserved injection mode
  assign way_mask_refused = (access_write_data == 8'h00) || (access_write_data == 8'hFF);
  assign inject_refused = access_write_data[1:0] == 2'd3;

  // Collect the events of this cycle
  assign error_events[ERR_ECC_UNCORRECTABLE_BIT] = ecc_uncorrectable;
  assign error_events[ERR_ECC_CORRECTED_BIT] = ecc_corrected;
  assign error_events[ERR_DROPPED_RESPONSE_BIT] = response_dropped;
  assign error_events[ERR_CREDIT_BIT] = |credit_error;
  assign error_events[ERR_BAD_REQUEST_BIT] = bad_request;
  assign credit_error_count = 3'(credit_error[0]) + 3'(credit_error[1]) + 3'(credit_error[2]) + 3'(credit_error[3]);

  // Compute the register values after this cycle
  // An event in the cycle of a clearing write is kept, so no event is lost.
  always_comb begin
    way_mask_next = way_mask_q;
    inject_next = inject_used ? 8'd0 : inject_q;
    error_status_next = error_status_q | error_events;
    ecc_corrected_next = count16(ecc_corrected_q, 1'b0, 3'(ecc_corrected));
    ecc_uncorrectable_next = count16(ecc_uncorrectable_q, 1'b0, 3'(ecc_uncorrectable));
    dropped_responses_next = count16(dropped_responses_q, 1'b0, 3'(response_dropped));
    credit_errors_next = count16(credit_errors_q, 1'b0, credit_error_count);
    lookups_next = count32(lookups_q, 1'b0, lookup_done);
    bad_requests_next = count16(bad_requests_q, 1'b0, 3'(bad_request));
    if (write_strobe) begin
      case (access_address)
        REG_WAY_MASK: begin
          if (!way_mask_refused) begin
            way_mask_next = access_write_data;
          end
        end
        REG_ECC_INJECT: begin
          if (!inject_refused) begin
            inject_next = access_write_data;
          end
        end
        REG_ERR_STATUS: begin
          error_status_next = (error_status_q & ~access_write_data[4:0]) | error_events;
        end
        REG_ECC_CORRECTED: begin
          ecc_corrected_next = count16(ecc_corrected_q, 1'b1, 3'(ecc_corrected));
        end
        REG_ECC_UNCORRECTABLE: begin
          ecc_uncorrectable_next = count16(ecc_uncorrectable_q, 1'b1, 3'(ecc_uncorrectable));
        end
        REG_DROPPED_RESPONSES: begin
          dropped_responses_next = count16(dropped_responses_q, 1'b1, 3'(response_dropped));
        end
        REG_CREDIT_ERRORS: begin
          credit_errors_next = count16(credit_errors_q, 1'b1, credit_error_count);
        end
        REG_LOOKUPS: begin
          lookups_next = count32(lookups_q, 1'b1, lookup_done);
        end
        REG_BAD_REQUESTS: begin
          bad_requests_next = count16(bad_requests_q, 1'b1, 3'(bad_request));
        end
        default: begin
        end
      endcase
    end
  end

  // Select the reply value, which for a write is the value the register holds afterwards
  always_comb begin
    read_value = '0;
    address_known = 1'b1;
    refused = 1'b0;
    case (access_address)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_WAY_MASK: begin
        read_value = 32'(way_mask_next);
        refused = access_write && way_mask_refused;
      end
      REG_ECC_INJECT: begin
        read_value = 32'(inject_next);
        refused = access_write && inject_refused;
      end
      REG_ERR_STATUS: begin
        read_value = 32'(error_status_next);
      end
      REG_ECC_CORRECTED: begin
        read_value = 32'(ecc_corrected_next);
      end
      REG_ECC_UNCORRECTABLE: begin
        read_value = 32'(ecc_uncorrectable_next);
      end
      REG_DROPPED_RESPONSES: begin
        read_value = 32'(dropped_responses_next);
      end
      REG_CREDIT_ERRORS: begin
        read_value = 32'(credit_errors_next);
      end
      REG_LOOKUPS: begin
        read_value = lookups_next;
      end
      REG_STATUS: begin
        read_value = 32'({epoch, sweep_done});
      end
      REG_BAD_REQUESTS: begin
        read_value = 32'(bad_requests_next);
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // Update the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_mask_q <= WAY_MASK_RESET;
      inject_q <= '0;
      error_status_q <= '0;
      ecc_corrected_q <= '0;
      ecc_uncorrectable_q <= '0;
      dropped_responses_q <= '0;
      credit_errors_q <= '0;
      lookups_q <= '0;
      bad_requests_q <= '0;
    end else begin
      way_mask_q <= way_mask_next;
      inject_q <= inject_next;
      error_status_q <= error_status_next;
      ecc_corrected_q <= ecc_corrected_next;
      ecc_uncorrectable_q <= ecc_uncorrectable_next;
      dropped_responses_q <= dropped_responses_next;
      credit_errors_q <= credit_errors_next;
      lookups_q <= lookups_next;
      bad_requests_q <= bad_requests_next;
    end
  end

  // Hold the reply for the ring, qualified by the acknowledge
  always_ff @(posedge clk) begin
    if (access_start) begin
      read_data_q <= read_value;
      error_q <= !address_known || refused;
    end
  end

  assign access_acknowledge = acknowledge_q;
  assign access_read_data = read_data_q;
  assign access_error = error_q;

  // Drive the core controls
  assign way_mask = way_mask_q;
  assign inject_valid = inject_q[1:0] != 2'd0;
  assign inject_double = inject_q[1];
  assign inject_bit = inject_q[7:2];

  function automatic logic [15:0] count16(input logic [15:0] value, input logic clear, input logic [2:0] increment);
    logic [16:0] sum;
    sum = (clear ? 17'd0 : {1'b0, value}) + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [31:0] count32(input logic [31:0] value, input logic clear, input logic increment);
    logic [32:0] sum;
    sum = (clear ? 33'd0 : {1'b0, value}) + 33'(increment);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

endmodule
