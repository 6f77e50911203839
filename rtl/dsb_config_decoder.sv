// ============================================================================
// dsb_config_decoder.sv -- configuration word to the owning bank
// ============================================================================

module dsb_config_decoder
  import dsb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             word_valid,
  // Bits 31:21 and 7 are reserved
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      word_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [BANKS-1:0] cfg_valid,
  output logic             cfg_lane,
  output logic [3:0]       cfg_slot,
  output logic [2:0]       cfg_mask,
  output logic [1:0]       cfg_mode,
  output logic [3:0]       cfg_step,
  output logic [3:0]       cfg_offset,
  output logic             cfg_drop
);

  // ---------------------------------------------------------------------------
  // Word fields
  // ---------------------------------------------------------------------------
  localparam logic [7:0] USER_LIMIT = 8'(64 * LANES);

  logic [6:0] user;
  logic       in_range;
  logic       accept;

  assign user     = word_data[6:0];
  assign in_range = {1'b0, user} < USER_LIMIT;
  assign accept   = word_valid & in_range;

  // ---------------------------------------------------------------------------
  // Bank select and drop count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_drop  <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        cfg_valid[bank] <= accept & (user[5:4] == 2'(bank));
      end
      cfg_drop <= word_valid & ~in_range;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared field register
  // ---------------------------------------------------------------------------
  logic field_clk;

  dsb_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    cfg_lane   <= user[6];
    cfg_slot   <= user[3:0];
    cfg_mode   <= word_data[9:8];
    cfg_step   <= word_data[13:10];
    cfg_offset <= word_data[17:14];
    cfg_mask   <= word_data[20:18];
  end

endmodule
