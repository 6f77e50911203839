// ============================================================================
// dsb_tap_update.sv -- LMS update of one tap word
// ============================================================================

module dsb_tap_update
  import dsb_pkg::*;
(
  input  logic                          clk,

  // Update multiply stage
  input  logic                          fresh,
  input  logic [2*TAP_BITS-1:0]         tap_word,
  input  logic signed [ERROR_BITS-1:0]  error_i,
  input  logic signed [ERROR_BITS-1:0]  error_q,
  input  logic signed [SAMPLE_BITS-1:0] previous_i,
  input  logic signed [SAMPLE_BITS-1:0] previous_q,

  // Shift and add stage
  input  logic [3:0]                    step,
  output logic [2*TAP_BITS-1:0]         updated_word
);

  localparam int SUM_BITS = TAP_BITS + 2;

  localparam logic signed [SUM_BITS-1:0] TAP_MAX = SUM_BITS'((1 << (TAP_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-1:0] TAP_MIN = -SUM_BITS'(1 << (TAP_BITS - 1));

  function automatic logic signed [TAP_BITS-1:0] saturate_tap(
    input logic signed [SUM_BITS-1:0] value
  );
    if (value > TAP_MAX) begin
      return TAP_MAX[TAP_BITS-1:0];
    end
    if (value < TAP_MIN) begin
      return TAP_MIN[TAP_BITS-1:0];
    end
    return value[TAP_BITS-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Update multiply
  // ---------------------------------------------------------------------------
  logic signed [UPDATE_BITS-1:0] gradient_i;
  logic signed [UPDATE_BITS-1:0] gradient_q;
  logic signed [TAP_BITS-1:0]    tap_i;
  logic signed [TAP_BITS-1:0]    tap_q;

  // A fresh job's previous window may never have been written, so its
  // product is forced to zero rather than relying on a zero error.
  always_ff @(posedge clk) begin
    gradient_i <= fresh ? '0 : UPDATE_BITS'(error_i) * UPDATE_BITS'(previous_i)
                             + UPDATE_BITS'(error_q) * UPDATE_BITS'(previous_q);
    gradient_q <= fresh ? '0 : UPDATE_BITS'(error_q) * UPDATE_BITS'(previous_i)
                             - UPDATE_BITS'(error_i) * UPDATE_BITS'(previous_q);
    tap_i      <= fresh ? '0 : tap_word[TAP_BITS-1:0];
    tap_q      <= fresh ? '0 : tap_word[2*TAP_BITS-1:TAP_BITS];
  end

  // ---------------------------------------------------------------------------
  // Step shift, add and saturate
  // ---------------------------------------------------------------------------
  logic signed [UPDATE_BITS-1:0] term_i;
  logic signed [UPDATE_BITS-1:0] term_q;
  logic signed [SUM_BITS-1:0]    sum_i;
  logic signed [SUM_BITS-1:0]    sum_q;

  assign term_i = gradient_i >>> step;
  assign term_q = gradient_q >>> step;
  assign sum_i  = SUM_BITS'(tap_i) + SUM_BITS'(term_i);
  assign sum_q  = SUM_BITS'(tap_q) + SUM_BITS'(term_q);

  always_ff @(posedge clk) begin
    updated_word <= {saturate_tap(sum_q), saturate_tap(sum_i)};
  end

endmodule
