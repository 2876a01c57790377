// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  parameter int CHAINS = 9;

  // Clocks, resets and test controls
  // The tester holds both resets inactive while it shifts, and test mode
  // hands the reset pins straight to the flops.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs held idle
  logic [4:0] slice_id = 5'd11;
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

  // Functional outputs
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

  coucal_ha dut (.*);

  // Flop outputs of every chain, in chain order
  `include "scan_stages.svh"

  string pattern_file;
  string output_file;
  string stage_file;
  string header;
  int cycles;
  int stage_cycles;
  int pattern_fd;
  int output_fd;
  int stage_fd;

  initial begin
    // Read the run options
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file) ||
        !$value$plusargs("stages=%s", stage_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("stage_cycles=%d", stage_cycles)) begin
      $fatal(1, "scan shift: give +patterns, +outputs, +stages, +cycles and +stage_cycles");
    end
    pattern_fd = $fopen(pattern_file, "r");
    output_fd = $fopen(output_file, "w");
    stage_fd = $fopen(stage_file, "w");
    if (pattern_fd == 0 || output_fd == 0 || stage_fd == 0) begin
      $fatal(1, "scan shift: cannot open the pattern, output or stage file");
    end

    // Skip the generator's title line
    void'($fgets(header, pattern_fd));

    // Shift one bit into every chain per cycle, with both clocks in phase
    // Scan inputs change and outputs are sampled while both clocks are low.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(pattern_fd, "%b\n", scan_in) != 1) begin
        $fatal(1, "scan shift: pattern file ends at cycle %0d", cycle);
      end
      #2.5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      #2;
      $fwrite(output_fd, "%b\n", scan_out);
      if (cycle >= cycles - stage_cycles) begin
        write_stages(stage_fd);
      end
      if (cycle % 250 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
      #0.5;
    end

    $fclose(pattern_fd);
    $fclose(output_fd);
    $fclose(stage_fd);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
