// ============================================================================
// dsb_symbol_skid.sv -- two-entry skid merging the lanes' symbols
// ============================================================================

module dsb_symbol_skid (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Symbols by lane
  input  logic [1:0]       lane_valid,
  input  logic [1:0]       lane_pilot,
  input  logic [1:0][3:0]  lane_slot,
  input  logic [1:0][7:0]  lane_i,
  input  logic [1:0][7:0]  lane_q,
  input  logic [1:0][7:0]  lane_end,

  // Partition output
  output logic             sym_valid,
  output logic             sym_lane,
  output logic [3:0]       sym_slot,
  output logic [7:0]       sym_i,
  output logic [7:0]       sym_q,
  output logic             sym_pilot,
  output logic [7:0]       sym_end
);

  typedef struct packed {
    logic       lane;
    logic [3:0] slot;
    logic [7:0] i;
    logic [7:0] q;
    logic       pilot;
    logic [7:0] end_index;
  } symbol_t;

  symbol_t [1:0] incoming;
  symbol_t       output_entry;
  symbol_t       spare_entry;
  logic          spare_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_incoming
    assign incoming[lane] = '{
      lane:      1'(lane),
      slot:      lane_slot[lane],
      i:         lane_i[lane],
      q:         lane_q[lane],
      pilot:     lane_pilot[lane],
      end_index: lane_end[lane]
    };
  end

  // ---------------------------------------------------------------------------
  // Output entry
  // ---------------------------------------------------------------------------
  // The spare goes first, then lane 0, then lane 1
  logic output_enable;
  logic output_clk;

  assign output_enable = spare_valid | (|lane_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= output_enable;
    end
  end

  // Gates over registers with a reset also open while the reset is low,
  // because a simulation that starts with the reset already low sees no
  // reset edge and would leave those registers in their start state.
  dsb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_entry <= '0;
    end else if (spare_valid) begin
      output_entry <= spare_entry;
    end else if (lane_valid[0]) begin
      output_entry <= incoming[0];
    end else begin
      output_entry <= incoming[1];
    end
  end

  assign sym_lane  = output_entry.lane;
  assign sym_slot  = output_entry.slot;
  assign sym_i     = output_entry.i;
  assign sym_q     = output_entry.q;
  assign sym_pilot = output_entry.pilot;
  assign sym_end   = output_entry.end_index;

  // ---------------------------------------------------------------------------
  // Spare entry
  // ---------------------------------------------------------------------------
  // Holds lane 1 when both lanes finish together, or a symbol that arrives
  // while the spare drains. Each lane emits at most one symbol in 32 cycles,
  // so it never overflows.
  logic spare_load;
  logic spare_clk;

  assign spare_load = spare_valid ? (|lane_valid) : (&lane_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_load;
    end
  end

  dsb_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (lane_valid[1]) begin
      spare_entry <= incoming[1];
    end else begin
      spare_entry <= incoming[0];
    end
  end

endmodule
