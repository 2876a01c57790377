// Four-state reset testbench
`timescale 1ns/1ps
module four_state_tb;

  localparam int OUTPUTS = 14;

  // Clocks, resets and test controls
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;

  // Functional inputs held idle
  logic [4:0] slice_id;
  logic ms_req_in_valid = 1'b0;
  logic [95:0] ms_req_in_flit = '0;
  logic ms_req_out_credit = 1'b0;
  logic ms_snp_out_credit = 1'b0;
  logic ms_rsp_in_valid = 1'b0;
  logic [31:0] ms_rsp_in_flit = '0;
  logic ms_cmp_out_credit = 1'b0;
  logic ms_mem_out_credit = 1'b0;
  logic cl_req_valid = 1'b0;
  logic [95:0] cl_req_data = '0;
  logic [7:0] cfg_in_data = '0;
  logic cfg_in_frame = 1'b0;

  // Outputs
  logic ms_req_in_credit;
  logic ms_req_out_valid;
  logic [95:0] ms_req_out_flit;
  logic ms_snp_out_valid;
  logic [95:0] ms_snp_out_flit;
  logic ms_rsp_in_credit;
  logic ms_cmp_out_valid;
  logic [63:0] ms_cmp_out_flit;
  logic ms_mem_out_valid;
  logic [95:0] ms_mem_out_flit;
  logic cl_req_ready;
  logic [7:0] cfg_out_data;
  logic cfg_out_frame;
  logic [8:0] scan_out;

  coucal_ha dut (.*);

  // Output names and widths, in the order of unknown_bits
  string names [OUTPUTS] = '{
    "ms_req_in_credit", "ms_req_out_valid", "ms_req_out_flit", "ms_snp_out_valid", "ms_snp_out_flit",
    "ms_rsp_in_credit", "ms_cmp_out_valid", "ms_cmp_out_flit", "ms_mem_out_valid", "ms_mem_out_flit",
    "cl_req_ready", "cfg_out_data", "cfg_out_frame", "scan_out"
  };
  int widths [OUTPUTS] = '{1, 1, 96, 1, 96, 1, 1, 64, 1, 96, 1, 8, 1, 9};

  function automatic int count_unknown(input logic [127:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknown_bits(input int index);
    case (index)
      0: return count_unknown(128'(ms_req_in_credit));
      1: return count_unknown(128'(ms_req_out_valid));
      2: return count_unknown(128'(ms_req_out_flit));
      3: return count_unknown(128'(ms_snp_out_valid));
      4: return count_unknown(128'(ms_snp_out_flit));
      5: return count_unknown(128'(ms_rsp_in_credit));
      6: return count_unknown(128'(ms_cmp_out_valid));
      7: return count_unknown(128'(ms_cmp_out_flit));
      8: return count_unknown(128'(ms_mem_out_valid));
      9: return count_unknown(128'(ms_mem_out_flit));
      10: return count_unknown(128'(cl_req_ready));
      11: return count_unknown(128'(cfg_out_data));
      12: return count_unknown(128'(cfg_out_frame));
      default: return count_unknown(128'(scan_out));
    endcase
  endfunction

  // Run options
  real core_period_ns = 1.176;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.1;
  int reset_cycles = 100;
  int idle_cycles = 600;
  int slice = 11;

  // Results per output
  int unknown_samples [OUTPUTS];
  int first_unknown [OUTPUTS];
  int known_from [OUTPUTS];
  int unknown_at_end [OUTPUTS];
  int request_credits = 0;
  int response_credits = 0;
  int unknown;
  int start_unknown = 0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("slice=%d", slice));
    slice_id = 5'(slice);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
      first_unknown[index] = -1;
      known_from[index] = -reset_cycles;
    end
    $display("four state: core %.3f ns, ring %.3f ns, %0d reset cycles, %0d idle cycles, slice %0d",
             core_period_ns, ring_period_ns, reset_cycles, idle_cycles, slice);

    // Count the unknown output bits before any clock edge or reset
    #0.05;
    for (int index = 0; index < OUTPUTS; index++) begin
      start_unknown += unknown_bits(index);
    end
    $display("report start unknown_bits %0d", start_unknown);

    // Assert both resets with every flop still unknown, then start the clocks
    #0.05;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      forever #(core_period_ns / 2) clk = !clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2) ring_clk = !ring_clk;
      end
    join_none

    // Sample every output a quarter period after each falling core edge
    // Cycles count from the release of both resets, so reset cycles are negative.
    for (int cycle = -reset_cycles; cycle < idle_cycles; cycle++) begin
      @(negedge clk);
      if (cycle == 0) begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("four state: resets released at %.3f ns", $realtime);
      end
      #(core_period_ns / 4);
      for (int index = 0; index < OUTPUTS; index++) begin
        unknown = unknown_bits(index);
        if (unknown != 0) begin
          known_from[index] = cycle + 1;
          if (cycle >= 0) begin
            unknown_samples[index]++;
            if (first_unknown[index] < 0) begin
              first_unknown[index] = cycle;
            end
          end
        end
        unknown_at_end[index] = unknown;
      end
      if (cycle >= 0) begin
        request_credits += (ms_req_in_credit === 1'b1);
        response_credits += (ms_rsp_in_credit === 1'b1);
      end
      if (cycle % 100 == 0) begin
        $display("four state: cycle %0d of %0d", cycle, idle_cycles);
        $fflush();
      end
    end

    // One line per output for the checking script
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("report output %s width %0d unknown_samples %0d first_unknown %0d known_from %0d unknown_at_end %0d",
               names[index], widths[index], unknown_samples[index], first_unknown[index], known_from[index],
               unknown_at_end[index]);
    end
    $display("report credits ms_req_in_credit %0d ms_rsp_in_credit %0d", request_credits, response_credits);
    $display("four state: done");
    $finish;
  end

endmodule
