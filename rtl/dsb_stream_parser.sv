// ============================================================================
// dsb_stream_parser.sv -- input register, chip index and chip fan-out
// ============================================================================

module dsb_stream_parser
  import dsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [31:0]          s_axis_tdata,
  input  logic                 s_axis_tuser,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  input  logic                 bist_busy,

  output logic                 cfg_word_valid,
  output logic [31:0]          word_data,

  output logic                 chip_valid,
  output logic [31:0]          chip_data,
  output logic [CHIP_BITS-1:0] chip_index
);

  // ---------------------------------------------------------------------------
  // Ready control
  // ---------------------------------------------------------------------------
  // The top's release synchronizer takes two of the eight cycles after rst_n
  // rises, and five counts and the tready register take the other six. That
  // covers the partitions' own synchronizers before a word can reach them.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  logic [2:0] settle_count;
  logic       settled;

  assign settled = settle_count == SETTLE_CYCLES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count  <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
      s_axis_tready <= settled & ~bist_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic accept;
  logic word_valid;
  logic word_user;
  logic word_clk;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  dsb_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= s_axis_tdata;
    word_user <= s_axis_tuser;
  end

  assign cfg_word_valid = word_valid & word_user;

  // ---------------------------------------------------------------------------
  // Chip fan-out register
  // ---------------------------------------------------------------------------
  logic chip_word;
  logic index_enable;
  logic chip_clk;
  logic index_clk;

  assign chip_word    = word_valid & ~word_user;
  assign index_enable = chip_word | bist_busy | ~rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= chip_word & ~bist_busy;
    end
  end

  dsb_clock_gate u_chip_gate (
    .clk       (clk),
    .enable    (chip_word),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    chip_data <= word_data;
  end

  // The index register holds the index of the last chip sent, so it restarts
  // at all ones and the first chip after reset or a BIST run carries 0. Its
  // gate also opens in reset, because two-state simulation sees no reset edge
  // at time zero and would otherwise never load the reset value.
  dsb_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (index_enable),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '1;
    end else if (bist_busy) begin
      chip_index <= '1;
    end else begin
      chip_index <= chip_index + 1'b1;
    end
  end

endmodule
