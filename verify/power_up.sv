// ============================================================================
// power_up.sv -- unknown reset pins at power-up for netlist runs
// ============================================================================

`timescale 1ns/1ps

module dsb_power_up;

  // The testbench asserts both resets from time 0, which the flops' edge
  // triggered reset in the Liberty models never sees. Holding the pins unknown
  // for the first picosecond gives them the edge they wait for.
  initial begin
    force dsb_tb.dut.rst_n  = 1'bx;
    force dsb_tb.dut.trst_n = 1'bx;
    #0.001;
    release dsb_tb.dut.rst_n;
    release dsb_tb.dut.trst_n;
  end

endmodule
