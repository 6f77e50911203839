// ============================================================================
// dsb_tap.sv -- IEEE 1149.1 TAP with MBIST and counter registers
// ============================================================================

module dsb_tap (
  input  logic        tck,
  input  logic        falling_clk,
  input  logic        trst_n,
  input  logic        data_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [31:0] mbist_fail,

  output logic        counter_request,
  input  logic        counter_acknowledge,
  input  logic [47:0] counter_hold
);

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'hc,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'hf,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'he,
    SHIFT_IR         = 4'ha,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hb,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hd
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_COUNTERS     = 4'b1010;

  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [48:0] dr_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update-IR and Update-DR take the falling edge of TCK, as IEEE 1149.1
  // asks, so a host may stop TCK low in either state. falling_clk is the
  // inverted tck outside test mode and clk in test mode.
  always_ff @(posedge falling_clk or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction decode
  // ---------------------------------------------------------------------------
  logic select_idcode;
  logic select_control;
  logic select_status;
  logic select_counters;
  logic select_short;

  assign select_idcode   = instruction == IR_IDCODE;
  assign select_control  = instruction == IR_MBIST_CTRL;
  assign select_status   = instruction == IR_MBIST_STATUS;
  assign select_counters = instruction == IR_COUNTERS;
  assign select_short    = ~(select_idcode | select_status | select_counters);

  // ---------------------------------------------------------------------------
  // Crossings from clk
  // ---------------------------------------------------------------------------
  logic done_sync;
  logic acknowledge_sync;

  dsb_sync u_done_sync (
    .clk      (tck),
    .rst_n    (data_rst_n),
    .async_in (mbist_done),
    .sync_out (done_sync)
  );

  dsb_sync u_acknowledge_sync (
    .clk      (tck),
    .rst_n    (data_rst_n),
    .async_in (counter_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // MBIST_CTRL and counter request
  // ---------------------------------------------------------------------------
  // The request toggles at every Update-IR that selects COUNTERS, and the
  // hold register is ready once the acknowledgement has caught up with it.
  logic start_seen;
  logic start_rise;
  logic counters_ready;

  assign start_rise     = mbist_start & ~start_seen;
  assign counters_ready = acknowledge_sync == counter_request;

  always_ff @(posedge falling_clk or negedge data_rst_n) begin
    if (!data_rst_n) begin
      mbist_start     <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        mbist_start <= 1'b0;
      end else if (state == UPDATE_DR && select_control) begin
        mbist_start <= dr_shift[0];
      end
      if (state == UPDATE_IR && ir_shift == IR_COUNTERS) begin
        counter_request <= ~counter_request;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST status copy
  // ---------------------------------------------------------------------------
  // The copy loads once on the rising edge of the synchronized done flag.
  // The clk side holds done and the fail flags until the next run starts or
  // trst_n, so they are still while the copy loads. The gate also
  // opens in reset, because two-state simulation sees no reset edge at time
  // zero and would otherwise never load the reset value.
  logic        done_seen;
  logic        copy_load;
  logic        copy_clk;
  logic        done_copy;
  logic [31:0] fail_copy;

  assign copy_load = done_sync & ~done_seen;

  // start_seen follows the start bit on the rising edge, so the copy clears
  // on the first rising edge after the start bit rises
  always_ff @(posedge tck or negedge data_rst_n) begin
    if (!data_rst_n) begin
      done_seen  <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      done_seen  <= done_sync;
      start_seen <= mbist_start;
    end
  end

  dsb_clock_gate u_copy_gate (
    .clk       (tck),
    .enable    (copy_load | start_rise | ~data_rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge data_rst_n) begin
    if (!data_rst_n) begin
      done_copy <= 1'b0;
      fail_copy <= '0;
    end else if (start_rise) begin
      done_copy <= 1'b0;
      fail_copy <= '0;
    end else begin
      done_copy <= 1'b1;
      fail_copy <= mbist_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Data register
  // ---------------------------------------------------------------------------
  // One shift register serves every data register: bit 0 goes to tdo and
  // tdi enters at the last bit of the selected length.
  localparam logic [31:0] IDCODE_VALUE = 32'h1D5B0001;

  logic [48:0] dr_capture;
  logic [48:0] dr_next;
  logic        dr_clk;

  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture[31:0] = IDCODE_VALUE;
    end
    if (select_control) begin
      dr_capture[0] = mbist_start;
    end
    if (select_status) begin
      dr_capture[32:0] = {fail_copy, done_copy};
    end
    if (select_counters) begin
      dr_capture = {counter_hold & {48{counters_ready}}, counters_ready};
    end
  end

  always_comb begin
    dr_next = {tdi, dr_shift[48:1]};
    if (select_short) begin
      dr_next[0] = tdi;
    end
    if (select_idcode) begin
      dr_next[31] = tdi;
    end
    if (select_status) begin
      dr_next[32] = tdi;
    end
  end

  dsb_clock_gate u_dr_gate (
    .clk       (tck),
    .enable    ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .scan_en   (scan_en),
    .gated_clk (dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else begin
      dr_shift <= dr_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data output
  // ---------------------------------------------------------------------------
  // Forced low in test mode, where the TAP shifts on the 40 ns clock and the
  // output budget would leave no valid window
  logic tdo_register;

  always_ff @(posedge falling_clk or negedge trst_n) begin
    if (!trst_n) begin
      tdo_register <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo_register <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo_register <= ir_shift[0];
    end else begin
      tdo_register <= 1'b0;
    end
  end

  assign tdo = tdo_register & ~test_mode;

endmodule
