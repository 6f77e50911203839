// ============================================================================
// dsb_reset_sync.sv -- reset release synchronizer with test bypass
// ============================================================================

module dsb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic rst_n_gated;

  // Reset held inactive in test mode so scan shifts every flop
  assign rst_n_gated = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge rst_n_gated) begin
    if (!rst_n_gated) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2 | test_mode;

endmodule
