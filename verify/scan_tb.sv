// ============================================================================
// scan_tb.sv -- scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module dsb_scan_tb;

  localparam int  CHAINS      = 20;
  localparam real HALF_NS     = 20.0;
  localparam real SAMPLE_NS   = 18.0;
  localparam int  WALK_BITS   = 128;
  localparam int  EXTRA_BITS  = 32;
  localparam int  FLUSH_BITS  = 64;

  // --------------------------------------------------------------------------
  // Design under test in shift mode
  // --------------------------------------------------------------------------
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        tck           = 1'b0;
  logic        tms           = 1'b0;
  logic        tdi           = 1'b0;
  logic        tdo;
  logic        trst_n        = 1'b1;
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic [19:0] scan_in       = '0;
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

  // --------------------------------------------------------------------------
  // Patterns: walking one and walking zero, then a random word longer than
  // the chain
  // --------------------------------------------------------------------------
  int   length [CHAINS];
  int   pattern_bits [CHAINS];
  logic stream_in  [CHAINS][$];
  logic stream_out [CHAINS][$];
  int   cycles;

  task automatic build_patterns();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $error("chain lengths missing");
        $finish;
      end
      for (int bit_index = 0; bit_index < WALK_BITS; bit_index++)
        stream_in[chain].push_back(((bit_index % 8) == ((bit_index / 8 + chain) % 8)) ^ (bit_index >= WALK_BITS / 2));
      repeat (length[chain] + EXTRA_BITS)
        stream_in[chain].push_back(1'($urandom));
      pattern_bits[chain] = stream_in[chain].size();
      if (length[chain] + pattern_bits[chain] > longest)
        longest = length[chain] + pattern_bits[chain];
    end
    cycles = longest + FLUSH_BITS;
    for (int chain = 0; chain < CHAINS; chain++)
      while (stream_in[chain].size() < cycles)
        stream_in[chain].push_back(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Shift: inputs change at the falling edge, outputs are sampled just
  // before the rising edge, so a bit shows after exactly one cycle per flop
  // --------------------------------------------------------------------------
  int tdo_high = 0;

  always @(clk)
    if (tdo !== 1'b0)
      tdo_high++;

  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_in[chain][cycle];
      #(SAMPLE_NS);
      if (tdo !== 1'b0)
        tdo_high++;
      for (int chain = 0; chain < CHAINS; chain++)
        stream_out[chain].push_back(scan_out[chain]);
      #(HALF_NS - SAMPLE_NS);
      clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
    end
  endtask

  // cycles after which the pattern emerged, or -1
  function automatic int measured_delay(int chain);
    for (int delay = 0; delay + pattern_bits[chain] <= cycles; delay++) begin
      bit found;
      found = 1'b1;
      for (int index = 0; index < pattern_bits[chain] && found; index++)
        if (stream_out[chain][index + delay] !== stream_in[chain][index])
          found = 1'b0;
      if (found)
        return delay;
    end
    return -1;
  endfunction

  initial begin : main
    int failed;
    int shortest;
    int longest;
    build_patterns();
    shift();

    failed = 0;
    shortest = length[0];
    longest = length[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int index = 0; index < pattern_bits[chain]; index++)
        if (stream_out[chain][index + length[chain]] !== stream_in[chain][index]) begin
          if (first < 0)
            first = index;
          mismatches++;
        end
      if (mismatches > 0) begin
        int delay;
        delay = measured_delay(chain);
        if (delay >= 0)
          $display("SCAN chain %0d: pattern emerged after %0d cycles, expected %0d", chain, delay, length[chain]);
        else
          $display("SCAN chain %0d: %0d of %0d bits wrong, first at bit %0d, no shift of the pattern matches",
                   chain, mismatches, pattern_bits[chain], first);
        failed++;
      end
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (tdo_high > 0)
      $display("SCAN tdo not 0 in %0d samples during test mode", tdo_high);

    if (failed == 0 && tdo_high == 0) begin
      $display("SCAN PASS %0d chains of %0d to %0d flops shifted in %0d cycles, tdo 0 throughout",
               CHAINS, shortest, longest, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains wrong%s", failed, CHAINS, tdo_high > 0 ? ", tdo not 0" : "");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
