// ============================================================================
// dsb_scheduler.sv -- pending jobs, job selection and early start
// ============================================================================

module dsb_scheduler
  import dsb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      scan_en,

  // Chip arrival
  input  logic                      chip_valid,
  input  logic [CHIP_BITS-1:0]      history_latest,

  // Window state from the user state
  input  logic [SLOTS-1:0]          window_complete,
  input  logic [SLOTS-1:0][7:0]     next_end,
  input  logic [SLOTS-1:0]          shadow_on,
  input  logic [SLOTS-1:0]          shadow_training,
  input  logic [SLOTS-1:0][3:0]     shadow_step,
  input  logic [SLOTS-1:0]          shadow_restart,
  input  logic [SLOTS-1:0]          gap,
  output logic [SLOTS-1:0]          take,

  // Selected job, one cycle ahead of the job registers
  output logic [3:0]                select_slot,
  output logic                      select_training,
  output logic                      select_restart,
  output logic                      select_gap,
  output logic                      select_load,

  // Job start
  input  logic                      job_ready,
  output logic                      job_start,
  output logic [3:0]                job_slot,
  output logic [7:0]                job_end,
  output logic [3:0]                job_step,
  output logic                      job_early,

  // Job done
  input  logic                      done_valid,
  input  logic [3:0]                done_slot,

  // Dropped windows, one pulse each
  output logic                      drop
);

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0] end_index;
    logic       training;
    logic [3:0] step;
    logic       restart;
    logic       gap;
  } window_t;

  typedef struct packed {
    logic [1:0] count;
    window_t    head;
    window_t    tail;
  } queue_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] age;
    logic [3:0] slot;
  } candidate_t;

  // Older of two candidates, the first on equal age
  function automatic candidate_t pick_older(candidate_t first, candidate_t second);
    if (first.valid & (~second.valid | (first.age >= second.age))) begin
      return first;
    end
    return second;
  endfunction

  queue_t [SLOTS-1:0] queue;
  logic   [SLOTS-1:0] in_lane;
  logic   [SLOTS-1:0] drop_pending;
  logic               early_pending;
  logic   [3:0]       early_slot;

  logic   [SLOTS-1:0] pending;
  logic   [SLOTS-1:0] pop;
  logic   [SLOTS-1:0] push;
  logic   [SLOTS-1:0] drop_set;

  // ---------------------------------------------------------------------------
  // Event history
  // ---------------------------------------------------------------------------
  // The selection pipeline reads state four cycles old. Its stages load only
  // after an event, because nothing they read changes otherwise.
  logic       any_event;
  logic [4:1] event_history;
  logic [4:1] start_history;
  logic [4:1] arrival_history;

  assign any_event = chip_valid | job_start | done_valid | clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_history   <= '0;
      start_history   <= '0;
      arrival_history <= '0;
    end else begin
      event_history   <= {event_history[3:1], any_event};
      start_history   <= {start_history[3:1], job_start | clear};
      arrival_history <= {arrival_history[3:1], chip_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Selection stage 1: eligibility, age and early candidates
  // ---------------------------------------------------------------------------
  logic [7:0]             latest_next;
  candidate_t [SLOTS-1:0] stage1_candidate;
  logic [SLOTS-1:0]       stage1_early;
  logic                   stage1_pending;
  logic                   stage1_clk;

  assign latest_next = history_latest + 8'd1;

  // Gates over registers with a reset also open while the reset is low,
  // because a simulation that starts with the reset already low sees no
  // reset edge and would leave those registers in their start state.
  dsb_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (event_history[1] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_candidate <= '0;
      stage1_early     <= '0;
      stage1_pending   <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        stage1_candidate[slot].valid <= pending[slot] & ~in_lane[slot];
        stage1_candidate[slot].age   <= history_latest - queue[slot].head.end_index;
        stage1_candidate[slot].slot  <= 4'(slot);
        stage1_early[slot]           <= shadow_on[slot] & ~in_lane[slot] & (next_end[slot] == latest_next);
      end
      stage1_pending <= |pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Selection stage 2: oldest of each group of four
  // ---------------------------------------------------------------------------
  candidate_t [3:0] stage2_candidate;
  logic       [3:0] stage2_early_any;
  logic [3:0][1:0]  stage2_early_index;
  logic             stage2_pending;
  logic             stage2_clk;

  dsb_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (event_history[2] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_candidate   <= '0;
      stage2_early_any   <= '0;
      stage2_early_index <= '0;
      stage2_pending     <= 1'b0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        stage2_candidate[group] <= pick_older(
          pick_older(stage1_candidate[4 * group],     stage1_candidate[4 * group + 1]),
          pick_older(stage1_candidate[4 * group + 2], stage1_candidate[4 * group + 3]));
        stage2_early_any[group]   <= |stage1_early[4 * group +: 4];
        stage2_early_index[group] <= lowest_of_four(stage1_early[4 * group +: 3]);
      end
      stage2_pending <= stage1_pending;
    end
  end

  // Index of the lowest set flag of four, 3 when none of the first three is
  function automatic logic [1:0] lowest_of_four(logic [2:0] flags);
    if (flags[0]) begin
      return 2'd0;
    end
    if (flags[1]) begin
      return 2'd1;
    end
    if (flags[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // ---------------------------------------------------------------------------
  // Selection stage 3: the lane's next job
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t oldest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] early_group;
  logic       stage3_valid;
  logic       stage3_early;
  logic [3:0] stage3_slot;
  logic       stage3_clk;

  assign oldest      = pick_older(pick_older(stage2_candidate[0], stage2_candidate[1]),
                                  pick_older(stage2_candidate[2], stage2_candidate[3]));
  assign early_group = lowest_of_four(stage2_early_any[2:0]);

  dsb_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (event_history[3] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  // Early start only when no job is pending at all
  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_early <= 1'b0;
      stage3_slot  <= 4'd0;
    end else if (stage2_pending) begin
      stage3_valid <= oldest.valid;
      stage3_early <= 1'b0;
      stage3_slot  <= oldest.slot;
    end else begin
      stage3_valid <= |stage2_early_any;
      stage3_early <= 1'b1;
      stage3_slot  <= {early_group, stage2_early_index[early_group]};
    end
  end

  // ---------------------------------------------------------------------------
  // Selection stage 4: job registers
  // ---------------------------------------------------------------------------
  // Loaded while any event of the last four cycles can still move a field.
  // The selected user's fields cannot change under it, because its own start
  // and done are both events.
  window_t head;
  logic    job_valid;
  logic    job_clk;

  assign head            = queue[stage3_slot].head;
  assign select_slot     = stage3_slot;
  assign select_training = stage3_early ? shadow_training[stage3_slot] : head.training;
  assign select_restart  = stage3_early ? shadow_restart[stage3_slot]  : head.restart;
  assign select_gap      = stage3_early ? gap[stage3_slot]             : head.gap;
  assign select_load     = |event_history;

  dsb_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (select_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid    <= 1'b0;
      job_early    <= 1'b0;
      job_slot     <= 4'd0;
      job_end      <= 8'd0;
      job_step     <= 4'd0;
    end else begin
      job_valid    <= stage3_valid;
      job_early    <= stage3_early;
      job_slot     <= stage3_slot;
      job_end      <= stage3_early ? next_end[stage3_slot] : head.end_index;
      job_step     <= stage3_early ? shadow_step[stage3_slot] : head.step;
    end
  end

  // ---------------------------------------------------------------------------
  // Job start
  // ---------------------------------------------------------------------------
  // A queued job stays valid across a chip arrival, which only adds younger
  // jobs. An early candidate waits until the pipeline has seen the last
  // arrival, or the window could be started and queued both.
  logic start_hold;
  logic early_hold;

  assign start_hold = clear | (|start_history);
  assign early_hold = chip_valid | (|arrival_history);
  assign job_start  = job_ready & job_valid & ~start_hold & ~(job_early & early_hold);

  // ---------------------------------------------------------------------------
  // Early-started window
  // ---------------------------------------------------------------------------
  // The window completes with the very next chip, which must not queue it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_pending <= 1'b0;
      early_slot    <= 4'd0;
    end else if (clear | chip_valid) begin
      early_pending <= 1'b0;
    end else if (job_start & job_early) begin
      early_pending <= 1'b1;
      early_slot    <= job_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending jobs per user
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_queue
    logic       suppress;
    logic [1:0] count;
    logic [1:0] count_after_pop;
    logic       head_load;
    logic       tail_load;
    logic       head_clk;
    logic       tail_clk;
    window_t    arriving;
    window_t    head_entry;
    window_t    tail_entry;

    assign pop[slot]  = job_start & ~job_early & (job_slot == 4'(slot));
    assign take[slot] = push[slot] | (job_start & job_early & (job_slot == 4'(slot)));

    assign suppress        = early_pending & (early_slot == 4'(slot));
    assign count_after_pop = count - 2'(pop[slot]);

    // A job that starts in the arrival cycle frees its place first
    assign push[slot]     = window_complete[slot] & shadow_on[slot] & ~suppress & (count_after_pop != 2'd2);
    assign drop_set[slot] = window_complete[slot] & shadow_on[slot] & ~suppress & (count_after_pop == 2'd2);

    assign arriving = '{
      end_index: next_end[slot],
      training:  shadow_training[slot],
      step:      shadow_step[slot],
      restart:   shadow_restart[slot],
      gap:       gap[slot]
    };

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else if (clear) begin
        count <= 2'd0;
      end else begin
        count <= count_after_pop + 2'(push[slot]);
      end
    end

    // Entries hold no state of their own once the count is cleared
    assign head_load = pop[slot] | (push[slot] & (count_after_pop == 2'd0));
    assign tail_load = push[slot] & (count_after_pop == 2'd1);

    dsb_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    dsb_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_entry <= '0;
      end else if (pop[slot] & (count_after_pop != 2'd0)) begin
        head_entry <= tail_entry;
      end else begin
        head_entry <= arriving;
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_entry <= '0;
      end else begin
        tail_entry <= arriving;
      end
    end

    assign queue[slot]   = '{count: count, head: head_entry, tail: tail_entry};
    assign pending[slot] = count != 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Jobs in the lane
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] start_mask;
  logic [SLOTS-1:0] done_mask;
  logic             lane_enable;
  logic             lane_clk;

  assign start_mask  = job_start ? SLOTS'(1) << job_slot : '0;
  assign done_mask   = done_valid ? SLOTS'(1) << done_slot : '0;
  assign lane_enable = clear | job_start | done_valid;

  dsb_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_lane <= '0;
    end else if (clear) begin
      in_lane <= '0;
    end else begin
      in_lane <= (in_lane & ~done_mask) | start_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Dropped windows
  // ---------------------------------------------------------------------------
  // Drops of one arrival are sent one per cycle, lowest slot first, well
  // inside the 32 cycles before the next chip.
  logic [SLOTS-1:0] drop_lowest;
  logic             drop_enable;
  logic             drop_clk;

  assign drop_lowest = drop_pending & (~drop_pending + SLOTS'(1));
  assign drop_enable = clear | (|drop_pending) | (|drop_set);
  assign drop        = |drop_pending;

  dsb_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= '0;
    end else if (clear) begin
      drop_pending <= '0;
    end else begin
      drop_pending <= (drop_pending & ~drop_lowest) | drop_set;
    end
  end

endmodule
