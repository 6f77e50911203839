// ============================================================================
// dsb_bank_bist.sv -- bank BIST commands, read compare and fail flags
// ============================================================================

module dsb_bank_bist
  import dsb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Commands from the partition edge registers
  input  logic                          bist_en,
  input  logic                          bist_port,
  input  logic                          bist_write,
  input  logic                          bist_read,
  input  logic [BIST_ADDR_BITS-1:0]     bist_addr,
  input  logic                          bist_data,
  input  logic                          bist_check,
  input  logic                          bist_expect,

  // Shared command nets to every macro
  output logic                          macro_bist_en,
  output logic                          tap_a_read,
  output logic                          tap_a_write,
  output logic                          tap_b_read,
  output logic                          tap_b_write,
  output logic                          history_a_read,
  output logic                          history_a_write,
  output logic                          history_b_read,
  output logic                          history_b_write,
  output logic [BIST_ADDR_BITS-1:0]     macro_addr,
  output logic [31:0]                   macro_wdata,

  // Read data
  input  logic [LANES-1:0][31:0]        tap_a_rdata,
  input  logic [LANES-1:0][31:0]        tap_b_rdata,
  input  logic [31:0]                   current_a_rdata,
  input  logic [31:0]                   previous_a_rdata,
  input  logic [31:0]                   current_b_data,
  input  logic [31:0]                   previous_b_data,

  output logic [2*MACROS_PER_BANK-1:0]  fail
);

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------
  // The 256-word macros get no enable for addresses 256 to 511
  logic upper_half;
  logic write_data;

  assign upper_half  = bist_addr[8];
  assign macro_wdata = {32{write_data}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en   <= 1'b0;
      tap_a_read      <= 1'b0;
      tap_a_write     <= 1'b0;
      tap_b_read      <= 1'b0;
      tap_b_write     <= 1'b0;
      history_a_read  <= 1'b0;
      history_a_write <= 1'b0;
      history_b_read  <= 1'b0;
      history_b_write <= 1'b0;
      macro_addr      <= '0;
      write_data      <= 1'b0;
    end else begin
      macro_bist_en   <= bist_en;
      tap_a_read      <= bist_read & ~bist_port;
      tap_a_write     <= bist_write & ~bist_port;
      tap_b_read      <= bist_read & bist_port;
      tap_b_write     <= bist_write & bist_port;
      history_a_read  <= bist_read & ~bist_port & ~upper_half;
      history_a_write <= bist_write & ~bist_port & ~upper_half;
      history_b_read  <= bist_read & bist_port & ~upper_half;
      history_b_write <= bist_write & bist_port & ~upper_half;
      macro_addr      <= bist_addr;
      write_data      <= bist_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare pipeline
  // ---------------------------------------------------------------------------
  // The check travels with its read through the command register, the macro
  // output and the capture register, where the compare is made.
  typedef struct packed {
    logic check;
    logic expected;
    logic port;
    logic upper_half;
  } compare_t;

  compare_t [3:1] compare;
  logic           a_read_issued;
  logic           b_read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare       <= '0;
      a_read_issued <= 1'b0;
      b_read_issued <= 1'b0;
    end else begin
      compare[1]    <= '{check: bist_check, expected: bist_expect, port: bist_port, upper_half: upper_half};
      compare[2]    <= compare[1];
      compare[3]    <= compare[2];
      a_read_issued <= tap_a_read;
      b_read_issued <= tap_b_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture registers for reads the lanes do not capture
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][31:0] tap_a_capture;
  logic [LANES-1:0][31:0] tap_b_capture;
  logic [31:0]            current_a_capture;
  logic [31:0]            previous_a_capture;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap_capture
    logic a_clk;
    logic b_clk;

    dsb_clock_gate u_a_gate (
      .clk       (clk),
      .enable    (a_read_issued),
      .scan_en   (scan_en),
      .gated_clk (a_clk)
    );

    dsb_clock_gate u_b_gate (
      .clk       (clk),
      .enable    (b_read_issued),
      .scan_en   (scan_en),
      .gated_clk (b_clk)
    );

    always_ff @(posedge a_clk) begin
      tap_a_capture[lane] <= tap_a_rdata[lane];
    end

    always_ff @(posedge b_clk) begin
      tap_b_capture[lane] <= tap_b_rdata[lane];
    end
  end

  logic history_a_clk;

  dsb_clock_gate u_history_a_gate (
    .clk       (clk),
    .enable    (a_read_issued),
    .scan_en   (scan_en),
    .gated_clk (history_a_clk)
  );

  always_ff @(posedge history_a_clk) begin
    current_a_capture  <= current_a_rdata;
    previous_a_capture <= previous_a_rdata;
  end

  // ---------------------------------------------------------------------------
  // Sticky fail flags, bit 2m + p
  // ---------------------------------------------------------------------------
  logic [MACROS_PER_BANK-1:0][1:0][31:0] captured;
  logic [MACROS_PER_BANK-1:0]            masked;
  logic [2*MACROS_PER_BANK-1:0]          mismatch;
  logic                                  run_start;

  assign captured[0] = {tap_b_capture[0], tap_a_capture[0]};
  assign captured[1] = {current_b_data, current_a_capture};
  assign captured[2] = {previous_b_data, previous_a_capture};
  assign masked[0]   = 1'b0;
  assign masked[1]   = compare[3].upper_half;
  assign masked[2]   = compare[3].upper_half;

  if (LANES == 2) begin : g_lane1_taps
    assign captured[3] = {tap_b_capture[1], tap_a_capture[1]};
    assign masked[3]   = 1'b0;
  end

  for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_compare
    for (genvar port = 0; port < 2; port++) begin : g_port
      assign mismatch[2 * macro + port] = compare[3].check
                                        & (compare[3].port == 1'(port))
                                        & ~masked[macro]
                                        & (|(captured[macro][port] ^ {32{compare[3].expected}}));
    end
  end

  assign run_start = bist_en & ~macro_bist_en;

  logic [2*MACROS_PER_BANK-1:0] flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (run_start) begin
      flags <= '0;
    end else begin
      flags <= flags | mismatch;
    end
  end

  assign fail = flags;

endmodule
