// Simulation model of the fakeram7_128x64 macro
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  // Behavioural model for simulation only. The kit ships an empty stub for this macro.

  reg [63:0] memory [0:127];

  // Write the word when enabled
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read the word when enabled
  // A read of the address written in the same cycle returns the old word, as in the kit's fakeram_256x128 model.
  // The output holds its last value while ce_in is low, where the kit's model drives unknown values.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
