// ============================================================================
// dsb_user_state.sv -- configuration and job state of one lane's users
// ============================================================================

module dsb_user_state
  import dsb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          scan_en,
  input  logic [1:0]                    bank_id,

  // Configuration write
  input  logic                          cfg_valid,
  input  logic [3:0]                    cfg_slot,
  input  logic [2:0]                    cfg_mask,
  input  logic [1:0]                    cfg_mode,
  input  logic [3:0]                    cfg_step,
  input  logic [3:0]                    cfg_offset,

  // Chip arrival
  input  logic                          chip_valid,
  input  logic [CHIP_BITS-1:0]          chip_index,

  // Window state to the scheduler
  output logic [SLOTS-1:0]              window_complete,
  output logic [SLOTS-1:0][7:0]         next_end,
  output logic [SLOTS-1:0]              shadow_on,
  output logic [SLOTS-1:0]              shadow_training,
  output logic [SLOTS-1:0][3:0]         shadow_step,
  output logic [SLOTS-1:0]              shadow_restart,
  output logic [SLOTS-1:0]              gap,
  input  logic [SLOTS-1:0]              take,
  input  logic [SLOTS-1:0]              gap_set,
  input  logic [SLOTS-1:0]              restart_set,

  // Selected job, one cycle ahead of the job registers
  input  logic [3:0]                    select_slot,
  input  logic                          select_training,
  input  logic                          select_restart,
  input  logic                          select_gap,
  input  logic                          select_load,

  // Job start
  input  logic                          job_start,
  input  logic [3:0]                    job_slot,
  output logic [7:0]                    job_last,
  output logic                          job_fresh,
  output logic signed [ERROR_BITS-1:0]  job_error_i,
  output logic signed [ERROR_BITS-1:0]  job_error_q,
  output logic                          job_use_pilot,
  output logic                          job_pilot_i,
  output logic                          job_pilot_q,

  // Job done
  input  logic                          done_valid,
  input  logic [3:0]                    done_slot,
  input  logic [7:0]                    done_end,
  input  logic signed [ERROR_BITS-1:0]  done_error_i,
  input  logic signed [ERROR_BITS-1:0]  done_error_q
);

  // ---------------------------------------------------------------------------
  // Job fields of the selected user
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][7:0]            last_end;
  logic [SLOTS-1:0]                 fresh;
  logic [SLOTS-1:0][ERROR_BITS-1:0] error_i;
  logic [SLOTS-1:0][ERROR_BITS-1:0] error_q;
  logic [SLOTS-1:0][PILOT_BITS-1:0] pilot;
  logic [SLOTS-1:0][5:0]            train_count;

  logic                             selected_fresh;
  logic                             zero_error;
  logic [PILOT_BITS-1:0]            pilot_base;
  logic [5:0]                       count_base;
  logic                             use_pilot;
  logic [PILOT_BITS-1:0]            pilot_after;
  logic [5:0]                       count_after;
  logic [PILOT_BITS-1:0]            job_pilot_after;
  logic [5:0]                       job_count_after;
  logic                             job_clk;

  assign selected_fresh = fresh[select_slot];
  assign zero_error     = selected_fresh | select_restart | select_gap;

  // Restart loads the generator with {2'b01, user ID} and zeroes the count
  assign pilot_base = select_restart ? {2'b01, LANE[0], bank_id, select_slot} : pilot[select_slot];
  assign count_base = select_restart ? 6'd0 : train_count[select_slot];
  assign use_pilot  = select_training & (count_base < 6'(TRAIN_SYMBOLS));

  // Two steps of x^9 + x^5 + 1
  assign pilot_after = use_pilot
                     ? {pilot_base[6:0], pilot_base[8] ^ pilot_base[4], pilot_base[7] ^ pilot_base[3]}
                     : pilot_base;
  assign count_after = count_base + 6'(use_pilot);

  // Gates over registers with a reset also open while the reset is low,
  // because a simulation that starts with the reset already low sees no
  // reset edge and would leave those registers in their start state.
  dsb_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (select_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_last        <= 8'd0;
      job_fresh       <= 1'b1;
      job_error_i     <= '0;
      job_error_q     <= '0;
      job_use_pilot   <= 1'b0;
      job_pilot_i     <= 1'b0;
      job_pilot_q     <= 1'b0;
      job_pilot_after <= '0;
      job_count_after <= 6'd0;
    end else begin
      job_last        <= last_end[select_slot];
      job_fresh       <= selected_fresh | select_restart;
      job_error_i     <= zero_error ? '0 : signed'(error_i[select_slot]);
      job_error_q     <= zero_error ? '0 : signed'(error_q[select_slot]);
      job_use_pilot   <= use_pilot;
      job_pilot_i     <= pilot_base[0];
      job_pilot_q     <= pilot_base[1];
      job_pilot_after <= pilot_after;
      job_count_after <= count_after;
    end
  end

  // Offset step reference, shared by all users
  logic [7:0] chip_lead;

  assign chip_lead = chip_index + 8'(CONFIG_LEAD - 1);

  // ---------------------------------------------------------------------------
  // Per-user state
  // ---------------------------------------------------------------------------
  // Each register group of a user has its own clock gate, enabled by the
  // event that writes it, to avoid a hold multiplexer on most bits.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_user
    logic       cfg_hit;
    logic       start_hit;
    logic       done_hit;
    logic       mode_write;
    logic       shadow_on_flag;
    logic       shadow_training_flag;
    logic [3:0] shadow_step_value;
    logic [7:0] end_index;
    logic       values_open;
    logic       step_passes;

    assign cfg_hit    = cfg_valid & (cfg_slot == 4'(slot));
    assign start_hit  = job_start & (job_slot == 4'(slot));
    assign done_hit   = done_valid & (done_slot == 4'(slot));
    assign mode_write = cfg_hit & cfg_mask[CFG_MASK_MODE];

    // -------------------------------------------------------------------------
    // Live configuration and sticky flags
    // -------------------------------------------------------------------------
    logic       config_clk;
    logic       live_on;
    logic       live_training;
    logic [3:0] live_step;
    logic [3:0] live_offset;
    logic       live_restart;
    logic       restart_flag;
    logic       gap_flag;

    dsb_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (clear | cfg_hit | chip_valid | take[slot] | gap_set[slot] | restart_set[slot] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        live_on       <= 1'b0;
        live_training <= 1'b0;
        live_step     <= 4'd0;
        live_offset   <= 4'd0;
        live_restart  <= 1'b0;
        restart_flag  <= 1'b0;
        gap_flag      <= 1'b0;
      end else if (clear) begin
        live_on       <= 1'b0;
        live_training <= 1'b0;
        live_step     <= 4'd0;
        live_offset   <= 4'd0;
        live_restart  <= 1'b0;
        restart_flag  <= 1'b0;
        gap_flag      <= 1'b0;
      end else begin
        if (mode_write) begin
          live_on       <= (cfg_mode == MODE_TRAINING) | (cfg_mode == MODE_TRACKING);
          live_training <= cfg_mode == MODE_TRAINING;
        end
        if (cfg_hit & cfg_mask[CFG_MASK_STEP]) begin
          live_step <= cfg_step;
        end
        if (cfg_hit & cfg_mask[CFG_MASK_OFFSET]) begin
          live_offset <= cfg_offset;
        end
        live_restart <= (mode_write & (cfg_mode == MODE_TRAINING)) | (live_restart & ~(chip_valid & values_open));
        restart_flag <= (chip_valid & values_open & live_restart) | restart_set[slot] | (restart_flag & ~take[slot]);
        gap_flag     <= (window_complete[slot] & ~shadow_on[slot]) | (chip_valid & step_passes)
                      | gap_set[slot] | (gap_flag & ~take[slot]);
      end
    end

    assign shadow_restart[slot] = restart_flag;
    assign gap[slot]            = gap_flag;

    // -------------------------------------------------------------------------
    // Window marks and shadow values
    // -------------------------------------------------------------------------
    // The applied offset is not stored. Every end index satisfies
    // (end - offset) mod 16 = 15, which makes it next_end[3:0] + 1. A step
    // then leaves offset - 1 in the low nibble and moves the high nibble by
    // at most one, which keeps the arrival path short.
    //
    // A chip loads the live values into the shadow, and applies an offset
    // step, only while the next window ends CONFIG_LEAD - 1 chips or more
    // after it. Later writes wait in the live registers for the window after.
    // A step that passes over a window position leaves the next end index up
    // to 30 chips after its chip, and a step at the next chip up to 44, so
    // six bits measure the checked lead and decide whether a stepped end
    // index is too close.
    logic       window_clk;
    logic       shadow_clk;
    logic [5:0] window_lead;
    logic [3:0] step_offset;
    logic       offset_change;
    logic       nibble_up;
    logic       nibble_down;
    logic [3:0] checked_high;
    logic [3:0] stepped_high;
    logic [7:0] stepped_end;
    logic       too_close;
    logic [7:0] following_end;

    assign window_complete[slot] = chip_valid & (end_index == chip_index);

    assign checked_high = end_index[7:4] + 4'(window_complete[slot]);
    assign window_lead  = {checked_high[1:0], end_index[3:0]} - chip_index[5:0];
    assign values_open  = window_lead >= 6'(CONFIG_LEAD - 1);

    assign step_offset   = values_open ? live_offset : end_index[3:0] + 4'd1;
    assign offset_change = step_offset != end_index[3:0] + 4'd1;
    assign nibble_up     = (end_index[3:0] == 4'd15) & (step_offset != 4'd0);
    assign nibble_down   = (end_index[3:0] != 4'd15) & (step_offset == 4'd0);
    assign stepped_high  = checked_high + {{3{nibble_down}}, nibble_up | nibble_down};
    assign stepped_end   = {stepped_high, step_offset - 4'd1};
    assign too_close     = signed'(stepped_end[5:0] - chip_lead[5:0]) < 6'sd0;
    assign step_passes   = offset_change & too_close;
    assign following_end = step_passes ? {stepped_high + 4'd1, stepped_end[3:0]} : stepped_end;

    dsb_clock_gate u_window_gate (
      .clk       (clk),
      .enable    (clear | chip_valid | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_index <= 8'd15;
      end else if (clear) begin
        end_index <= 8'd15;
      end else begin
        end_index <= following_end;
      end
    end

    dsb_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (clear | (chip_valid & values_open) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_on_flag       <= 1'b0;
        shadow_training_flag <= 1'b0;
        shadow_step_value    <= 4'd0;
      end else if (clear) begin
        shadow_on_flag       <= 1'b0;
        shadow_training_flag <= 1'b0;
        shadow_step_value    <= 4'd0;
      end else begin
        shadow_on_flag       <= live_on;
        shadow_training_flag <= live_training;
        shadow_step_value    <= live_step;
      end
    end

    assign next_end[slot]        = end_index;
    assign shadow_on[slot]       = shadow_on_flag;
    assign shadow_training[slot] = shadow_training_flag;
    assign shadow_step[slot]     = shadow_step_value;

    // -------------------------------------------------------------------------
    // Job start: fresh flag, pilot generator and training count
    // -------------------------------------------------------------------------
    // Clear only sets the fresh flag. The generator and count are loaded by
    // the restart that comes before any training job.
    logic                   start_clk;
    logic                   fresh_flag;
    logic [PILOT_BITS-1:0]  pilot_state;
    logic [5:0]             count_state;

    dsb_clock_gate u_start_gate (
      .clk       (clk),
      .enable    (clear | start_hit | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh_flag  <= 1'b1;
        pilot_state <= '0;
        count_state <= 6'd0;
      end else begin
        fresh_flag  <= clear;
        pilot_state <= job_pilot_after;
        count_state <= job_count_after;
      end
    end

    assign fresh[slot]       = fresh_flag;
    assign pilot[slot]       = pilot_state;
    assign train_count[slot] = count_state;

    // -------------------------------------------------------------------------
    // Job done: error and last window
    // -------------------------------------------------------------------------
    // Not cleared, because a fresh job zeroes the error and ignores its last
    // window
    logic                   done_clk;
    logic [7:0]             last_window;
    logic [ERROR_BITS-1:0]  held_error_i;
    logic [ERROR_BITS-1:0]  held_error_q;

    dsb_clock_gate u_done_gate (
      .clk       (clk),
      .enable    (done_hit | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (done_clk)
    );

    always_ff @(posedge done_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_window  <= 8'd0;
        held_error_i <= '0;
        held_error_q <= '0;
      end else begin
        last_window  <= done_end;
        held_error_i <= done_error_i;
        held_error_q <= done_error_q;
      end
    end

    assign last_end[slot] = last_window;
    assign error_i[slot]  = held_error_i;
    assign error_q[slot]  = held_error_q;

  end

endmodule
