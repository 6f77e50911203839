// ============================================================================
// gate_clock_cells.v -- clock gate models that Liberty import leaves out
// ============================================================================
// The Liberty import gives every other cell of the kit. The integrated clock
// gates are described by a state table there, which the import skips.

`timescale 1ns/1ps

// Clock gate with scan enable, latch transparent while CLK is low
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

// Clock gate without scan enable
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE)
    if (!CLK)
      enable_latch <= GATE;

  assign GCLK = CLK & enable_latch;

endmodule
