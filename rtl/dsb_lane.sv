// ============================================================================
// dsb_lane.sv -- one despreader lane: tap update and apply
// ============================================================================

module dsb_lane
  import dsb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          clear,
  input  logic                          phase,

  // Job start
  output logic                          job_ready,
  input  logic                          job_start,
  input  logic [3:0]                    job_slot,
  input  logic [CHIP_BITS-1:0]          job_end,
  input  logic [CHIP_BITS-1:0]          job_last,
  input  logic [3:0]                    job_step,
  input  logic                          job_fresh,
  input  logic signed [ERROR_BITS-1:0]  job_error_i,
  input  logic signed [ERROR_BITS-1:0]  job_error_q,
  input  logic                          job_use_pilot,
  input  logic                          job_pilot_i,
  input  logic                          job_pilot_q,
  input  logic                          job_early,

  // History
  output logic                          hist_read,
  output logic [CHIP_BITS-1:0]          hist_current_addr,
  output logic [CHIP_BITS-1:0]          hist_previous_addr,
  input  logic [31:0]                   hist_current_data,
  input  logic [31:0]                   hist_previous_data,
  input  logic [CHIP_BITS-1:0]          history_latest,

  // Tap memory
  output logic                          tap_read,
  output logic [8:0]                    tap_read_addr,
  input  logic [31:0]                   tap_rdata,
  output logic                          tap_write,
  output logic [8:0]                    tap_write_addr,
  output logic [31:0]                   tap_wdata,

  // Job done
  output logic                          done_valid,
  output logic [3:0]                    done_slot,
  output logic [CHIP_BITS-1:0]          done_end,
  output logic signed [ERROR_BITS-1:0]  done_error_i,
  output logic signed [ERROR_BITS-1:0]  done_error_q,

  // Symbol
  output logic                          sym_valid,
  output logic                          sym_pilot,
  output logic [3:0]                    sym_slot,
  output logic [SAMPLE_BITS-1:0]        sym_i,
  output logic [SAMPLE_BITS-1:0]        sym_q,
  output logic [CHIP_BITS-1:0]          sym_end
);

  localparam logic       LANE_PHASE = 1'(LANE);
  localparam logic [4:0] LAST_TAP   = 5'(TAPS - 1);

  // ===========================================================================
  // Issue: one tap per cycle
  // ===========================================================================
  logic                         busy;
  logic [4:0]                   tap;
  logic                         start;
  logic [CHIP_BITS-1:0]         chip_ahead;
  logic                         chip_missing;
  logic                         hold;
  logic                         issue;
  logic                         last_issue;

  logic [3:0]                   slot;
  logic [CHIP_BITS-1:0]         end_index;
  logic                         early;
  logic [3:0]                   step;
  logic                         fresh;
  logic signed [ERROR_BITS-1:0] error_i;
  logic signed [ERROR_BITS-1:0] error_q;
  logic                         use_pilot;
  logic                         pilot_i;
  logic                         pilot_q;

  // An early job can reach a chip that has not yet arrived. It holds before
  // that chip's tap pair for whole pairs of cycles, so even taps stay on the
  // lane's phase. A job never runs more than 127 chips behind the latest, so
  // the sign of the difference tells a missing chip.
  assign chip_ahead   = hist_current_addr - history_latest;
  assign chip_missing = early & ~chip_ahead[CHIP_BITS-1] & (chip_ahead != '0);
  assign hold         = ~tap[0] & (chip_missing | (phase != LANE_PHASE));
  assign issue        = busy & ~hold & ~clear;
  assign last_issue   = issue & (tap == LAST_TAP);

  assign job_ready    = ~clear & (phase != LANE_PHASE) & (~busy | (tap == LAST_TAP));
  assign start        = job_start & job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tap  <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      tap  <= '0;
    end else begin
      busy <= start | (busy & ~last_issue);
      tap  <= tap + 5'(issue);
    end
  end

  // Job registers
  logic job_clk;

  // Gates over registers with a reset also open while the reset is low,
  // because a simulation that starts with the reset already low sees no
  // reset edge and would leave those registers in their start state.
  dsb_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot      <= '0;
      end_index <= '0;
      early     <= 1'b0;
    end else begin
      slot      <= job_slot;
      end_index <= job_end;
      early     <= job_early;
    end
  end

  always_ff @(posedge job_clk) begin
    step      <= job_step;
    fresh     <= job_fresh;
    error_i   <= job_error_i;
    error_q   <= job_error_q;
    use_pilot <= job_use_pilot;
    pilot_i   <= job_pilot_i;
    pilot_q   <= job_pilot_q;
  end

  // History addresses, one chip per tap pair
  logic address_enable;
  logic address_clk;

  assign address_enable = start | (issue & tap[0]);

  dsb_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_current_addr  <= '0;
      hist_previous_addr <= '0;
    end else if (start) begin
      hist_current_addr  <= job_end - CHIP_BITS'(SLOTS - 1);
      hist_previous_addr <= job_last - CHIP_BITS'(SLOTS - 1);
    end else begin
      hist_current_addr  <= hist_current_addr + CHIP_BITS'(1);
      hist_previous_addr <= hist_previous_addr + CHIP_BITS'(1);
    end
  end

  assign hist_read     = issue & ~tap[0];
  assign tap_read      = issue;
  assign tap_read_addr = {slot, tap};

  // ===========================================================================
  // Tap pipeline control
  // ===========================================================================
  logic       capture_valid;
  logic       update_valid;
  logic       add_valid;
  logic       apply_valid;
  logic       accumulate_valid;
  logic       finish;
  logic [4:0] capture_tap;
  logic [4:0] update_tap;
  logic [4:0] add_tap;
  logic [4:0] apply_tap;
  logic       accumulate_first;
  logic       accumulate_last;
  logic       final_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      update_valid     <= 1'b0;
      add_valid        <= 1'b0;
      apply_valid      <= 1'b0;
      accumulate_valid <= 1'b0;
      finish           <= 1'b0;
      capture_tap      <= '0;
      update_tap       <= '0;
      add_tap          <= '0;
      apply_tap        <= '0;
      accumulate_first <= 1'b0;
      accumulate_last  <= 1'b0;
      final_first      <= 1'b0;
    end else if (clear) begin
      capture_valid    <= 1'b0;
      update_valid     <= 1'b0;
      add_valid        <= 1'b0;
      apply_valid      <= 1'b0;
      accumulate_valid <= 1'b0;
      finish           <= 1'b0;
      final_first      <= 1'b0;
    end else begin
      capture_valid    <= issue;
      update_valid     <= capture_valid;
      add_valid        <= update_valid;
      apply_valid      <= add_valid;
      accumulate_valid <= apply_valid;
      finish           <= accumulate_valid & accumulate_last;
      final_first      <= accumulate_valid & accumulate_first;
      capture_tap      <= tap;
      update_tap       <= capture_tap;
      add_tap          <= update_tap;
      apply_tap        <= add_tap;
      accumulate_first <= (apply_tap == '0);
      accumulate_last  <= (apply_tap == LAST_TAP);
    end
  end

  // ===========================================================================
  // Capture and update
  // ===========================================================================
  // Tap read data is registered straight at the macro outputs
  logic [31:0] tap_capture;

  always_ff @(posedge clk) begin
    tap_capture <= tap_rdata;
  end

  // Job values for the update stage, taken as tap 0 enters it
  logic                         update_load;
  logic                         update_clk;
  logic                         update_fresh;
  logic signed [ERROR_BITS-1:0] update_error_i;
  logic signed [ERROR_BITS-1:0] update_error_q;

  assign update_load = capture_valid & (capture_tap == '0);

  dsb_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_load),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_fresh   <= fresh;
    update_error_i <= error_i;
    update_error_q <= error_q;
  end

  // The history capture registers are shared with the other lane, so both
  // samples of a chip are held here for the odd tap and the apply stage.
  logic        chip_load;
  logic        chip_clk;
  logic [31:0] current_chip;
  logic [15:0] previous_half;
  logic [15:0] previous_sample;

  assign chip_load = update_valid & ~update_tap[0];

  dsb_clock_gate u_chip_gate (
    .clk       (clk),
    .enable    (chip_load),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    current_chip  <= hist_current_data;
    previous_half <= hist_previous_data[31:16];
  end

  assign previous_sample = update_tap[0] ? previous_half : hist_previous_data[15:0];

  // Step for the add stage
  logic [3:0] add_step;

  always_ff @(posedge clk) begin
    if (update_valid && update_tap == '0) begin
      add_step <= step;
    end
  end

  logic [31:0] updated_word;

  dsb_tap_update u_update (
    .clk          (clk),
    .fresh        (update_fresh),
    .tap_word     (tap_capture),
    .error_i      (update_error_i),
    .error_q      (update_error_q),
    .previous_i   (previous_sample[7:0]),
    .previous_q   (previous_sample[15:8]),
    .step         (add_step),
    .updated_word (updated_word)
  );

  // ===========================================================================
  // Write-back and apply
  // ===========================================================================
  logic [3:0]  write_slot;
  logic [15:0] current_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (add_valid && add_tap == '0) begin
      write_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    current_sample <= add_tap[0] ? current_chip[31:16] : current_chip[15:0];
  end

  assign tap_write      = apply_valid & ~clear;
  assign tap_write_addr = {write_slot, apply_tap};
  assign tap_wdata      = updated_word;

  logic signed [ACC_BITS-SOFT_SHIFT-1:0] scaled_i;
  logic signed [ACC_BITS-SOFT_SHIFT-1:0] scaled_q;

  dsb_tap_apply u_apply (
    .clk        (clk),
    .scan_en    (scan_en),
    .tap_word   (updated_word),
    .sample_i   (current_sample[7:0]),
    .sample_q   (current_sample[15:8]),
    .accumulate (accumulate_valid),
    .first      (accumulate_first),
    .scaled_i   (scaled_i),
    .scaled_q   (scaled_q)
  );

  // ===========================================================================
  // Symbol and error
  // ===========================================================================
  // Job values for the symbol, taken as tap 0 reaches the final stage
  logic symbol_clk;
  logic symbol_use_pilot;
  logic symbol_pilot_i;
  logic symbol_pilot_q;

  dsb_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (final_first),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    sym_slot         <= slot;
    sym_end          <= end_index;
    symbol_use_pilot <= use_pilot;
    symbol_pilot_i   <= pilot_i;
    symbol_pilot_q   <= pilot_q;
  end

  logic signed [SAMPLE_BITS-1:0] soft_i;
  logic signed [SAMPLE_BITS-1:0] soft_q;
  logic signed [ERROR_BITS-1:0]  next_error_i;
  logic signed [ERROR_BITS-1:0]  next_error_q;

  dsb_symbol_decision u_decision (
    .scaled_i  (scaled_i),
    .scaled_q  (scaled_q),
    .use_pilot (symbol_use_pilot),
    .pilot_i   (symbol_pilot_i),
    .pilot_q   (symbol_pilot_q),
    .soft_i    (soft_i),
    .soft_q    (soft_q),
    .error_i   (next_error_i),
    .error_q   (next_error_q)
  );

  // Output registers
  logic output_clk;
  logic output_valid;

  dsb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sym_i        <= soft_i;
    sym_q        <= soft_q;
    done_error_i <= next_error_i;
    done_error_q <= next_error_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= finish & ~clear;
    end
  end

  assign sym_valid  = output_valid & ~clear;
  assign sym_pilot  = symbol_use_pilot;
  assign done_valid = output_valid & ~clear;
  assign done_slot  = sym_slot;
  assign done_end   = sym_end;

endmodule
