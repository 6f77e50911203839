// ============================================================================
// dsb_tap_apply.sv -- complex tap product and accumulator
// ============================================================================

module dsb_tap_apply
  import dsb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  // Apply multiply stage
  input  logic [2*TAP_BITS-1:0]                 tap_word,
  input  logic signed [SAMPLE_BITS-1:0]         sample_i,
  input  logic signed [SAMPLE_BITS-1:0]         sample_q,

  // Accumulate stage
  input  logic                                  accumulate,
  input  logic                                  first,
  output logic signed [ACC_BITS-SOFT_SHIFT-1:0] scaled_i,
  output logic signed [ACC_BITS-SOFT_SHIFT-1:0] scaled_q
);

  // A sum of two tap products needs one bit over the product, because
  // (-32768 * -128) twice reaches 2^23 on the Q side.
  localparam int PRODUCT_BITS = TAP_BITS + SAMPLE_BITS + 1;

  // ---------------------------------------------------------------------------
  // Apply multiply
  // ---------------------------------------------------------------------------
  logic signed [TAP_BITS-1:0]     tap_i;
  logic signed [TAP_BITS-1:0]     tap_q;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;

  assign tap_i = tap_word[TAP_BITS-1:0];
  assign tap_q = tap_word[2*TAP_BITS-1:TAP_BITS];

  always_ff @(posedge clk) begin
    product_i <= PRODUCT_BITS'(tap_i) * PRODUCT_BITS'(sample_i)
               - PRODUCT_BITS'(tap_q) * PRODUCT_BITS'(sample_q);
    product_q <= PRODUCT_BITS'(tap_i) * PRODUCT_BITS'(sample_q)
               + PRODUCT_BITS'(tap_q) * PRODUCT_BITS'(sample_i);
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------
  logic                       accumulator_clk;
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;

  dsb_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    sum_i <= (first ? '0 : sum_i) + ACC_BITS'(product_i);
    sum_q <= (first ? '0 : sum_q) + ACC_BITS'(product_q);
  end

  assign scaled_i = sum_i[ACC_BITS-1:SOFT_SHIFT];
  assign scaled_q = sum_q[ACC_BITS-1:SOFT_SHIFT];

endmodule
