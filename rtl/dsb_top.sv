// ============================================================================
// dsb_top.sv -- Bluethroat-DSB top level with four bank partitions
// ============================================================================

module dsb_top
  import dsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  // tlast is accepted and ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic        s_axis_tlast,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  // Bits 19:16 reach the top's own chains only when scan is stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets and test clock
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic tap_clk;
  logic tck_inverted;
  logic tap_falling_clk;
  logic tap_trst_n;
  logic tap_data_rst_n;
  logic test_rst_n;

  dsb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dsb_clock_mux u_tap_clock_mux (
    .functional_clk (tck),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (tap_clk)
  );

  // TDO and the update registers change on the falling edge of TCK. In test
  // mode they take the rising edge of clk like every other flop, so the chain
  // through the TAP needs no lockup latch and scan_en keeps its whole shift
  // period.
  dsb_clock_inverter u_tck_inverter (
    .clk          (tck),
    .clk_inverted (tck_inverted)
  );

  dsb_clock_mux u_tap_falling_mux (
    .functional_clk (tck_inverted),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (tap_falling_clk)
  );

  // The controller takes trst_n with no release synchronizer, because TMS is
  // high while it rises and the controller stays in Test-Logic-Reset.
  assign tap_trst_n = trst_n | test_mode;

  dsb_reset_sync u_tap_reset_sync (
    .clk       (tap_clk),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_data_rst_n)
  );

  // The BIST result and the counter snapshot are test logic on clk, reset by
  // trst_n and not by rst_n
  dsb_reset_sync u_test_reset_sync (
    .clk       (clk),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (test_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Input stream
  // ---------------------------------------------------------------------------
  logic                 bist_busy;
  logic                 cfg_word_valid;
  logic [31:0]          word_data;
  logic                 chip_valid;
  logic [31:0]          chip_data;
  logic [CHIP_BITS-1:0] chip_index;

  dsb_stream_parser u_parser (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .bist_busy      (bist_busy),
    .cfg_word_valid (cfg_word_valid),
    .word_data      (word_data),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .chip_index     (chip_index)
  );

  logic [BANKS-1:0] cfg_valid;
  logic             cfg_lane;
  logic [3:0]       cfg_slot;
  logic [2:0]       cfg_mask;
  logic [1:0]       cfg_mode;
  logic [3:0]       cfg_step;
  logic [3:0]       cfg_offset;
  logic             cfg_drop;

  dsb_config_decoder u_config (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (cfg_word_valid),
    .word_data  (word_data),
    .cfg_valid  (cfg_valid),
    .cfg_lane   (cfg_lane),
    .cfg_slot   (cfg_slot),
    .cfg_mask   (cfg_mask),
    .cfg_mode   (cfg_mode),
    .cfg_step   (cfg_step),
    .cfg_offset (cfg_offset),
    .cfg_drop   (cfg_drop)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  logic                      mbist_start;
  logic                      mbist_done;
  logic [31:0]               mbist_fail;
  logic                      bist_en;
  logic                      bist_port;
  logic                      bist_write;
  logic                      bist_read;
  logic [BIST_ADDR_BITS-1:0] bist_addr;
  logic                      bist_data;
  logic                      bist_check;
  logic                      bist_expect;
  logic [BANKS-1:0][7:0]     bist_fail;

  dsb_mbist_controller u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .result_rst_n (test_rst_n),
    .scan_en      (scan_en),
    .start        (mbist_start),
    .flags        (bist_fail),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .busy         (bist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]      sym_valid;
  logic [BANKS-1:0]      sym_lane;
  logic [BANKS-1:0][3:0] sym_slot;
  logic [BANKS-1:0][7:0] sym_i;
  logic [BANKS-1:0][7:0] sym_q;
  logic [BANKS-1:0]      sym_pilot;
  logic [BANKS-1:0][7:0] sym_end;
  logic [BANKS-1:0][1:0] sym_drop;
  logic [BANKS-1:0][3:0] chain_tail;

  dsb_bank u_bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bank_id     (2'd0),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .chip_index  (chip_index),
    .cfg_valid   (cfg_valid[0]),
    .cfg_lane    (cfg_lane),
    .cfg_slot    (cfg_slot),
    .cfg_mask    (cfg_mask),
    .cfg_mode    (cfg_mode),
    .cfg_step    (cfg_step),
    .cfg_offset  (cfg_offset),
    .sym_valid   (sym_valid[0]),
    .sym_lane    (sym_lane[0]),
    .sym_slot    (sym_slot[0]),
    .sym_i       (sym_i[0]),
    .sym_q       (sym_q[0]),
    .sym_pilot   (sym_pilot[0]),
    .sym_end     (sym_end[0]),
    .sym_drop    (sym_drop[0]),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0]),
    .scan_in     (scan_in[3:0]),
    .scan_out    (chain_tail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  dsb_bank u_bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bank_id     (2'd1),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .chip_index  (chip_index),
    .cfg_valid   (cfg_valid[1]),
    .cfg_lane    (cfg_lane),
    .cfg_slot    (cfg_slot),
    .cfg_mask    (cfg_mask),
    .cfg_mode    (cfg_mode),
    .cfg_step    (cfg_step),
    .cfg_offset  (cfg_offset),
    .sym_valid   (sym_valid[1]),
    .sym_lane    (sym_lane[1]),
    .sym_slot    (sym_slot[1]),
    .sym_i       (sym_i[1]),
    .sym_q       (sym_q[1]),
    .sym_pilot   (sym_pilot[1]),
    .sym_end     (sym_end[1]),
    .sym_drop    (sym_drop[1]),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1]),
    .scan_in     (scan_in[7:4]),
    .scan_out    (chain_tail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  dsb_bank u_bank2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bank_id     (2'd2),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .chip_index  (chip_index),
    .cfg_valid   (cfg_valid[2]),
    .cfg_lane    (cfg_lane),
    .cfg_slot    (cfg_slot),
    .cfg_mask    (cfg_mask),
    .cfg_mode    (cfg_mode),
    .cfg_step    (cfg_step),
    .cfg_offset  (cfg_offset),
    .sym_valid   (sym_valid[2]),
    .sym_lane    (sym_lane[2]),
    .sym_slot    (sym_slot[2]),
    .sym_i       (sym_i[2]),
    .sym_q       (sym_q[2]),
    .sym_pilot   (sym_pilot[2]),
    .sym_end     (sym_end[2]),
    .sym_drop    (sym_drop[2]),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[2]),
    .scan_in     (scan_in[11:8]),
    .scan_out    (chain_tail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  dsb_bank u_bank3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bank_id     (2'd3),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .chip_index  (chip_index),
    .cfg_valid   (cfg_valid[3]),
    .cfg_lane    (cfg_lane),
    .cfg_slot    (cfg_slot),
    .cfg_mask    (cfg_mask),
    .cfg_mode    (cfg_mode),
    .cfg_step    (cfg_step),
    .cfg_offset  (cfg_offset),
    .sym_valid   (sym_valid[3]),
    .sym_lane    (sym_lane[3]),
    .sym_slot    (sym_slot[3]),
    .sym_i       (sym_i[3]),
    .sym_q       (sym_q[3]),
    .sym_pilot   (sym_pilot[3]),
    .sym_end     (sym_end[3]),
    .sym_drop    (sym_drop[3]),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[3]),
    .scan_in     (scan_in[15:12]),
    .scan_out    (chain_tail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]   symbol_drop;
  logic [2*BANKS-1:0] window_drop;

  dsb_output_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sym_valid     (sym_valid),
    .sym_lane      (sym_lane),
    .sym_slot      (sym_slot),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_pilot     (sym_pilot),
    .sym_end       (sym_end),
    .sym_drop      (sym_drop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .symbol_drop   (symbol_drop),
    .window_drop   (window_drop)
  );

  // ---------------------------------------------------------------------------
  // Drop counters
  // ---------------------------------------------------------------------------
  logic        counter_request;
  logic        counter_acknowledge;
  logic [47:0] counter_hold;

  dsb_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .snapshot_rst_n (test_rst_n),
    .scan_en        (scan_en),
    .cfg_drop       (cfg_drop),
    .window_drop    (window_drop),
    .symbol_drop    (symbol_drop),
    .request        (counter_request),
    .acknowledge    (counter_acknowledge),
    .hold           (counter_hold)
  );

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------
  dsb_tap u_tap (
    .tck                 (tap_clk),
    .falling_clk         (tap_falling_clk),
    .trst_n              (tap_trst_n),
    .data_rst_n          (tap_data_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .mbist_start         (mbist_start),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .counter_request     (counter_request),
    .counter_acknowledge (counter_acknowledge),
    .counter_hold        (counter_hold)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------
  // Chains 16 to 19 end on the top's own flops once scan is stitched
  for (genvar chain = 0; chain < 20; chain++) begin : gen_scan_out
    logic tail;

    if (chain < 4 * BANKS) begin : gen_bank_chain
      assign tail = chain_tail[chain / 4][chain % 4];
    end else begin : gen_top_chain
      assign tail = 1'b0;
    end

    dsb_scan_out_gate u_scan_out_gate (
      .chain_tail (tail),
      .test_mode  (test_mode),
      .scan_out   (scan_out[chain])
    );
  end

endmodule
