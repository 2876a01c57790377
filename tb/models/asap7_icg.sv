// ASAP7 clock-gate cell models

// The kit's Liberty gives the ICG cells only a statetable, which Yosys
// does not turn into a model, so every drive and flavour maps onto this
// latch-based gate. The latch is open while CLK is low and holds ENA or SE
// through the high phase.
module asap7_icg (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

`define ASAP7_ICG_CELL(name) \
  module name (input logic ENA, input logic SE, input logic CLK, output logic GCLK); \
    asap7_icg gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK)); \
  endmodule

`define ASAP7_ICG_FLAVOURS(drive) \
  `ASAP7_ICG_CELL(ICG``drive``_ASAP7_75t_L) \
  `ASAP7_ICG_CELL(ICG``drive``_ASAP7_75t_R) \
  `ASAP7_ICG_CELL(ICG``drive``_ASAP7_75t_SL) \
  `ASAP7_ICG_CELL(ICG``drive``_ASAP7_75t_SRAM)

`ASAP7_ICG_FLAVOURS(x1)
`ASAP7_ICG_FLAVOURS(x2)
`ASAP7_ICG_FLAVOURS(x2p67DC)
`ASAP7_ICG_FLAVOURS(x3)
`ASAP7_ICG_FLAVOURS(x4)
`ASAP7_ICG_FLAVOURS(x4DC)
`ASAP7_ICG_FLAVOURS(x5)
`ASAP7_ICG_FLAVOURS(x5p33DC)
`ASAP7_ICG_FLAVOURS(x6p67DC)
`ASAP7_ICG_FLAVOURS(x8DC)

`undef ASAP7_ICG_FLAVOURS
`undef ASAP7_ICG_CELL
