// ============================================================================
// dsb_bank.sv -- despreader bank partition: lanes, history and control
// ============================================================================

module dsb_bank
  import dsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  bank_id,

  // Chips and configuration
  input  logic                        chip_valid,
  input  logic [31:0]                 chip_data,
  input  logic [CHIP_BITS-1:0]        chip_index,
  input  logic                        cfg_valid,
  input  logic                        cfg_lane,
  input  logic [3:0]                  cfg_slot,
  input  logic [2:0]                  cfg_mask,
  input  logic [1:0]                  cfg_mode,
  input  logic [3:0]                  cfg_step,
  input  logic [3:0]                  cfg_offset,

  // Symbols
  output logic                        sym_valid,
  output logic                        sym_lane,
  output logic [3:0]                  sym_slot,
  output logic [7:0]                  sym_i,
  output logic [7:0]                  sym_q,
  output logic                        sym_pilot,
  output logic [7:0]                  sym_end,
  output logic [1:0]                  sym_drop,

  // Memory BIST
  input  logic                        bist_en,
  input  logic                        bist_port,
  input  logic                        bist_write,
  input  logic                        bist_read,
  input  logic [BIST_ADDR_BITS-1:0]   bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_check,
  input  logic                        bist_expect,
  output logic [7:0]                  bist_fail,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out,
  input  logic                        scan_en,
  input  logic                        test_mode
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic bank_rst_n;

  dsb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (bank_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                       chip_valid_q;
  logic [31:0]                chip_data_q;
  logic [CHIP_BITS-1:0]       chip_index_q;
  logic                       chip_clk;

  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      chip_valid_q <= 1'b0;
    end else begin
      chip_valid_q <= chip_valid;
    end
  end

  // Gates over registers with a reset also open while the reset is low,
  // because a simulation that starts with the reset already low sees no
  // reset edge and would leave those registers in their start state.
  dsb_clock_gate u_chip_gate (
    .clk       (clk),
    .enable    (chip_valid | ~bank_rst_n),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      chip_index_q <= '0;
    end else begin
      chip_index_q <= chip_index;
    end
  end

  always_ff @(posedge chip_clk) begin
    chip_data_q <= chip_data;
  end

  logic                       cfg_valid_q;
  logic                       cfg_lane_q;
  logic [3:0]                 cfg_slot_q;
  logic [2:0]                 cfg_mask_q;
  logic [1:0]                 cfg_mode_q;
  logic [3:0]                 cfg_step_q;
  logic [3:0]                 cfg_offset_q;
  logic                       cfg_clk;

  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  dsb_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_valid | ~bank_rst_n),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      cfg_lane_q   <= 1'b0;
      cfg_slot_q   <= '0;
      cfg_mask_q   <= '0;
      cfg_mode_q   <= '0;
      cfg_step_q   <= '0;
      cfg_offset_q <= '0;
    end else begin
      cfg_lane_q   <= cfg_lane;
      cfg_slot_q   <= cfg_slot;
      cfg_mask_q   <= cfg_mask;
      cfg_mode_q   <= cfg_mode;
      cfg_step_q   <= cfg_step;
      cfg_offset_q <= cfg_offset;
    end
  end

  logic                       bist_en_q;
  logic                       bist_write_q;
  logic                       bist_read_q;
  logic                       bist_check_q;
  logic                       bist_port_q;
  logic [BIST_ADDR_BITS-1:0]  bist_addr_q;
  logic                       bist_data_q;
  logic                       bist_expect_q;
  logic                       bist_clk;

  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      bist_en_q    <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q  <= 1'b0;
      bist_check_q <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_write_q <= bist_write;
      bist_read_q  <= bist_read;
      bist_check_q <= bist_check;
    end
  end

  dsb_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (bist_en | ~bank_rst_n),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      bist_port_q   <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_expect_q <= 1'b0;
    end else begin
      bist_port_q   <= bist_port;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_expect_q <= bist_expect;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear and cycle phase
  // ---------------------------------------------------------------------------
  // A BIST run holds the lanes, user state and scheduler cleared
  logic clear;
  logic phase;

  assign clear = bist_en_q;

  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      phase <= 1'b0;
    end else if (clear) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST commands and compare
  // ---------------------------------------------------------------------------
  logic                         macro_bist_en;
  logic                         tap_a_read;
  logic                         tap_a_write;
  logic                         tap_b_read;
  logic                         tap_b_write;
  logic                         history_a_read;
  logic                         history_a_write;
  logic                         history_b_read;
  logic                         history_b_write;
  logic [BIST_ADDR_BITS-1:0]    macro_addr;
  logic [31:0]                  macro_wdata;
  logic [LANES-1:0][31:0]       tap_a_rdata;
  logic [LANES-1:0][31:0]       tap_b_rdata;
  logic [31:0]                  current_a_rdata;
  logic [31:0]                  previous_a_rdata;
  logic [31:0]                  current_data;
  logic [31:0]                  previous_data;
  logic [2*MACROS_PER_BANK-1:0] fail;

  dsb_bank_bist u_bist (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .bist_en          (bist_en_q),
    .bist_port        (bist_port_q),
    .bist_write       (bist_write_q),
    .bist_read        (bist_read_q),
    .bist_addr        (bist_addr_q),
    .bist_data        (bist_data_q),
    .bist_check       (bist_check_q),
    .bist_expect      (bist_expect_q),
    .macro_bist_en    (macro_bist_en),
    .tap_a_read       (tap_a_read),
    .tap_a_write      (tap_a_write),
    .tap_b_read       (tap_b_read),
    .tap_b_write      (tap_b_write),
    .history_a_read   (history_a_read),
    .history_a_write  (history_a_write),
    .history_b_read   (history_b_read),
    .history_b_write  (history_b_write),
    .macro_addr       (macro_addr),
    .macro_wdata      (macro_wdata),
    .tap_a_rdata      (tap_a_rdata),
    .tap_b_rdata      (tap_b_rdata),
    .current_a_rdata  (current_a_rdata),
    .previous_a_rdata (previous_a_rdata),
    .current_b_data   (current_data),
    .previous_b_data  (previous_data),
    .fail             (fail)
  );

  assign bist_fail = 8'(fail);

  // ---------------------------------------------------------------------------
  // Chip history
  // ---------------------------------------------------------------------------
  logic [CHIP_BITS-1:0]             history_latest;
  logic [LANES-1:0]                 hist_read;
  logic [LANES-1:0][CHIP_BITS-1:0]  hist_current_addr;
  logic [LANES-1:0][CHIP_BITS-1:0]  hist_previous_addr;

  dsb_history u_history (
    .clk                (clk),
    .rst_n              (bank_rst_n),
    .clear              (clear),
    .scan_en            (scan_en),
    .phase              (phase),
    .chip_valid         (chip_valid_q),
    .chip_index         (chip_index_q),
    .chip_data          (chip_data_q),
    .history_latest     (history_latest),
    .lane_read          (hist_read),
    .lane_current_addr  (hist_current_addr),
    .lane_previous_addr (hist_previous_addr),
    .current_data       (current_data),
    .previous_data      (previous_data),
    .bist_en            (macro_bist_en),
    .bist_a_read        (history_a_read),
    .bist_a_write       (history_a_write),
    .bist_b_read        (history_b_read),
    .bist_b_write       (history_b_write),
    .bist_addr          (macro_addr[CHIP_BITS-1:0]),
    .bist_wdata         (macro_wdata),
    .current_a_rdata    (current_a_rdata),
    .previous_a_rdata   (previous_a_rdata)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [1:0]       lane_sym_valid;
  logic [1:0]       lane_sym_pilot;
  logic [1:0][3:0]  lane_sym_slot;
  logic [1:0][7:0]  lane_sym_i;
  logic [1:0][7:0]  lane_sym_q;
  logic [1:0][7:0]  lane_sym_end;
  logic [1:0]       lane_drop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                         cfg_hit;

    logic [SLOTS-1:0]             window_complete;
    logic [SLOTS-1:0][7:0]        next_end;
    logic [SLOTS-1:0]             shadow_on;
    logic [SLOTS-1:0]             shadow_training;
    logic [SLOTS-1:0][3:0]        shadow_step;
    logic [SLOTS-1:0]             shadow_restart;
    logic [SLOTS-1:0]             gap;
    logic [SLOTS-1:0]             take;
    logic [SLOTS-1:0]             gap_set;
    logic [SLOTS-1:0]             restart_set;

    logic [3:0]                   select_slot;
    logic                         select_training;
    logic                         select_restart;
    logic                         select_gap;
    logic                         select_load;

    logic                         job_ready;
    logic                         job_start;
    logic [3:0]                   job_slot;
    logic [7:0]                   job_end;
    logic [7:0]                   job_last;
    logic [3:0]                   job_step;
    logic                         job_fresh;
    logic signed [ERROR_BITS-1:0] job_error_i;
    logic signed [ERROR_BITS-1:0] job_error_q;
    logic                         job_use_pilot;
    logic                         job_pilot_i;
    logic                         job_pilot_q;
    logic                         job_early;

    logic                         done_valid;
    logic [3:0]                   done_slot;
    logic [7:0]                   done_end;
    logic signed [ERROR_BITS-1:0] done_error_i;
    logic signed [ERROR_BITS-1:0] done_error_q;

    logic                         tap_read;
    logic [8:0]                   tap_read_addr;
    logic                         tap_write;
    logic [8:0]                   tap_write_addr;
    logic [31:0]                  tap_wdata;

    assign cfg_hit = cfg_valid_q & (cfg_lane_q == 1'(lane));

    dsb_user_state #(
      .LANE (lane)
    ) u_user_state (
      .clk               (clk),
      .rst_n             (bank_rst_n),
      .clear             (clear),
      .scan_en           (scan_en),
      .bank_id           (bank_id),
      .cfg_valid         (cfg_hit),
      .cfg_slot          (cfg_slot_q),
      .cfg_mask          (cfg_mask_q),
      .cfg_mode          (cfg_mode_q),
      .cfg_step          (cfg_step_q),
      .cfg_offset        (cfg_offset_q),
      .chip_valid        (chip_valid_q),
      .chip_index        (chip_index_q),
      .window_complete   (window_complete),
      .next_end          (next_end),
      .shadow_on         (shadow_on),
      .shadow_training   (shadow_training),
      .shadow_step       (shadow_step),
      .shadow_restart    (shadow_restart),
      .gap               (gap),
      .take              (take),
      .gap_set           (gap_set),
      .restart_set       (restart_set),
      .select_slot       (select_slot),
      .select_training   (select_training),
      .select_restart    (select_restart),
      .select_gap        (select_gap),
      .select_load       (select_load),
      .job_start         (job_start),
      .job_slot          (job_slot),
      .job_last          (job_last),
      .job_fresh         (job_fresh),
      .job_error_i       (job_error_i),
      .job_error_q       (job_error_q),
      .job_use_pilot     (job_use_pilot),
      .job_pilot_i       (job_pilot_i),
      .job_pilot_q       (job_pilot_q),
      .done_valid        (done_valid),
      .done_slot         (done_slot),
      .done_end          (done_end),
      .done_error_i      (done_error_i),
      .done_error_q      (done_error_q)
    );

    dsb_scheduler u_scheduler (
      .clk               (clk),
      .rst_n             (bank_rst_n),
      .clear             (clear),
      .scan_en           (scan_en),
      .chip_valid        (chip_valid_q),
      .history_latest    (history_latest),
      .window_complete   (window_complete),
      .next_end          (next_end),
      .shadow_on         (shadow_on),
      .shadow_training   (shadow_training),
      .shadow_step       (shadow_step),
      .shadow_restart    (shadow_restart),
      .gap               (gap),
      .take              (take),
      .gap_set           (gap_set),
      .restart_set       (restart_set),
      .select_slot       (select_slot),
      .select_training   (select_training),
      .select_restart    (select_restart),
      .select_gap        (select_gap),
      .select_load       (select_load),
      .job_ready         (job_ready),
      .job_start         (job_start),
      .job_slot          (job_slot),
      .job_end           (job_end),
      .job_step          (job_step),
      .job_early         (job_early),
      .done_valid        (done_valid),
      .done_slot         (done_slot),
      .drop              (lane_drop[lane])
    );

    dsb_lane #(
      .LANE (lane)
    ) u_lane (
      .clk                (clk),
      .rst_n              (bank_rst_n),
      .scan_en            (scan_en),
      .clear              (clear),
      .phase              (phase),
      .job_ready          (job_ready),
      .job_start          (job_start),
      .job_slot           (job_slot),
      .job_end            (job_end),
      .job_last           (job_last),
      .job_step           (job_step),
      .job_fresh          (job_fresh),
      .job_error_i        (job_error_i),
      .job_error_q        (job_error_q),
      .job_use_pilot      (job_use_pilot),
      .job_pilot_i        (job_pilot_i),
      .job_pilot_q        (job_pilot_q),
      .job_early          (job_early),
      .hist_read          (hist_read[lane]),
      .hist_current_addr  (hist_current_addr[lane]),
      .hist_previous_addr (hist_previous_addr[lane]),
      .hist_current_data  (current_data),
      .hist_previous_data (previous_data),
      .history_latest     (history_latest),
      .tap_read           (tap_read),
      .tap_read_addr      (tap_read_addr),
      .tap_rdata          (tap_a_rdata[lane]),
      .tap_write          (tap_write),
      .tap_write_addr     (tap_write_addr),
      .tap_wdata          (tap_wdata),
      .done_valid         (done_valid),
      .done_slot          (done_slot),
      .done_end           (done_end),
      .done_error_i       (done_error_i),
      .done_error_q       (done_error_q),
      .sym_valid          (lane_sym_valid[lane]),
      .sym_pilot          (lane_sym_pilot[lane]),
      .sym_slot           (lane_sym_slot[lane]),
      .sym_i              (lane_sym_i[lane]),
      .sym_q              (lane_sym_q[lane]),
      .sym_end            (lane_sym_end[lane])
    );

    // Taps read on port A and written back on port B
    dsb_sram_512x32 u_lane_taps (
      .clk          (clk),
      .a_read       (tap_read),
      .a_write      (1'b0),
      .a_addr       (tap_read_addr),
      .a_wdata      ('0),
      .a_rdata      (tap_a_rdata[lane]),
      .b_read       (1'b0),
      .b_write      (tap_write),
      .b_addr       (tap_write_addr),
      .b_wdata      (tap_wdata),
      .b_rdata      (tap_b_rdata[lane]),
      .bist_en      (macro_bist_en),
      .bist_a_read  (tap_a_read),
      .bist_a_write (tap_a_write),
      .bist_b_read  (tap_b_read),
      .bist_b_write (tap_b_write),
      .bist_addr    (macro_addr),
      .bist_wdata   (macro_wdata)
    );
  end

  if (LANES == 1) begin : g_no_lane1
    assign lane_sym_valid[1] = 1'b0;
    assign lane_sym_pilot[1] = 1'b0;
    assign lane_sym_slot[1]  = '0;
    assign lane_sym_i[1]     = '0;
    assign lane_sym_q[1]     = '0;
    assign lane_sym_end[1]   = '0;
    assign lane_drop[1]      = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Symbol output
  // ---------------------------------------------------------------------------
  dsb_symbol_skid u_skid (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_sym_valid),
    .lane_pilot (lane_sym_pilot),
    .lane_slot  (lane_sym_slot),
    .lane_i     (lane_sym_i),
    .lane_q     (lane_sym_q),
    .lane_end   (lane_sym_end),
    .sym_valid  (sym_valid),
    .sym_lane   (sym_lane),
    .sym_slot   (sym_slot),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_pilot  (sym_pilot),
    .sym_end    (sym_end)
  );

  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      sym_drop <= '0;
    end else begin
      sym_drop <= lane_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------
  // Chain tails are tied low until scan stitching reconnects them
  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
    dsb_scan_out_gate u_scan_out_gate (
      .chain_tail (1'b0),
      .test_mode  (test_mode),
      .scan_out   (scan_out[chain])
    );
  end

endmodule
