// ============================================================================
// dsb_symbol_decision.sv -- soft symbol, QPSK decision and error
// ============================================================================

module dsb_symbol_decision
  import dsb_pkg::*;
(
  input  logic signed [ACC_BITS-SOFT_SHIFT-1:0] scaled_i,
  input  logic signed [ACC_BITS-SOFT_SHIFT-1:0] scaled_q,
  input  logic                                  use_pilot,
  input  logic                                  pilot_i,
  input  logic                                  pilot_q,
  output logic signed [SAMPLE_BITS-1:0]         soft_i,
  output logic signed [SAMPLE_BITS-1:0]         soft_q,
  output logic signed [ERROR_BITS-1:0]          error_i,
  output logic signed [ERROR_BITS-1:0]          error_q
);

  localparam int SCALED_BITS = ACC_BITS - SOFT_SHIFT;

  localparam logic signed [SCALED_BITS-1:0] SOFT_MAX = SCALED_BITS'((1 << (SAMPLE_BITS - 1)) - 1);
  // The lower bound is -127, not -128, because the decoder maps soft symbols
  // symmetrically. The error then stays within -191 to +191.
  localparam logic signed [SCALED_BITS-1:0] SOFT_MIN = -SOFT_MAX;
  localparam logic signed [ERROR_BITS-1:0]  LEVEL    = ERROR_BITS'(QPSK_LEVEL);

  function automatic logic signed [SAMPLE_BITS-1:0] saturate_soft(
    input logic signed [SCALED_BITS-1:0] value
  );
    if (value > SOFT_MAX) begin
      return SOFT_MAX[SAMPLE_BITS-1:0];
    end
    if (value < SOFT_MIN) begin
      return SOFT_MIN[SAMPLE_BITS-1:0];
    end
    return value[SAMPLE_BITS-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Saturate
  // ---------------------------------------------------------------------------
  assign soft_i = saturate_soft(scaled_i);
  assign soft_q = saturate_soft(scaled_q);

  // ---------------------------------------------------------------------------
  // Reference point and error
  // ---------------------------------------------------------------------------
  logic negative_i;
  logic negative_q;

  assign negative_i = use_pilot ? pilot_i : soft_i[SAMPLE_BITS-1];
  assign negative_q = use_pilot ? pilot_q : soft_q[SAMPLE_BITS-1];

  assign error_i = (negative_i ? -LEVEL : LEVEL) - ERROR_BITS'(soft_i);
  assign error_q = (negative_q ? -LEVEL : LEVEL) - ERROR_BITS'(soft_q);

endmodule
