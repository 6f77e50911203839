// ============================================================================
// dsb_tb.sv -- self-checking testbench of the despreader bank
// ============================================================================

`timescale 1ns/1ps

module dsb_tb;

  // --------------------------------------------------------------------------
  // Stimulus entry kinds, as written by the case generator
  // --------------------------------------------------------------------------
  localparam logic [7:0] KIND_CHIP            = 8'h00;
  localparam logic [7:0] KIND_CONFIG          = 8'h01;
  localparam logic [7:0] KIND_IDLE            = 8'h02;
  localparam logic [7:0] KIND_RESET           = 8'h03;
  localparam logic [7:0] KIND_BIST            = 8'h04;
  localparam logic [7:0] KIND_MEASURE_ADD     = 8'h05;
  localparam logic [7:0] KIND_MEASURE_CLEAR   = 8'h06;
  localparam logic [7:0] KIND_COUNTERS        = 8'h07;
  localparam logic [7:0] KIND_READY_LOW       = 8'h08;
  localparam logic [7:0] KIND_LENIENT         = 8'h09;
  localparam logic [7:0] KIND_DRAIN           = 8'h0A;
  localparam logic [7:0] KIND_TRST            = 8'h0B;
  localparam logic [7:0] KIND_THROUGHPUT      = 8'h0C;
  localparam logic [7:0] KIND_JTAG_SUITE      = 8'h0D;
  localparam logic [7:0] KIND_BYPASS_SET      = 8'h0E;
  localparam logic [7:0] KIND_BYPASS_CHECK    = 8'h0F;
  localparam logic [7:0] KIND_TRAINING_REPORT = 8'h10;
  localparam logic [7:0] KIND_STATUS_CHECK    = 8'h11;
  localparam logic [7:0] KIND_TEST_MODE       = 8'h12;
  localparam logic [7:0] KIND_PACE_ADD        = 8'h13;
  localparam logic [7:0] KIND_PACE_CLEAR      = 8'h14;
  localparam logic [7:0] KIND_COLD_BIST       = 8'h15;
  localparam logic [7:0] KIND_MEASURE_GROUP   = 8'h16;
  localparam logic [7:0] KIND_SCORE_START     = 8'h17;
  localparam logic [7:0] KIND_SCORE_STEADY    = 8'h18;
  localparam logic [7:0] KIND_SCORE_CHECK     = 8'h19;
  localparam logic [7:0] KIND_BIST_RESET      = 8'h1A;
  localparam logic [7:0] KIND_COUNTERS_HOLD   = 8'h1B;
  localparam logic [7:0] KIND_COUNTERS_PARKED = 8'h1C;
  localparam logic [7:0] KIND_TAP_WAIT        = 8'h1D;
  localparam logic [7:0] KIND_TAP_GO          = 8'h1E;
  localparam logic [7:0] KIND_BIST_PARKED     = 8'h1F;
  localparam logic [7:0] KIND_END             = 8'hFF;

  localparam int STIMULUS_DEPTH  = 16384;
  localparam int EXPECTED_DEPTH  = 8192;
  localparam int USERS           = 128;
  localparam int LATENCY_LIMIT   = 50;
  localparam int BIST_CYCLES     = 10240;
  localparam int BIST_PIPELINE   = 64;
  localparam int RELEASE_CYCLES  = 8;
  localparam int RELEASE_WATCH   = 300;
  localparam int DRAIN_TIMEOUT   = 6000;
  localparam int LOST_PER_RESET  = 3;
  localparam int JOB_CYCLES      = 32;
  localparam int COLD_WAIT       = 2 * BIST_CYCLES + 200;
  localparam int STATUS_WAIT     = 3000;
  localparam int START_LIMIT     = 400;
  localparam int CHIP_LOG_DEPTH  = 4096;
  localparam real TCK_HALF_NS    = 25.0;
  localparam real WATCHDOG_NS    = 4.0e6;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_COUNTERS     = 4'b1010;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1D5B_0001;

  // --------------------------------------------------------------------------
  // Design under test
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
  logic        tms           = 1'b1;
  logic        tdi           = 1'b0;
  logic        tdo;
  logic        trst_n        = 1'b1;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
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
  // Run settings
  // --------------------------------------------------------------------------
  string test_name;
  real   period_ns;
  int    lanes;
  bit    trace;

  initial begin
    period_ns = 7.6294;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tck starts off the clk grid so the ratio stays non-integer in phase too.
  // A stopped tck stays low and restarts on its own grid.
  bit tck_stopped = 1'b0;

  // steps of a TAP sequence that waits for the stimulus
  int tap_phase = 0;
  bit tap_go    = 1'b0;

  initial begin
    #3.3;
    forever begin
      #(TCK_HALF_NS);
      if (tck || !tck_stopped)
        tck = ~tck;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    note_error("watchdog expired");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Error accounting
  // --------------------------------------------------------------------------
  int    errors = 0;
  string first_error = "";
  bit    finished = 1'b0;

  function automatic void note_error(string message);
    if (finished)
      return;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // Worst idle latency over the run, kept with the verdict (see record_latency)
  int run_worst_latency = -1;

  task automatic finish_run();
    if (run_worst_latency >= 0)
      $display("FIGURE idle_latency_cycles %0d", run_worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    finished = 1'b1;
    $finish;
    // $finish takes effect at the end of the time step, so nothing may print after the verdict
    wait (1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Expected symbols per user
  // --------------------------------------------------------------------------
  logic [39:0] stimulus [STIMULUS_DEPTH];
  logic [39:0] expected [EXPECTED_DEPTH];
  logic [55:0] expect_queue [USERS][$];

  int epoch          = 0;
  int leniency       = 0;
  int skipped_total  = 0;
  int window_skipped = 0;
  int matched_total  = 0;
  int received_count [USERS];
  int training_early = 0;
  int training_late  = 0;
  int early_count    = 0;
  int late_count     = 0;

  function automatic int decision_error(logic [7:0] component);
    int value;
    int difference;
    value = int'($signed(component));
    difference = (value < 0 ? -64 : 64) - value;
    return difference < 0 ? -difference : difference;
  endfunction

  function automatic string describe(logic [31:0] word);
    return $sformatf("%08h (user %0d end %0d pilot %0d I %0d Q %0d)", word, word[22:16],
                     word[31:24], word[23], $signed(word[7:0]), $signed(word[15:8]));
  endfunction

  function automatic void check_symbol(logic [31:0] word);
    int user;
    int error_sum;
    logic [55:0] front;
    user = int'(word[22:16]);
    forever begin
      if (expect_queue[user].size() == 0) begin
        note_error($sformatf("unexpected symbol %s", describe(word)));
        return;
      end
      front = expect_queue[user][0];
      if (int'(front[39:32]) < epoch) begin
        void'(expect_queue[user].pop_front());
        continue;
      end
      // with windows dropped upstream the values diverge, so only the end index is matched
      if (leniency == 2) begin
        void'(expect_queue[user].pop_front());
        if (front[31:24] == word[31:24]) begin
          matched_total++;
          return;
        end
        window_skipped++;
        continue;
      end
      if (front[31:0] == word) begin
        void'(expect_queue[user].pop_front());
        matched_total++;
        received_count[user]++;
        error_sum = decision_error(word[7:0]) + decision_error(word[15:8]);
        if (received_count[user] >= 2 && received_count[user] <= 5) begin
          training_early += error_sum;
          early_count++;
        end
        if (received_count[user] >= 37) begin
          training_late += error_sum;
          late_count++;
        end
        return;
      end
      if (leniency == 1) begin
        void'(expect_queue[user].pop_front());
        skipped_total++;
        continue;
      end
      note_error($sformatf("mismatch user %0d: expected %s seen %s", user,
                           describe(front[31:0]), describe(word)));
      void'(expect_queue[user].pop_front());
      return;
    end
  endfunction

  // expectations of windows sent before entry number limit of the expected file
  function automatic int overdue(int limit);
    int total;
    total = 0;
    for (int user = 0; user < USERS; user++)
      foreach (expect_queue[user][index]) begin
        if (int'(expect_queue[user][index][55:40]) >= limit)
          break;
        total++;
      end
    return total;
  endfunction

  function automatic void advance_epoch();
    int lost;
    int lost_total;
    epoch++;
    lost_total = 0;
    for (int user = 0; user < USERS; user++) begin
      lost = 0;
      while (expect_queue[user].size() > 0 && int'(expect_queue[user][0][39:32]) < epoch) begin
        void'(expect_queue[user].pop_front());
        lost++;
      end
      if (lost > LOST_PER_RESET)
        note_error($sformatf("user %0d lost %0d symbols of windows long before the reset", user, lost));
      lost_total += lost;
    end
    $display("epoch %0d: %0d symbols of the previous epoch were still in flight", epoch, lost_total);
  endfunction

  // --------------------------------------------------------------------------
  // Stream monitors, sampled on the rising clock edge
  // --------------------------------------------------------------------------
  longint      cycle          = 0;
  int          since_release  = 0;
  bit          input_taken    = 1'b0;
  int          chip_counter   = 0;
  longint      accept_cycle [256];
  bit          measured [USERS];
  int          output_count   = 0;
  bit          held_valid     = 1'b0;
  logic [31:0] held_data      = '0;
  int          low_run        = 0;
  int          longest_low    = 0;
  bit          bist_window    = 1'b0;
  bit          unreset        = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      since_release = 0;
    else if (since_release < 1_000_000)
      since_release++;

    // input handshake and release timing
    input_taken = s_axis_tvalid && s_axis_tready;
    if (!rst_n && s_axis_tready)
      note_error("s_axis_tready high during rst_n");
    if (rst_n && !unreset && since_release <= RELEASE_CYCLES && s_axis_tready)
      note_error($sformatf("s_axis_tready high %0d cycles after rst_n release", since_release));
    if (rst_n && !unreset && since_release > RELEASE_CYCLES && since_release <= RELEASE_WATCH && !s_axis_tready && !bist_window)
      note_error($sformatf("s_axis_tready low %0d cycles after rst_n release", since_release));
    if (input_taken && !s_axis_tuser) begin
      accept_cycle[chip_counter % 256] = cycle;
      if (trace && !finished) $display("chip %0d accepted at cycle %0d", chip_counter, cycle);
      if (scoring)
        log_chip(s_axis_tdata);
      chip_counter++;
    end
    if (input_taken && s_axis_tuser)
      take_config(s_axis_tdata);

    // BIST holds s_axis_tready low
    if (rst_n && !s_axis_tready) begin
      low_run++;
      if (low_run > longest_low)
        longest_low = low_run;
    end else begin
      low_run = 0;
    end

    if (!test_mode && scan_out !== 20'h0)
      note_error($sformatf("scan_out %05h outside test mode", scan_out));
    if (test_mode && tdo !== 1'b0)
      note_error("tdo high in test mode");

    // output handshake and protocol, not judged in test mode, where a netlist
    // shifts its scan chains and the stream carries no symbols, nor before the
    // first rst_n of a run that powers up without it
    if (test_mode || unreset) begin
      held_valid = 1'b0;
    end else begin
      if (!rst_n && m_axis_tvalid)
        note_error("m_axis_tvalid high during rst_n");
      if (rst_n && since_release <= RELEASE_CYCLES && m_axis_tvalid)
        note_error($sformatf("m_axis_tvalid high %0d cycles after rst_n release", since_release));
      if (rst_n && held_valid && !m_axis_tvalid)
        note_error($sformatf("m_axis_tvalid fell before its word %08h was taken", held_data));
      if (rst_n && held_valid && m_axis_tvalid && m_axis_tdata != held_data)
        note_error($sformatf("m_axis_tdata changed from %08h to %08h while waiting", held_data, m_axis_tdata));
      held_valid = rst_n && m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      if (rst_n && m_axis_tvalid && m_axis_tready) begin
        output_count++;
        if (trace && !finished) $display("symbol %08h at cycle %0d", m_axis_tdata, cycle);
        if (measured[m_axis_tdata[22:16]])
          record_latency(m_axis_tdata);
        if (paced[m_axis_tdata[22:16]])
          record_pace(m_axis_tdata);
        if (scoring)
          score_symbol(m_axis_tdata);
        else
          check_symbol(m_axis_tdata);
        record_soft(m_axis_tdata);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Soft-symbol range
  // --------------------------------------------------------------------------
  // The decoder maps soft symbols symmetrically, so -128 is checked on every
  // valid output word, whether or not it is taken.
  localparam logic [7:0] SOFT_FORBIDDEN = 8'h80;

  int soft_low_i  = 0;
  int soft_low_q  = 0;
  int soft_high_i = 0;
  int soft_high_q = 0;

  function automatic void check_soft(string where, logic [7:0] soft_i, logic [7:0] soft_q);
    if (soft_i === SOFT_FORBIDDEN)
      note_error($sformatf("soft symbol I of -128 on %s", where));
    if (soft_q === SOFT_FORBIDDEN)
      note_error($sformatf("soft symbol Q of -128 on %s", where));
  endfunction

  function automatic void record_soft(logic [31:0] word);
    int soft_i;
    int soft_q;
    soft_i = int'($signed(word[7:0]));
    soft_q = int'($signed(word[15:8]));
    soft_low_i  = soft_i < soft_low_i ? soft_i : soft_low_i;
    soft_low_q  = soft_q < soft_low_q ? soft_q : soft_low_q;
    soft_high_i = soft_i > soft_high_i ? soft_i : soft_high_i;
    soft_high_q = soft_q > soft_high_q ? soft_q : soft_high_q;
  endfunction

  always @(posedge clk) begin
    if (rst_n && !test_mode && !unreset) begin
      if (m_axis_tvalid)
        check_soft("m_axis", m_axis_tdata[7:0], m_axis_tdata[15:8]);
    end
  end

  // Idle latency from the accepted last chip word to the taken symbol word.
  // Each group of measured users prints its own figure, and every group is
  // judged against the limit. Group 0 holds windows whose chips come 32
  // cycles apart, group 1 windows whose last chip follows the one before
  // within a few cycles, and group 2 the same with every lane finishing at
  // once. FIGURE idle_latency_cycles is the worst over every group and case
  // of the run, printed once at its end.
  localparam int LATENCY_GROUPS = 3;
  localparam string LATENCY_FIGURES [LATENCY_GROUPS] = '{
    "idle_latency_spaced_chips_cycles",
    "idle_latency_close_chips_cycles",
    "idle_latency_close_chips_all_lanes_cycles"
  };

  int latency_group = 0;
  int user_latency_group [USERS];
  int worst_latency [LATENCY_GROUPS];

  function automatic void record_latency(logic [31:0] word);
    int latency;
    int group;
    int spacing;
    group = user_latency_group[word[22:16]];
    latency = int'(cycle - accept_cycle[word[31:24]]);
    spacing = int'(accept_cycle[word[31:24]] - accept_cycle[8'(word[31:24] - 8'd1)]);
    if (latency > worst_latency[group])
      worst_latency[group] = latency;
    if (latency > run_worst_latency)
      run_worst_latency = latency;
    if (latency > LATENCY_LIMIT)
      note_error($sformatf("idle latency %0d cycles for %s (%s), its last chip %0d cycles after the one before",
                           latency, describe(word), LATENCY_FIGURES[group], spacing));
  endfunction

  // Windows of one lane that end on one chip are all pending once the first
  // has started, so from the third on their jobs and symbols follow each
  // other by exactly one job. Only one bank's users are paced at a time.
  bit          paced [USERS];
  logic [7:0]  pace_end [8];
  int          pace_count [8];
  longint      pace_cycle [8];

  function automatic void record_pace(logic [31:0] word);
    int lane;
    lane = int'({word[22], word[21:20]});
    if (pace_count[lane] > 0 && word[31:24] == pace_end[lane]) begin
      pace_count[lane]++;
      if (pace_count[lane] >= 3 && cycle - pace_cycle[lane] != JOB_CYCLES)
        note_error($sformatf("symbol %0d of end %0d in lane %0d of bank %0d came %0d cycles after the one before, expected %0d",
                             pace_count[lane], word[31:24], word[22], word[21:20],
                             cycle - pace_cycle[lane], JOB_CYCLES));
    end else begin
      pace_count[lane] = 1;
      pace_end[lane] = word[31:24];
    end
    pace_cycle[lane] = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard of timed windows
  // --------------------------------------------------------------------------
  // Which windows a backlog drops depends on timing, which the model leaves
  // out. A scored case therefore checks every symbol against section 2.3 of
  // the specification, computed here from the chips as they were accepted,
  // and counts the windows that gave no symbol. The users' settings must not
  // change during scored traffic, and only tracking users are followed.
  localparam int MODE_TRACKING = 2;

  logic [31:0] chip_log [CHIP_LOG_DEPTH];
  longint      chip_log_cycle [CHIP_LOG_DEPTH];
  int user_mode [USERS];
  int user_step [USERS];
  int user_offset [USERS];

  bit scoring       = 1'b0;
  int steady_from   = -1;
  int score_checked = 0;
  int score_tap_i [USERS][32];
  int score_tap_q [USERS][32];
  int score_error_i [USERS];
  int score_error_q [USERS];
  int score_last [USERS];
  int score_symbols [USERS];
  bit score_diverged [USERS];
  bit score_seen [USERS][CHIP_LOG_DEPTH / 16];
  longint score_cycle [USERS][CHIP_LOG_DEPTH / 16];

  function automatic void clear_configs();
    user_mode = '{default: 0};
    user_step = '{default: 0};
    user_offset = '{default: 0};
  endfunction

  function automatic void take_config(logic [31:0] word);
    int user;
    user = int'(word[6:0]);
    if (user >= 64 * lanes)
      return;
    if (scoring && chip_counter > 0)
      note_error($sformatf("configuration word %08h during scored traffic", word));
    if (word[18])
      user_mode[user] = int'(word[9:8]);
    if (word[19])
      user_step[user] = int'(word[13:10]);
    if (word[20])
      user_offset[user] = int'(word[17:14]);
  endfunction

  function automatic void log_chip(logic [31:0] word);
    if (chip_counter < CHIP_LOG_DEPTH) begin
      chip_log[chip_counter] = word;
      chip_log_cycle[chip_counter] = cycle;
    end else if (chip_counter == CHIP_LOG_DEPTH)
      note_error($sformatf("scored traffic longer than %0d chips", CHIP_LOG_DEPTH));
  endfunction

  function automatic void score_start();
    if (chip_counter != 0)
      note_error("scoreboard started after the first chip");
    scoring = 1'b1;
    steady_from = -1;
    score_checked = 0;
    score_last = '{default: -1};
    score_symbols = '{default: 0};
    score_diverged = '{default: 1'b0};
    for (int user = 0; user < USERS; user++) begin
      score_seen[user] = '{default: 1'b0};
      score_cycle[user] = '{default: 0};
    end
  endfunction

  // sample I and Q of tap k of the window ending at chip window_end
  function automatic void tap_sample(input int window_end, input int tap,
                                     output int sample_i, output int sample_q);
    logic [31:0] word;
    word = chip_log[window_end - 15 + tap / 2];
    if (tap % 2 == 0) begin
      sample_i = int'($signed(word[7:0]));
      sample_q = int'($signed(word[15:8]));
    end else begin
      sample_i = int'($signed(word[23:16]));
      sample_q = int'($signed(word[31:24]));
    end
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic void score_symbol(logic [31:0] word);
    int user;
    int latest;
    int window_end;
    int last;
    int error_i;
    int error_q;
    int sample_i;
    int sample_q;
    int previous_i;
    int previous_q;
    int tap_i;
    int tap_q;
    int acc_i;
    int acc_q;
    int soft_i;
    int soft_q;
    user = int'(word[22:16]);
    latest = chip_counter - 1;
    if (user_mode[user] != MODE_TRACKING) begin
      note_error($sformatf("scored symbol %s from a user that is not tracking", describe(word)));
      return;
    end

    // the latest chip with this end index
    window_end = latest - ((latest - int'(word[31:24])) & 255);
    last = score_last[user];
    if (window_end < 15 || ((window_end - user_offset[user]) & 15) != 15 || window_end <= last
        || window_end >= CHIP_LOG_DEPTH) begin
      note_error($sformatf("scored symbol %s for no due window (last window %0d, latest chip %0d)",
                           describe(word), last, latest));
      return;
    end
    score_symbols[user]++;
    score_seen[user][window_end / 16] = 1'b1;
    score_cycle[user][window_end / 16] = cycle;
    if (score_diverged[user])
      return;

    // the error applies only right after the window it came from
    error_i = 0;
    error_q = 0;
    if (last >= 0 && last == window_end - 16) begin
      error_i = score_error_i[user];
      error_q = score_error_q[user];
    end
    acc_i = 0;
    acc_q = 0;
    for (int tap = 0; tap < 32; tap++) begin
      tap_i = last < 0 ? 0 : score_tap_i[user][tap];
      tap_q = last < 0 ? 0 : score_tap_q[user][tap];
      if (error_i != 0 || error_q != 0) begin
        tap_sample(last, tap, previous_i, previous_q);
        tap_i = clamp(tap_i + ((error_i * previous_i + error_q * previous_q) >>> user_step[user]),
                      -32768, 32767);
        tap_q = clamp(tap_q + ((error_q * previous_i - error_i * previous_q) >>> user_step[user]),
                      -32768, 32767);
      end
      score_tap_i[user][tap] = tap_i;
      score_tap_q[user][tap] = tap_q;
      tap_sample(window_end, tap, sample_i, sample_q);
      acc_i += tap_i * sample_i - tap_q * sample_q;
      acc_q += tap_i * sample_q + tap_q * sample_i;
    end
    soft_i = clamp(acc_i >>> 14, -127, 127);
    soft_q = clamp(acc_q >>> 14, -127, 127);
    score_error_i[user] = (soft_i < 0 ? -64 : 64) - soft_i;
    score_error_q[user] = (soft_q < 0 ? -64 : 64) - soft_q;
    score_last[user] = window_end;
    score_checked++;

    if (word[23])
      note_error($sformatf("scored symbol %s with the pilot flag", describe(word)));
    if (soft_i != int'($signed(word[7:0])) || soft_q != int'($signed(word[15:8]))) begin
      note_error($sformatf("user %0d window %0d (end index %0d, last window %0d): expected I %0d Q %0d, seen I %0d Q %0d",
                           user, window_end, word[31:24], last, soft_i, soft_q, $signed(word[7:0]),
                           $signed(word[15:8])));
      score_diverged[user] = 1'b1;
    end
  endfunction

  // Drop rules judged from the ports: a window is crowded out when it
  // completes behind two pending ones, or aged out when chip end + 128
  // arrives while it waits. A job's symbol comes at least JOB_CYCLES after
  // its start, which bounds when each window can still have been pending.
  function automatic bit aged_out(int user, int window_end, int latest);
    longint next_symbol;
    if (window_end + 128 > latest)
      return 1'b0;
    for (int later = window_end + 16; later <= latest; later += 16)
      if (score_seen[user][later / 16]) begin
        next_symbol = score_cycle[user][later / 16];
        return chip_log_cycle[window_end + 128] + JOB_CYCLES <= next_symbol;
      end
    return 1'b1;
  endfunction

  // Two earlier windows possibly pending at a cycle. A silent one counts
  // only if it can have aged out after that cycle, and the drop may come two
  // cycles after its chip, hence 130 chips rather than 128.
  function automatic bit pending_at(int user, int window_end, int first, longint when);
    int pending;
    pending = 0;
    for (int earlier = first; earlier < window_end; earlier += 16) begin
      if (score_seen[user][earlier / 16]) begin
        if (score_cycle[user][earlier / 16] > when + JOB_CYCLES)
          pending++;
      end else if (window_end - earlier <= 130 && aged_out(user, earlier, chip_counter - 1)) begin
        pending++;
      end
    end
    return pending >= 2;
  endfunction

  // Every window of a followed user has given a symbol or is counted in
  // window_drops, every silent window was crowded out or aged out, and from
  // the steady mark on every window gives one
  task automatic score_check(input logic [15:0] expected_cfg_drops);
    logic [48:0] value;
    int latest;
    int first;
    int windows;
    int silent;
    int steady_missing;
    int early_drops;
    latest = chip_counter - 1;
    silent = 0;
    steady_missing = 0;
    early_drops = 0;
    for (int user = 0; user < 64 * lanes; user++) begin
      if (user_mode[user] != MODE_TRACKING)
        continue;
      first = 15 + user_offset[user];
      windows = latest >= first ? (latest - first) / 16 + 1 : 0;
      silent += windows - score_symbols[user];
      for (int window_end = first; window_end <= latest && window_end < CHIP_LOG_DEPTH; window_end += 16)
        if (!score_seen[user][window_end / 16]
            && !pending_at(user, window_end, first, chip_log_cycle[window_end])
            && !aged_out(user, window_end, latest)) begin
          early_drops++;
          if (early_drops <= 4)
            note_error($sformatf("user %0d window %0d gave no symbol, but it was neither crowded nor 128 chips old",
                                 user, window_end));
        end
      if (steady_from < 0)
        continue;
      for (int window_end = first; window_end <= latest; window_end += 16)
        if (window_end >= steady_from && !score_seen[user][window_end / 16]) begin
          steady_missing++;
          if (steady_missing <= 4)
            note_error($sformatf("user %0d gave no symbol for window %0d after the steady mark at chip %0d",
                                 user, window_end, steady_from));
        end
    end
    claim_tap();
    read_counters(value);
    release_tap();
    $display("scoreboard: %0d symbols checked, %0d windows gave none, %0d chips; counters: cfg_drops %0d window_drops %0d symbol_drops %0d",
             score_checked, silent, latest + 1, value[16:1], value[32:17], value[48:33]);
    if (steady_from < 0)
      note_error("scored traffic has no steady mark");
    if (score_checked == 0)
      note_error("no scored symbol");
    if (int'(value[32:17]) != silent)
      note_error($sformatf("window_drops %0d, but %0d windows gave no symbol", value[32:17], silent));
    if (value[48:33] != 16'h0)
      note_error($sformatf("symbol_drops %0d with m_axis_tready high", value[48:33]));
    if (value[16:1] != expected_cfg_drops)
      note_error($sformatf("cfg_drops %0d, expected %0d", value[16:1], expected_cfg_drops));
    scoring = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // s_axis driver, changing inputs on the falling clock edge
  // --------------------------------------------------------------------------
  task automatic send_word(input bit is_config, input logic [31:0] word);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = word;
    s_axis_tuser  = is_config;
    s_axis_tlast  = $urandom_range(0, 1) == 1;
    do
      @(negedge clk);
    while (!input_taken);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = $urandom;
    s_axis_tuser  = $urandom_range(0, 1) == 1;
  endtask

  task automatic pulse_reset(input int cycles);
    advance_epoch();
    rst_n = 1'b0;
    unreset = 1'b0;
    chip_counter = 0;
    skipped_total = 0;
    window_skipped = 0;
    clear_configs();
    fork
      begin
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic hold_output(input int cycles);
    fork
      begin
        m_axis_tready = 1'b0;
        repeat (cycles) @(negedge clk);
        m_axis_tready = 1'b1;
      end
    join_none
  endtask

  task automatic drain(input int limit);
    int waited;
    int missing;
    waited = 0;
    while (overdue(limit) > 0 && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    for (int user = 0; user < USERS; user++) begin
      missing = 0;
      while (expect_queue[user].size() > missing && int'(expect_queue[user][missing][55:40]) < limit)
        missing++;
      if (missing > 0)
        note_error($sformatf("missing %0d symbols of user %0d, first %s", missing, user,
                             describe(expect_queue[user][0][31:0])));
      repeat (missing) void'(expect_queue[user].pop_front());
    end
  endtask

  task automatic measure_throughput(input int cycles);
    fork
      begin
        int first;
        int symbols;
        int per_period;
        first = output_count;
        repeat (cycles) @(negedge clk);
        symbols = output_count - first;
        per_period = symbols * 512 / cycles;
        $display("FIGURE symbols_per_period %0d", per_period);
        if (per_period != 64 * lanes)
          note_error($sformatf("%0d symbols per period in steady state, expected %0d", per_period, 64 * lanes));
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // JTAG host, changing TMS and TDI on the falling TCK edge
  // --------------------------------------------------------------------------
  bit jtag_busy = 1'b0;

  // the host parks the TAP in Run-Test/Idle or Test-Logic-Reset
  always @(posedge tck)
    if (!jtag_busy && tdo !== 1'b0)
      note_error("tdo high while the TAP is parked");

  task automatic claim_tap();
    wait (!jtag_busy);
    jtag_busy = 1'b1;
  endtask

  task automatic release_tap();
    jtag_busy = 1'b0;
  endtask

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // a step outside the shift states, where tdo must stay low
  task automatic tap_move(input bit tms_value);
    bit sampled;
    tap_step(tms_value, 1'b0, sampled);
    if (sampled !== 1'b0)
      note_error("tdo high outside a shift state");
  endtask

  task automatic tap_idle(input int steps);
    repeat (steps) tap_move(1'b0);
  endtask

  task automatic tap_reset();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // shift, then Exit1 and the Update state
  task automatic tap_shift_update(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    bit sampled;
    data_out = '0;
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, data_in[index], sampled);
      data_out[index] = sampled;
    end
    tap_move(1'b1);
  endtask

  task automatic tap_shift(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift_update(bits, data_in, data_out);
    tap_move(1'b0);
  endtask

  // tck stops low after the falling edge in the current state, with TMS
  // already low for Run-Test/Idle on the first rising edge after the restart
  task automatic stop_tck();
    @(negedge tck);
    tms = 1'b0;
    tck_stopped = 1'b1;
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] data_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, {60'b0, code}, data_out);
    captured = data_out[3:0];
    if (captured !== 4'b0001)
      note_error($sformatf("instruction register captured %04b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(bits, data_in, data_out);
  endtask

  task automatic select(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
  endtask

  task automatic check_idcode(input string where);
    logic [63:0] data_out;
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      note_error($sformatf("IDCODE %08h %s, expected %08h", data_out[31:0], where, IDCODE_VALUE));
  endtask

  task automatic check_bypass(input string where);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {32'h0, $urandom};
    tap_dr(24, data_in, data_out);
    if (data_out[0] !== 1'b0 || data_out[23:1] !== data_in[22:0])
      note_error($sformatf("BYPASS %s shifted %06h for %06h", where, data_out[23:0], data_in[23:0]));
  endtask

  task automatic read_counters(output logic [48:0] value);
    logic [63:0] data_out;
    select(IR_COUNTERS);
    tap_idle(8);
    tap_dr(49, 64'h0, data_out);
    value = data_out[48:0];
    if (!value[0])
      note_error("COUNTERS captured without its ready bit");
  endtask

  task automatic check_counters(input logic [31:0] expected_drops);
    logic [48:0] value;
    claim_tap();
    read_counters(value);
    release_tap();
    $display("counters: cfg_drops %0d window_drops %0d symbol_drops %0d (windows missed %0d, symbols missed %0d)",
             value[16:1], value[32:17], value[48:33], window_skipped, skipped_total);
    if (value[16:1] != expected_drops[15:0])
      note_error($sformatf("cfg_drops %0d, expected %0d", value[16:1], expected_drops[15:0]));
    if (int'(value[32:17]) != int'(expected_drops[31:16]) + window_skipped)
      note_error($sformatf("window_drops %0d, but %0d windows gave no symbol", value[32:17],
                           int'(expected_drops[31:16]) + window_skipped));
    if (int'(value[48:33]) != skipped_total)
      note_error($sformatf("symbol_drops %0d, but %0d expected symbols did not arrive",
                           value[48:33], skipped_total));
  endtask

  // trst_n alone from Run-Test/Idle with BYPASS loaded, then TMS = 0, 1, 0, 0
  // from the first TCK edge. TMS stays low on every edge while trst_n is low,
  // so only trst_n can bring the controller back to Test-Logic-Reset.
  task automatic trst_and_idcode();
    logic [63:0] data_out;
    bit sampled;
    claim_tap();
    select(IR_BYPASS);
    @(negedge tck);
    tms = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    tms = 1'b1;
    #5;
    trst_n = 1'b1;
    #5;
    tms = 1'b0;
    @(posedge tck);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      note_error($sformatf("IDCODE %08h right after trst_n, expected %08h", data_out[31:0], IDCODE_VALUE));
    release_tap();
  endtask

  task automatic status_read(output logic [32:0] status);
    logic [63:0] data_out;
    tap_dr(33, 64'h0, data_out);
    status = data_out[32:0];
  endtask

  function automatic int macros_passed(logic [31:0] flags);
    int passed;
    passed = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int macro = 0; macro < 4; macro++)
        if ((lanes == 2 || macro != 3) && flags[8 * bank + 2 * macro +: 2] == 2'b00)
          passed++;
    return passed;
  endfunction

  // mode bit 0: trst_n during the run, bit 1: a second start edge during the run,
  // bit 2: rst_n during the run, which abandons it
  task automatic run_bist(input logic [2:0] mode);
    logic [63:0] data_out;
    logic [32:0] status;
    int polls;
    claim_tap();
    select(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, data_out);
    bist_window = 1'b1;
    longest_low = 0;
    tap_dr(1, 64'h1, data_out);

    if (mode[1]) begin
      repeat (200) @(posedge tck);
      tap_dr(1, 64'h0, data_out);
      tap_dr(1, 64'h1, data_out);
    end

    if (mode[2]) begin
      repeat (2000) @(negedge clk);
      if (s_axis_tready)
        note_error("no BIST run in progress before rst_n");
      bist_window = 1'b0;
      pulse_reset(8);
      repeat (8 + RELEASE_WATCH) @(negedge clk);
      select(IR_MBIST_CTRL);
      tap_dr(1, 64'h1, data_out);
      if (data_out[0] !== 1'b1)
        note_error("MBIST_CTRL start bit lost across rst_n");
      select(IR_MBIST_STATUS);
      status_read(status);
      if (status !== 33'h0)
        note_error($sformatf("MBIST_STATUS %09h after the run was abandoned, expected the cleared copy", status));
      $display("mbist: run abandoned by rst_n, status %09h", status);
      release_tap();
      return;
    end

    if (mode[0]) begin
      repeat (120) @(posedge tck);
      if (s_axis_tready)
        note_error("no BIST run in progress before trst_n");
      @(negedge tck);
      tms = 1'b1;
      trst_n = 1'b0;
      repeat (3) @(negedge tck);
      #5;
      trst_n = 1'b1;
      tap_move(1'b0);
      select(IR_MBIST_CTRL);
      tap_dr(1, 64'h0, data_out);
      if (data_out[0] !== 1'b0)
        note_error("MBIST_CTRL start bit survived trst_n");
    end

    select(IR_MBIST_STATUS);
    status = '0;
    for (polls = 0; polls < 80 && !status[0]; polls++) begin
      repeat (40) @(posedge tck);
      status_read(status);
    end
    repeat (8) @(negedge clk);
    bist_window = 1'b0;
    release_tap();

    $display("mbist: done %0d after %0d polls, fail flags %08h, s_axis_tready low for %0d cycles",
             status[0], polls, status[32:1], longest_low);
    if (!status[0])
      note_error("MBIST run did not report done");
    if (status[32:1] != 32'h0)
      note_error($sformatf("MBIST fail flags %08h", status[32:1]));
    if (longest_low < BIST_CYCLES || longest_low > BIST_CYCLES + BIST_PIPELINE)
      note_error($sformatf("s_axis_tready low for %0d cycles during the run, expected %0d and a few",
                           longest_low, BIST_CYCLES));
    if (!s_axis_tready)
      note_error("s_axis_tready still low after the run reported done");
    $display("FIGURE mbist_macros_passed %0d", status[0] ? macros_passed(status[32:1]) : 0);
    advance_epoch();
    chip_counter = 0;
    clear_configs();
  endtask

  // A run, then rst_n a few cycles after s_axis_tready rises at its end.
  // The TAP must still read that run's done flag and fail flags.
  task automatic bist_then_reset(input int delay, input int cycles);
    logic [63:0] data_out;
    logic [32:0] status;
    int waited;
    claim_tap();
    select(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, data_out);
    bist_window = 1'b1;
    tap_dr(1, 64'h1, data_out);
    for (waited = 0; waited < START_LIMIT && s_axis_tready; waited++)
      @(negedge clk);
    if (s_axis_tready)
      note_error("no BIST run started");
    for (waited = 0; waited < BIST_CYCLES + BIST_PIPELINE + START_LIMIT && !s_axis_tready; waited++)
      @(negedge clk);
    repeat (delay) @(negedge clk);
    bist_window = 1'b0;
    pulse_reset(cycles);
    repeat (cycles + STATUS_WAIT) @(negedge clk);
    select(IR_MBIST_STATUS);
    status_read(status);
    release_tap();
    $display("mbist: rst_n %0d cycles after the run for %0d cycles, done %0d, fail flags %08h",
             delay, cycles, status[0], status[32:1]);
    if (!status[0])
      note_error($sformatf("MBIST_STATUS done lost to rst_n %0d cycles after the run", delay));
    else if (status[32:1] != 32'h0)
      note_error($sformatf("MBIST fail flags %08h", status[32:1]));
  endtask

  // MBIST_CTRL loads on the falling edge of tck in Update-DR, so a run
  // starts while tck stays stopped after that edge. The run is then
  // abandoned by rst_n to save its length.
  task automatic bist_stopped_tck();
    logic [63:0] data_out;
    int waited;
    claim_tap();
    select(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, data_out);
    bist_window = 1'b1;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift_update(1, 64'h1, data_out);
    stop_tck();
    for (waited = 0; waited < START_LIMIT && s_axis_tready; waited++)
      @(negedge clk);
    if (s_axis_tready)
      note_error($sformatf("no BIST run within %0d cycles of Update-DR with tck stopped", START_LIMIT));
    else
      $display("jtag: BIST run started %0d cycles after tck stopped in Update-DR", waited);
    tck_stopped = 1'b0;
    tap_idle(4);
    bist_window = 1'b0;
    pulse_reset(8);
    repeat (8 + RELEASE_WATCH) @(negedge clk);
    release_tap();
  endtask

  // The COUNTERS snapshot taken before rst_n reads the same after it, and
  // the next Update-IR that selects COUNTERS reads the cleared counters
  task automatic counters_hold();
    logic [63:0] data_out;
    logic [48:0] earlier;
    logic [48:0] later;
    claim_tap();
    read_counters(earlier);
    if (earlier[48:1] == 48'h0)
      note_error("COUNTERS all zero before rst_n, so the hold register is not tested");
    pulse_reset(8);
    repeat (8 + RELEASE_WATCH) @(negedge clk);
    tap_dr(49, 64'h0, data_out);
    $display("jtag: COUNTERS %013h before rst_n, %013h after it", earlier, data_out[48:0]);
    if (data_out[48:0] !== earlier)
      note_error($sformatf("COUNTERS read %013h after rst_n, expected the snapshot %013h taken before it",
                           data_out[48:0], earlier));
    read_counters(later);
    if (later[48:1] != 48'h0)
      note_error($sformatf("COUNTERS %013h after rst_n and a new Update-IR, expected cleared counters", later));
    release_tap();
  endtask

  // Update-IR selecting COUNTERS takes the snapshot on its falling tck
  // edge. The stimulus adds symbol drops before that Update-IR and again
  // while tck is stopped after its falling edge, so the snapshot must lie
  // strictly between the hold register's earlier value and the final count.
  task automatic counters_stopped_tck();
    logic [63:0] data_out;
    logic [48:0] earlier;
    logic [48:0] held;
    logic [48:0] later;
    claim_tap();
    read_counters(earlier);
    tap_phase = 1;
    wait (tap_go);
    tap_go = 1'b0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift_update(4, {60'b0, IR_COUNTERS}, data_out);
    if (data_out[3:0] !== 4'b0001)
      note_error($sformatf("instruction register captured %04b, expected 0001", data_out[3:0]));
    stop_tck();
    tap_phase = 2;
    wait (tap_go);
    tap_go = 1'b0;
    tck_stopped = 1'b0;
    tap_phase = 0;
    tap_idle(8);
    tap_dr(49, 64'h0, data_out);
    held = data_out[48:0];
    read_counters(later);
    release_tap();
    $display("jtag: symbol_drops %0d before, %0d from the Update-IR with tck stopped, %0d after",
             earlier[48:33], held[48:33], later[48:33]);
    if (!held[0] || held[32:1] !== later[32:1] || held[48:33] <= earlier[48:33] || held[48:33] >= later[48:33])
      note_error($sformatf("COUNTERS snapshot %013h from an Update-IR with tck stopped, expected symbol_drops above %0d and below %0d",
                           held, earlier[48:33], later[48:33]));
  endtask

  // A run from power-up with only trst_n given. The flags start as the
  // power-up state left them, so only the clear at the start of the run makes
  // them report the run. A run that the power-up state may have started is
  // left to finish first. A four-state start leaves the core unknown until
  // rst_n, so there is nothing to judge and the run is skipped.
  task automatic cold_bist();
    int waited;
    int ready_run;
    waited = 0;
    ready_run = 0;
    while (ready_run < 4 && waited < COLD_WAIT) begin
      @(negedge clk);
      if ($isunknown(s_axis_tready)) begin
        $display("mbist: power-up run skipped, s_axis_tready unknown without rst_n");
        advance_epoch();
        return;
      end
      ready_run = s_axis_tready ? ready_run + 1 : 0;
      waited++;
    end
    if (ready_run < 4)
      note_error($sformatf("s_axis_tready not steady high %0d cycles after power-up without rst_n", waited));
    run_bist(3'b000);
  endtask

  task automatic status_check();
    logic [32:0] status;
    logic [63:0] data_out;
    claim_tap();
    select(IR_MBIST_STATUS);
    status_read(status);
    if (status !== 33'h1)
      note_error($sformatf("MBIST_STATUS %09h after rst_n, expected the finished run (done, no fails)", status));
    select(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, data_out);
    if (data_out[0] !== 1'b1)
      note_error("MBIST_CTRL start bit lost across rst_n");

    // Test-Logic-Reset through TMS clears the start bit
    tap_reset();
    select(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, data_out);
    if (data_out[0] !== 1'b0)
      note_error("MBIST_CTRL start bit survived Test-Logic-Reset through TMS");
    release_tap();
  endtask

  // tdo stays low in test mode whatever the TAP sees; the design is reset afterwards
  task automatic test_mode_check(input int cycles);
    claim_tap();
    test_mode = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      scan_en = $urandom_range(0, 1) == 1;
      scan_in = 20'($urandom);
      tms = $urandom_range(0, 3) == 0;
      tdi = $urandom_range(0, 1) == 1;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    trst_n = 1'b0;
    pulse_reset(8);
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    tap_move(1'b0);
    check_idcode("after test mode");
    release_tap();
  endtask

  task automatic jtag_suite();
    logic [63:0] data_in;
    logic [63:0] data_out;
    logic [3:0] captured;
    logic [48:0] counters;
    logic [3:0] unlisted [6] = '{4'b0000, 4'b0010, 4'b0111, 4'b1011, 4'b1100, 4'b1110};
    claim_tap();
    tap_reset();
    check_idcode("after Test-Logic-Reset");

    select(IR_BYPASS);
    check_bypass("code 1111");
    foreach (unlisted[index]) begin
      select(unlisted[index]);
      check_bypass($sformatf("code %04b", unlisted[index]));
    end

    select(IR_IDCODE);
    data_in = {$urandom, $urandom};
    tap_dr(64, data_in, data_out);
    if (data_out[31:0] !== IDCODE_VALUE || data_out[63:32] !== data_in[31:0])
      note_error($sformatf("IDCODE register shifted %016h", data_out));

    select(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, data_out);
    if (data_out[0] !== 1'b0)
      note_error("MBIST_CTRL start bit set after reset");
    select(IR_MBIST_STATUS);
    tap_dr(33, 64'h0, data_out);
    if (data_out[32:0] !== 33'h0)
      note_error($sformatf("MBIST_STATUS %09h without a run", data_out[32:0]));

    read_counters(counters);
    if (counters[48:1] != 48'h0)
      note_error($sformatf("COUNTERS %013h on clean traffic", counters));

    tap_reset();
    check_idcode("after a second Test-Logic-Reset");
    release_tap();
    $display("jtag: IDCODE, BYPASS, unlisted codes and registers checked");
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    string case_root;
    int count;
    // A patched copy of the project reads its own cases
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases/";
    folder = {case_root, test_name, "/"};
    if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "expected.hex"})) begin
      note_error($sformatf("case %s has no stimulus or expected file", test_name));
      finish_run();
    end
    foreach (stimulus[index])
      stimulus[index] = {KIND_END, 32'h0};
    foreach (expected[index])
      expected[index] = {8'hFF, 32'h0};
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);
    count = 0;
    foreach (expected[index]) begin
      if (expected[index][39:32] == 8'hFF)
        break;
      expect_queue[expected[index][22:16]].push_back({16'(index), expected[index]});
      count++;
    end
    $display("case %s: %0d expected symbols", test_name, count);
    // a scored case checks its symbols without an expected file
    if (count == 0 && !has_entry(KIND_SCORE_START))
      note_error("no expected symbols loaded");
  endtask

  function automatic bit has_entry(logic [7:0] kind);
    foreach (stimulus[index]) begin
      if (stimulus[index][39:32] == kind)
        return 1'b1;
      if (stimulus[index][39:32] == KIND_END)
        break;
    end
    return 1'b0;
  endfunction

  task automatic run_stimulus();
    logic [7:0]  kind;
    logic [31:0] data;
    logic [63:0] data_out;
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      kind = stimulus[index][39:32];
      data = stimulus[index][31:0];
      case (kind)
        KIND_CHIP:          send_word(1'b0, data);
        KIND_CONFIG:        send_word(1'b1, data);
        KIND_IDLE:          repeat (data) @(negedge clk);
        KIND_RESET:         pulse_reset(int'(data));
        KIND_BIST:          run_bist(data[2:0]);
        KIND_MEASURE_ADD: begin
          measured[data[6:0]] = 1'b1;
          user_latency_group[data[6:0]] = latency_group;
        end
        KIND_MEASURE_GROUP: latency_group = int'(data);
        KIND_MEASURE_CLEAR: measured = '{default: 1'b0};
        KIND_COUNTERS:      check_counters(data);
        KIND_READY_LOW:     hold_output(int'(data));
        KIND_LENIENT:       leniency = int'(data);
        KIND_DRAIN:         drain(int'(data));
        KIND_TRST:          fork trst_and_idcode(); join_none
        KIND_THROUGHPUT:    measure_throughput(int'(data));
        KIND_JTAG_SUITE:    fork jtag_suite(); join_none
        KIND_BYPASS_SET: begin
          claim_tap();
          select(IR_BYPASS);
          release_tap();
        end
        KIND_BYPASS_CHECK: begin
          claim_tap();
          check_bypass("kept across rst_n");
          release_tap();
        end
        KIND_TRAINING_REPORT: report_training();
        KIND_STATUS_CHECK:  status_check();
        KIND_TEST_MODE:     test_mode_check(int'(data));
        KIND_PACE_ADD:      paced[data[6:0]] = 1'b1;
        KIND_PACE_CLEAR: begin
          paced = '{default: 1'b0};
          pace_count = '{default: 0};
        end
        KIND_COLD_BIST: begin
          if (index != 0 || !unreset)
            note_error("power-up BIST entry after the first rst_n");
          cold_bist();
        end
        KIND_SCORE_START:   score_start();
        KIND_SCORE_STEADY:  steady_from = chip_counter;
        KIND_SCORE_CHECK:   score_check(data[15:0]);
        KIND_BIST_RESET:    bist_then_reset(int'(data[7:0]), int'(data[15:8]));
        KIND_COUNTERS_HOLD: counters_hold();
        KIND_COUNTERS_PARKED: fork counters_stopped_tck(); join_none
        KIND_TAP_WAIT: begin
          wait (tap_phase == int'(data[31:16]));
          repeat (data[15:0]) @(negedge clk);
        end
        KIND_TAP_GO:        tap_go = 1'b1;
        KIND_BIST_PARKED:   bist_stopped_tck();
        KIND_END:           return;
        default:            note_error($sformatf("unknown stimulus entry %010h", stimulus[index]));
      endcase
    end
    note_error("stimulus has no end entry");
  endtask

  task automatic report_training();
    int early;
    int late;
    early = early_count > 0 ? training_early / early_count : 0;
    late = late_count > 0 ? training_late / late_count : 999;
    $display("training: decision error early %0d late %0d (sum of |I| and |Q|, 1.0 = 128)", early, late);
    if (early_count == 0 || late_count == 0 || 2 * late >= early)
      note_error($sformatf("training error does not shrink: early %0d late %0d", early, late));
  endtask

  // bench state back to its start for the next case of a run
  function automatic void clear_case();
    epoch = 0;
    leniency = 0;
    skipped_total = 0;
    window_skipped = 0;
    matched_total = 0;
    training_early = 0;
    training_late = 0;
    early_count = 0;
    late_count = 0;
    received_count = '{default: 0};
    measured = '{default: 1'b0};
    latency_group = 0;
    user_latency_group = '{default: 0};
    worst_latency = '{default: -1};
    paced = '{default: 1'b0};
    pace_count = '{default: 0};
    chip_counter = 0;
    scoring = 1'b0;
    clear_configs();
    bist_window = 1'b0;
    tck_stopped = 1'b0;
    tap_phase = 0;
    tap_go = 1'b0;
    soft_low_i = 0;
    soft_low_q = 0;
    soft_high_i = 0;
    soft_high_q = 0;
    foreach (expect_queue[user])
      expect_queue[user].delete();
  endfunction

  task automatic report_case();
    $display("soft symbols: I %0d to %0d, Q %0d to %0d", soft_low_i, soft_high_i, soft_low_q, soft_high_q);
    foreach (worst_latency[group])
      if (worst_latency[group] >= 0)
        $display("FIGURE %s %0d", LATENCY_FIGURES[group], worst_latency[group]);
    $display("run %s: %0d symbols matched, %0d skipped, %0d cycles", test_name, matched_total,
             skipped_total, cycle);
  endtask

  // A run takes one case, or several separated by commas
  // (+test=latency,latency_close), each from both resets. The sign-off
  // command allows twelve runs, so new cases share a run with an older one.
  initial begin : main
    string tests;
    string names [$];
    int start;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 2;
    trace = $test$plusargs("trace");
    $timeformat(-9, 1, " ns", 0);
    start = 0;
    for (int index = 0; index <= tests.len(); index++)
      if (index == tests.len() || tests.getc(index) == ",") begin
        names.push_back(tests.substr(start, index - 1));
        start = index + 1;
      end

    foreach (names[number]) begin
      test_name = names[number];
      clear_case();
      load_case();

      if (number == 0) begin
        // Both resets fall after time zero, so that flops which start in a random
        // state see an asserting edge before the first clock edge. A case that
        // starts with a power-up BIST run keeps rst_n high until it asks for it.
        unreset = stimulus[0][39:32] == KIND_COLD_BIST;
        #1;
        if (!unreset)
          rst_n = 1'b0;
        trst_n = 1'b0;
        #19;
      end else begin
        if (stimulus[0][39:32] == KIND_COLD_BIST)
          note_error($sformatf("case %s needs a power-up BIST run, so it must come first", test_name));
        @(negedge clk);
        tms = 1'b1;
        unreset = 1'b0;
        rst_n = 1'b0;
        trst_n = 1'b0;
        #20;
      end

      // power-up: TAP reset with TMS high, then rst_n
      trst_n = 1'b1;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      claim_tap();
      tap_move(1'b0);
      release_tap();

      run_stimulus();
      drain(EXPECTED_DEPTH);
      wait (!jtag_busy);
      report_case();
    end
    finish_run();
  end

endmodule
