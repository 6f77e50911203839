// ============================================================================
// dsb_history.sv -- chip history copies shared by the lanes
// ============================================================================

module dsb_history
  import dsb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,
  input  logic                              scan_en,
  // Unused with one lane, which reads on every other cycle by itself
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              phase,
  /* verilator lint_on UNUSEDSIGNAL */

  // Chip arrival
  input  logic                              chip_valid,
  input  logic [CHIP_BITS-1:0]              chip_index,
  input  logic [31:0]                       chip_data,
  output logic [CHIP_BITS-1:0]              history_latest,

  // Lane reads, each lane on its own phase
  input  logic [LANES-1:0]                  lane_read,
  input  logic [LANES-1:0][CHIP_BITS-1:0]   lane_current_addr,
  input  logic [LANES-1:0][CHIP_BITS-1:0]   lane_previous_addr,
  output logic [31:0]                       current_data,
  output logic [31:0]                       previous_data,

  // Memory BIST
  input  logic                              bist_en,
  input  logic                              bist_a_read,
  input  logic                              bist_a_write,
  input  logic                              bist_b_read,
  input  logic                              bist_b_write,
  input  logic [CHIP_BITS-1:0]              bist_addr,
  input  logic [31:0]                       bist_wdata,
  output logic [31:0]                       current_a_rdata,
  output logic [31:0]                       previous_a_rdata
);

  // ---------------------------------------------------------------------------
  // Newest chip
  // ---------------------------------------------------------------------------
  // Loaded with the write, so a read issued while it shows chip X comes at
  // least one cycle after the write of X. Resets to 255, one before chip 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_latest <= 8'hFF;
    end else if (clear) begin
      history_latest <= 8'hFF;
    end else if (chip_valid) begin
      history_latest <= chip_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port owner by phase
  // ---------------------------------------------------------------------------
  logic                 read;
  logic [CHIP_BITS-1:0] current_addr;
  logic [CHIP_BITS-1:0] previous_addr;

  if (LANES == 2) begin : g_two_lanes
    assign read          = (phase ? lane_read[1]          : lane_read[0]) & ~clear;
    assign current_addr  = phase ? lane_current_addr[1]  : lane_current_addr[0];
    assign previous_addr = phase ? lane_previous_addr[1] : lane_previous_addr[0];
  end else begin : g_one_lane
    assign read          = lane_read[0] & ~clear;
    assign current_addr  = lane_current_addr[0];
    assign previous_addr = lane_previous_addr[0];
  end

  // ---------------------------------------------------------------------------
  // History copies
  // ---------------------------------------------------------------------------
  logic [31:0] current_b_rdata;
  logic [31:0] previous_b_rdata;

  dsb_sram_256x32 u_current (
    .clk          (clk),
    .a_read       (1'b0),
    .a_write      (chip_valid),
    .a_addr       (chip_index),
    .a_wdata      (chip_data),
    .a_rdata      (current_a_rdata),
    .b_read       (read),
    .b_write      (1'b0),
    .b_addr       (current_addr),
    .b_wdata      ('0),
    .b_rdata      (current_b_rdata),
    .bist_en      (bist_en),
    .bist_a_read  (bist_a_read),
    .bist_a_write (bist_a_write),
    .bist_b_read  (bist_b_read),
    .bist_b_write (bist_b_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata)
  );

  dsb_sram_256x32 u_previous (
    .clk          (clk),
    .a_read       (1'b0),
    .a_write      (chip_valid),
    .a_addr       (chip_index),
    .a_wdata      (chip_data),
    .a_rdata      (previous_a_rdata),
    .b_read       (read),
    .b_write      (1'b0),
    .b_addr       (previous_addr),
    .b_wdata      ('0),
    .b_rdata      (previous_b_rdata),
    .bist_en      (bist_en),
    .bist_a_read  (bist_a_read),
    .bist_a_write (bist_a_write),
    .bist_b_read  (bist_b_read),
    .bist_b_write (bist_b_write),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata)
  );

  // ---------------------------------------------------------------------------
  // Capture registers at the macro outputs
  // ---------------------------------------------------------------------------
  // No logic may sit between the macro outputs and these flops, because the
  // read takes most of the cycle. BIST port B reads use them too.
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read | bist_b_read;
    end
  end

  dsb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    current_data  <= current_b_rdata;
    previous_data <= previous_b_rdata;
  end

endmodule
