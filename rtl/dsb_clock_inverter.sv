// ============================================================================
// dsb_clock_inverter.sv -- clock inverter wrapper
// ============================================================================

module dsb_clock_inverter (
  input  logic clk,
  output logic clk_inverted
);

  sg13g2_inv_4 u_inverter (
    .A (clk),
    .Y (clk_inverted)
  );

endmodule
