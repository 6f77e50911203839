// ============================================================================
// kit_cells.sv -- behavioural stand-ins of kit cells for RTL runs
// ============================================================================
// The kit's own cell models do not parse in the simulator. These replace the
// four cells that the RTL instantiates, in RTL runs only.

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

// Two-input multiplexer
module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule

// Two-input AND
module sg13g2_and2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A & B;

endmodule

// Inverter
module sg13g2_inv_4 (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
