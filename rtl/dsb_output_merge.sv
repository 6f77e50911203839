// ============================================================================
// dsb_output_merge.sv -- lane FIFOs and round-robin output arbiter
// ============================================================================

module dsb_output_merge
  import dsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [BANKS-1:0]            sym_valid,
  input  logic [BANKS-1:0]            sym_lane,
  input  logic [BANKS-1:0][3:0]       sym_slot,
  input  logic [BANKS-1:0][7:0]       sym_i,
  input  logic [BANKS-1:0][7:0]       sym_q,
  input  logic [BANKS-1:0]            sym_pilot,
  input  logic [BANKS-1:0][7:0]       sym_end,
  input  logic [BANKS-1:0][1:0]       sym_drop,

  output logic [31:0]                 m_axis_tdata,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,

  output logic [BANKS-1:0]            symbol_drop,
  output logic [2*BANKS-1:0]          window_drop
);

  localparam int FIFOS      = BANKS * LANES;
  localparam int DEPTH      = 8;
  localparam int ENTRY_BITS = 29;
  localparam int INDEX_BITS = $clog2(FIFOS);

  // ---------------------------------------------------------------------------
  // Merge register
  // ---------------------------------------------------------------------------
  // Entry layout: end, pilot, Q, I, slot
  logic [BANKS-1:0]                 merge_valid;
  logic [BANKS-1:0]                 merge_lane;
  logic [BANKS-1:0][ENTRY_BITS-1:0] merge_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= '0;
      window_drop <= '0;
    end else begin
      merge_valid <= sym_valid;
      window_drop <= sym_drop;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_merge
    logic                  merge_clk;
    logic                  lane;
    logic [ENTRY_BITS-1:0] entry;

    dsb_clock_gate u_merge_gate (
      .clk       (clk),
      .enable    (sym_valid[bank]),
      .scan_en   (scan_en),
      .gated_clk (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      lane  <= sym_lane[bank];
      entry <= {sym_end[bank], sym_pilot[bank], sym_q[bank], sym_i[bank], sym_slot[bank]};
    end

    assign merge_lane[bank]  = lane;
    assign merge_entry[bank] = entry;
  end

  // ---------------------------------------------------------------------------
  // Lane FIFOs
  // ---------------------------------------------------------------------------
  // FIFO index {lane, bank} is also the upper part of the user ID
  logic [FIFOS-1:0]                 fifo_push;
  logic [FIFOS-1:0]                 fifo_full;
  logic [FIFOS-1:0]                 fifo_pop;
  logic [FIFOS-1:0]                 fifo_request;
  logic [FIFOS-1:0][ENTRY_BITS-1:0] fifo_head;

  for (genvar fifo = 0; fifo < FIFOS; fifo++) begin : gen_fifo
    localparam int BANK = fifo % BANKS;
    localparam int LANE = fifo / BANKS;

    logic [2:0]            write_pointer;
    logic [2:0]            read_pointer;
    logic [3:0]            count;
    logic [3:0]            count_next;
    logic                  occupied;
    logic [ENTRY_BITS-1:0] entry [DEPTH];
    logic                  arrival;

    assign arrival            = merge_valid[BANK] & (merge_lane[BANK] == 1'(LANE));
    assign fifo_full[fifo]    = count[3];
    assign fifo_push[fifo]    = arrival & ~fifo_full[fifo];
    assign fifo_request[fifo] = occupied;
    assign fifo_head[fifo]    = entry[read_pointer];

    always_comb begin
      count_next = count;
      if (fifo_push[fifo] && !fifo_pop[fifo]) begin
        count_next = count + 1'b1;
      end else if (!fifo_push[fifo] && fifo_pop[fifo]) begin
        count_next = count - 1'b1;
      end
    end

    // Registered not-empty flag keeps the count compare off the arbiter path,
    // and its update waits on the late pop term alone
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
        occupied      <= 1'b0;
      end else begin
        if (fifo_push[fifo]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (fifo_pop[fifo]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count    <= count_next;
        occupied <= fifo_push[fifo] | (count > 4'd1) | (occupied & ~fifo_pop[fifo]);
      end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
      logic                  entry_write;
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      assign entry_write = fifo_push[fifo] & (write_pointer == 3'(slot));

      dsb_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= merge_entry[BANK];
      end

      assign entry[slot] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop pulses
  // ---------------------------------------------------------------------------
  always_comb begin
    symbol_drop = '0;
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      if (merge_valid[fifo % BANKS] && merge_lane[fifo % BANKS] == 1'(fifo / BANKS) && fifo_full[fifo]) begin
        symbol_drop[fifo % BANKS] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------
  // Priority goes to the FIFOs above the last one served, then wraps to the
  // lowest index. The arbiter looks only at the registered pick and skid
  // state, so m_axis_tready reaches no further than the output and skid
  // registers.
  logic                  skid_valid;
  logic                  pick_valid;
  logic                  pick_ready;
  logic                  pick_load;
  logic [FIFOS-1:0]      priority_mask;
  logic [FIFOS-1:0]      masked_request;
  logic [FIFOS-1:0]      grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic [ENTRY_BITS-1:0] grant_head;
  logic [31:0]           grant_data;
  logic                  push;
  logic [31:0]           push_data;

  assign masked_request = fifo_request & priority_mask;

  always_comb begin
    grant = '0;
    for (int fifo = FIFOS - 1; fifo >= 0; fifo--) begin
      if (fifo_request[fifo]) begin
        grant = '0;
        grant[fifo] = 1'b1;
      end
    end
    if (|masked_request) begin
      grant = '0;
      for (int fifo = FIFOS - 1; fifo >= 0; fifo--) begin
        if (masked_request[fifo]) begin
          grant = '0;
          grant[fifo] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant_index = '0;
    grant_head  = '0;
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      grant_index = grant_index | (INDEX_BITS'(unsigned'(fifo)) & {INDEX_BITS{grant[fifo]}});
      grant_head  = grant_head | (fifo_head[fifo] & {ENTRY_BITS{grant[fifo]}});
    end
  end

  // The pick register takes a word whenever it is empty or passes its word on
  assign pick_ready = ~pick_valid | ~skid_valid;
  assign pick_load  = (|fifo_request) & pick_ready;
  assign fifo_pop   = grant & {FIFOS{pick_ready}};

  // Soft-symbol word: end, pilot, user, Q, I
  assign grant_data = {grant_head[28:21], grant_head[20], 3'(grant_index), grant_head[3:0],
                       grant_head[19:12], grant_head[11:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (pick_load) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // ---------------------------------------------------------------------------
  // Pick register
  // ---------------------------------------------------------------------------
  // One stage between the arbiter and the output registers, because the
  // FIFOs lie along the whole spine and the output registers at its east end
  logic pick_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_ready) begin
      pick_valid <= |fifo_request;
    end
  end

  dsb_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (pick_load),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    push_data <= grant_data;
  end

  assign push = pick_valid & ~skid_valid;

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------
  logic        output_free;
  logic        output_load;
  logic        skid_load;
  logic [31:0] skid_data;
  logic        output_clk;
  logic        skid_clk;

  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign output_load = output_free & (skid_valid | push);
  assign skid_load   = ~output_free & push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= skid_valid | push;
        skid_valid    <= 1'b0;
      end else if (push) begin
        skid_valid    <= 1'b1;
      end
    end
  end

  dsb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : push_data;
  end

  dsb_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
