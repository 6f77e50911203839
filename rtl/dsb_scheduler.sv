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
  output logic [SLOTS-1:0]          gap_set,
  output logic [SLOTS-1:0]          restart_set,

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
  logic               early_pending;
  logic   [3:0]       early_slot;

  logic   [SLOTS-1:0] pending;
  logic   [SLOTS-1:0] pop;
  logic   [SLOTS-1:0] push;
  logic   [SLOTS-1:0] lost;
  logic   [SLOTS-1:0] drop_set;

  // ---------------------------------------------------------------------------
  // Event history
  // ---------------------------------------------------------------------------
  // The selection pipeline reads state four cycles old. Its stages load only
  // after an event, because nothing they read changes otherwise.
  logic       any_event;
  logic [4:1] event_history;
  logic [4:1] start_history;
  logic       finished;

  assign any_event = chip_valid | job_start | done_valid | clear | (|lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_history <= '0;
      start_history <= '0;
      finished      <= 1'b0;
    end else begin
      event_history <= {event_history[3:1], any_event};
      start_history <= {start_history[3:1], job_start | clear | (|lost)};
      finished      <= done_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Selection stage 1: eligibility, age and early candidates
  // ---------------------------------------------------------------------------
  logic [7:0]             latest_next;
  logic [SLOTS-1:0]       stage1_valid;
  logic [SLOTS-1:0][7:0]  stage1_age;
  candidate_t [SLOTS-1:0] stage1_candidate;
  logic                   stage1_pending;
  logic                   stage1_clk;
  logic [SLOTS-1:0]       settled;
  logic [SLOTS-1:0][5:0]  window_lead;
  logic [SLOTS-1:0][7:0]  head_age;

  assign latest_next = history_latest + 8'd1;

  // Early candidates: windows whose values are final, the soonest first. Two
  // offset steps on consecutive chips can put a next end index up to 44
  // chips after the latest chip (section 3.3), so six bits measure the lead
  // here and at the job start. The soonest window of the lane is taken even
  // while its user's previous job is in the lane, and then nothing starts
  // early, so that no window can complete behind an early job.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_ends
    assign head_age[slot]    = history_latest - queue[slot].head.end_index;
    assign window_lead[slot] = next_end[slot][5:0] - latest_next[5:0];
    assign settled[slot]     = shadow_on[slot] & (window_lead[slot] < 6'(CONFIG_LEAD - 1));
  end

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
      stage1_valid     <= '0;
      stage1_age       <= '0;
      stage1_pending   <= 1'b0;
    end else if (|pending) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        stage1_valid[slot] <= pending[slot] & ~in_lane[slot];
        stage1_age[slot]   <= head_age[slot] & {pending[slot], 7'h7F};
      end
      stage1_pending <= 1'b1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        stage1_valid[slot] <= settled[slot];
        stage1_age[slot]   <= {2'd0, ~window_lead[slot]};
      end
      stage1_pending <= 1'b0;
    end
  end

  // Without a pending job the same tree picks the soonest early window, its
  // age counting down with the lead. Bit 7 stays clear, so no early age
  // reads as a head 128 chips old. The slot numbers are constants, so only
  // validity and age are held.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_candidate
    assign stage1_candidate[slot] = '{valid: stage1_valid[slot], age: stage1_age[slot], slot: 4'(slot)};
  end

  // ---------------------------------------------------------------------------
  // Selection stage 2: oldest of each group of four
  // ---------------------------------------------------------------------------
  candidate_t [3:0] stage2_candidate;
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
      stage2_candidate <= '0;
      stage2_pending   <= 1'b0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        stage2_candidate[group] <= pick_older(
          pick_older(stage1_candidate[4 * group],     stage1_candidate[4 * group + 1]),
          pick_older(stage1_candidate[4 * group + 2], stage1_candidate[4 * group + 3]));
      end
      stage2_pending <= stage1_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Selection stage 3: the lane's next job
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t oldest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       stage3_valid;
  logic       stage3_early;
  logic [3:0] stage3_slot;
  logic       stage3_clk;

  assign oldest = pick_older(pick_older(stage2_candidate[0], stage2_candidate[1]),
                             pick_older(stage2_candidate[2], stage2_candidate[3]));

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
    end else begin
      stage3_valid <= oldest.valid;
      stage3_early <= ~stage2_pending;
      stage3_slot  <= oldest.slot;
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
  // jobs. An early candidate may have been chosen before the last arrival, so
  // it starts only while its window is still to come, its user is on, its
  // previous job has left the lane and no job is pending. Its values must
  // have been final before the latest chip, because the job registers take
  // what a chip loaded one cycle after it, and the job fields of the user
  // state take a done one cycle after it. In an arrival cycle the window may
  // be the one completing, and its push is suppressed below. Once its last
  // chip has arrived and queued it as the only pending job, the candidate
  // starts from the queue without waiting for the pipeline.
  logic [5:0] job_lead;
  logic       start_hold;
  logic       early_due;
  logic       early_caught;

  assign job_lead     = job_end[5:0] - latest_next[5:0];
  assign start_hold   = clear | (|start_history);
  assign early_due    = (job_lead < 6'(CONFIG_LEAD - 2)) & shadow_on[job_slot] & ~in_lane[job_slot]
                      & ~(|pending) & ~finished;
  assign early_caught = (job_end == history_latest) & (pending == SLOTS'(1) << job_slot)
                      & ~in_lane[job_slot] & ~finished;
  assign job_start    = job_ready & job_valid & ~start_hold & (~job_early | early_due | early_caught);

  // ---------------------------------------------------------------------------
  // Early-started window
  // ---------------------------------------------------------------------------
  // The window's last chip must not queue it. A job started in that chip's
  // own arrival cycle leaves nothing to suppress later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_pending <= 1'b0;
      early_slot    <= 4'd0;
    end else if (clear) begin
      early_pending <= 1'b0;
    end else if (job_start & job_early & ~early_caught) begin
      early_pending <= ~window_complete[job_slot];
      early_slot    <= job_slot;
    end else if (window_complete[early_slot]) begin
      early_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending jobs per user
  // ---------------------------------------------------------------------------
  // A head whose window ended 128 chips ago is dropped before the history can
  // lose its chips. A dropped window leaves zero error, and any restart of
  // training that it carried, to the user's next window.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_queue
    logic       start_hit;
    logic       early_hit;
    logic       suppress;
    logic       crowded;
    logic       emptied;
    logic       aged;
    logic [1:0] count;
    logic [1:0] count_after_pop;
    logic       head_load;
    logic       tail_load;
    logic       head_clk;
    logic       tail_clk;
    window_t    arriving;
    window_t    moved;
    window_t    head_entry;
    window_t    tail_entry;

    assign start_hit  = job_start & (job_slot == 4'(slot));
    assign early_hit  = start_hit & job_early & ~early_caught;
    assign pop[slot]  = start_hit & (~job_early | early_caught);
    assign take[slot] = push[slot] | early_hit;

    // Stage 1 holds the head's age one cycle late, with bit 7 clear while
    // the queue was empty. A head that a start or a drop replaced in the
    // previous cycle is not judged by its predecessor's age.
    assign aged       = stage1_age[slot][7] & ~start_history[1];
    assign lost[slot] = pending[slot] & aged & ~start_hit & ~clear;

    assign suppress        = (early_pending & (early_slot == 4'(slot))) | early_hit;
    assign count_after_pop = count - 2'(pop[slot] | lost[slot]);
    assign emptied         = lost[slot] & (count_after_pop == 2'd0);

    // A job that starts in the arrival cycle frees its place first
    assign crowded        = window_complete[slot] & shadow_on[slot] & ~suppress & (count_after_pop == 2'd2);
    assign push[slot]     = window_complete[slot] & shadow_on[slot] & ~suppress & (count_after_pop != 2'd2);
    assign drop_set[slot] = crowded | lost[slot];

    assign gap_set[slot]     = crowded | (emptied & ~push[slot]);
    assign restart_set[slot] = emptied & head_entry.restart & ~push[slot];

    assign arriving = '{
      end_index: next_end[slot],
      training:  shadow_training[slot],
      step:      shadow_step[slot],
      restart:   shadow_restart[slot] | (emptied & head_entry.restart),
      gap:       gap[slot] | emptied
    };

    always_comb begin
      moved = tail_entry;
      if (lost[slot]) begin
        moved.restart = tail_entry.restart | head_entry.restart;
        moved.gap     = 1'b1;
      end
    end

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
    assign head_load = pop[slot] | lost[slot] | (push[slot] & (count_after_pop == 2'd0));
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
      end else if ((pop[slot] | lost[slot]) & (count_after_pop != 2'd0)) begin
        head_entry <= moved;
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
  // Drops are owed per lane and sent one per cycle. A burst of chips can drop
  // the head and the tail of one user a few cycles apart, so a count is kept
  // rather than one flag per user.
  logic [5:0] drops_owed;
  logic       drop_enable;
  logic       drop_clk;

  assign drop        = drops_owed != 6'd0;
  assign drop_enable = clear | drop | (|drop_set);

  dsb_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop_enable | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_owed <= '0;
    end else if (clear) begin
      drops_owed <= '0;
    end else begin
      drops_owed <= drops_owed + 6'($countones(drop_set)) - 6'(drop);
    end
  end

endmodule
