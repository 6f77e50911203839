// ============================================================================
// dsb_scan_out_gate.sv -- scan output forced low outside test mode
// ============================================================================

module dsb_scan_out_gate (
  input  logic chain_tail,
  input  logic test_mode,
  output logic scan_out
);

  // Kept as a cell so that scan stitching can reconnect the chain's last flop
  sg13g2_and2_1 u_gate (
    .A (chain_tail),
    .B (test_mode),
    .X (scan_out)
  );

endmodule
