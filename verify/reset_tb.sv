// ============================================================================
// reset_tb.sv -- control outputs known after reset from all-X
// ============================================================================

`timescale 1ns/1ps

module dsb_reset_tb;

  localparam real CLK_HALF_NS   = 7.6294 / 2.0;
  localparam real TCK_HALF_NS   = 25.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 3;
  localparam int  RUN_CYCLES    = 400;
  localparam int  SIGNALS       = 16;

  // --------------------------------------------------------------------------
  // Design under test, data inputs left unknown
  // --------------------------------------------------------------------------
  logic        clk           = 1'b0;
  logic        rst_n;
  logic [31:0] s_axis_tdata  = 'x;
  logic        s_axis_tuser  = 1'bx;
  logic        s_axis_tlast  = 1'bx;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        tck           = 1'b0;
  logic        tms           = 1'b1;
  logic        tdi           = 1'bx;
  logic        tdo;
  logic        trst_n;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [19:0] scan_in       = 'x;
  logic [19:0] scan_out;

  dsb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.3;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Watched outputs, at the top and at each bank's ports
  // --------------------------------------------------------------------------
  string names [SIGNALS] = '{
    "s_axis_tready", "m_axis_tvalid", "tdo", "scan_out",
    "u_bank0.sym_valid", "u_bank0.sym_drop", "u_bank0.bist_fail",
    "u_bank1.sym_valid", "u_bank1.sym_drop", "u_bank1.bist_fail",
    "u_bank2.sym_valid", "u_bank2.sym_drop", "u_bank2.bist_fail",
    "u_bank3.sym_valid", "u_bank3.sym_drop", "u_bank3.bist_fail"
  };

  function automatic logic [SIGNALS-1:0] unknown_now();
    logic [SIGNALS-1:0] unknown;
    unknown[0]  = $isunknown(s_axis_tready);
    unknown[1]  = $isunknown(m_axis_tvalid);
    unknown[2]  = $isunknown(tdo);
    unknown[3]  = $isunknown(scan_out);
    unknown[4]  = $isunknown(dut.u_bank0.sym_valid);
    unknown[5]  = $isunknown(dut.u_bank0.sym_drop);
    unknown[6]  = $isunknown(dut.u_bank0.bist_fail);
    unknown[7]  = $isunknown(dut.u_bank1.sym_valid);
    unknown[8]  = $isunknown(dut.u_bank1.sym_drop);
    unknown[9]  = $isunknown(dut.u_bank1.bist_fail);
    unknown[10] = $isunknown(dut.u_bank2.sym_valid);
    unknown[11] = $isunknown(dut.u_bank2.sym_drop);
    unknown[12] = $isunknown(dut.u_bank2.bist_fail);
    unknown[13] = $isunknown(dut.u_bank3.sym_valid);
    unknown[14] = $isunknown(dut.u_bank3.sym_drop);
    unknown[15] = $isunknown(dut.u_bank3.bist_fail);
    return unknown;
  endfunction

  bit  watching = 1'b0;
  int  samples  = 0;
  int  unknown_count [SIGNALS];
  real first_seen    [SIGNALS];

  task automatic sample();
    logic [SIGNALS-1:0] unknown;
    if (!watching)
      return;
    samples++;
    unknown = unknown_now();
    for (int index = 0; index < SIGNALS; index++)
      if (unknown[index]) begin
        if (unknown_count[index] == 0)
          first_seen[index] = $realtime;
        unknown_count[index]++;
      end
  endtask

  always @(negedge clk) sample();
  always @(posedge tck) sample();

  // --------------------------------------------------------------------------
  // Both resets asserted from unknown, then released
  // --------------------------------------------------------------------------
  initial begin : main
    int failed;
    unknown_count = '{default: 0};
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;

    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // trst_n rises with TMS high, then the TAP parks in Run-Test/Idle
    @(negedge tck);
    trst_n = 1'b1;
    repeat (5) @(negedge tck);
    tms = 1'b0;

    repeat (RUN_CYCLES) @(negedge clk);

    failed = 0;
    for (int index = 0; index < SIGNALS; index++)
      if (unknown_count[index] > 0) begin
        $display("RESET unknown %s in %0d of %0d samples, first at %.1f ns", names[index],
                 unknown_count[index], samples, first_seen[index]);
        failed++;
      end
    if (failed == 0) begin
      $display("RESET PASS %0d outputs known in all %0d samples from reset", SIGNALS, samples);
    end else begin
      $display("RESET FAIL %0d of %0d outputs unknown after reset", failed, SIGNALS);
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
