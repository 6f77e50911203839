// ============================================================================
// dsb_counters.sv -- saturating drop counters and their hold register
// ============================================================================

module dsb_counters
  import dsb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               snapshot_rst_n,
  input  logic               scan_en,

  input  logic               cfg_drop,
  input  logic [2*BANKS-1:0] window_drop,
  input  logic [BANKS-1:0]   symbol_drop,

  input  logic               request,
  output logic               acknowledge,
  output logic [47:0]        hold
);

  // ---------------------------------------------------------------------------
  // Increment register
  // ---------------------------------------------------------------------------
  logic [2:0][3:0] increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= 4'(cfg_drop);
      increment[1] <= 4'($countones(window_drop));
      increment[2] <= 4'($countones(symbol_drop));
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Order: cfg_drops, window_drops, symbol_drops. The gates of registers with
  // a reset also open in reset, because two-state simulation sees no reset
  // edge at time zero and would otherwise never load the reset value.
  logic [2:0][15:0] count;

  for (genvar counter = 0; counter < 3; counter++) begin : gen_counter
    logic        count_clk;
    logic [15:0] value;
    logic [16:0] sum;

    assign sum            = {1'b0, value} + 17'(increment[counter]);
    assign count[counter] = value;

    dsb_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (|increment[counter] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sum[16] ? 16'hffff : sum[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------
  // The request toggles for every snapshot, and the acknowledgement follows
  // it once the hold register has been loaded. The handshake is test logic,
  // reset by trst_n alone, so rst_n never changes a snapshot that the TAP
  // reads as ready.
  logic request_sync;
  logic snapshot;
  logic hold_clk;

  dsb_sync u_request_sync (
    .clk      (clk),
    .rst_n    (snapshot_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign snapshot = request_sync ^ acknowledge;

  always_ff @(posedge clk or negedge snapshot_rst_n) begin
    if (!snapshot_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  dsb_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (snapshot | ~snapshot_rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge snapshot_rst_n) begin
    if (!snapshot_rst_n) begin
      hold <= '0;
    end else begin
      hold <= count;
    end
  end

endmodule
