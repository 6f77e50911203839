// ============================================================================
// dsb_mbist_controller.sv -- March C- sequencer for the bank memories
// ============================================================================

module dsb_mbist_controller
  import dsb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      result_rst_n,
  input  logic                      scan_en,

  input  logic                      start,
  input  logic [31:0]               flags,

  output logic                      bist_en,
  output logic                      bist_port,
  output logic                      bist_write,
  output logic                      bist_read,
  output logic [BIST_ADDR_BITS-1:0] bist_addr,
  output logic                      bist_data,
  output logic                      bist_check,
  output logic                      bist_expect,

  output logic                      busy,
  output logic                      done,
  output logic [31:0]               fail
);

  // ---------------------------------------------------------------------------
  // Start edge detector
  // ---------------------------------------------------------------------------
  // The detector starts in the seen state and follows the synchronizer only
  // once both of its stages hold the start bit, so a bit still set across
  // rst_n never looks like a new edge.
  logic       start_sync;
  logic [1:0] settle;
  logic       start_seen;
  logic       start_edge;

  dsb_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start),
    .sync_out (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle     <= '0;
      start_seen <= 1'b1;
    end else begin
      settle     <= {settle[0], 1'b1};
      start_seen <= settle[1] ? start_sync : 1'b1;
    end
  end

  assign start_edge = settle[1] & start_sync & ~start_seen;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    MARCH   = 2'd1,
    DRAIN   = 2'd2,
    RELEASE = 2'd3
  } run_state_t;

  // The drain covers the banks' command, capture and compare registers with
  // room to spare, and the release keeps tready low while the banks leave BIST.
  localparam int DRAIN_CYCLES   = 16;
  localparam int RELEASE_CYCLES = 4;
  localparam logic [BIST_ADDR_BITS-1:0] TOP_ADDRESS = '1;

  run_state_t state;
  logic [3:0] tail;
  logic       launch;
  logic       finish;
  logic       march_end;

  assign launch = (state == IDLE) & start_edge;
  assign finish = (state == RELEASE) & (tail == 4'(RELEASE_CYCLES - 1));
  assign busy   = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tail  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          tail <= '0;
          if (march_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          tail <= tail + 1'b1;
          if (tail == 4'(DRAIN_CYCLES - 1)) begin
            state <= RELEASE;
            tail  <= '0;
          end
        end
        RELEASE: begin
          tail <= tail + 1'b1;
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Run result
  // ---------------------------------------------------------------------------
  // Test logic, reset by trst_n alone, so an rst_n after the run cannot clear
  // the result before the TAP has copied it. The bank flags are still at the
  // end of the run, because the drain covers their compare pipelines.
  logic result_clk;

  dsb_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (launch | finish | ~result_rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge result_rst_n) begin
    if (!result_rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (launch) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      done <= 1'b1;
      fail <= flags;
    end
  end

  // ---------------------------------------------------------------------------
  // March position
  // ---------------------------------------------------------------------------
  // Elements: 0 w0 up, 1 (r0,w1) up, 2 (r1,w0) up, 3 (r0,w1) down,
  // 4 (r1,w0) down, 5 r0 up. Both gates below also open in reset, because
  // two-state simulation sees no reset edge at time zero and would otherwise
  // never load the reset values.
  logic                      port;
  logic [2:0]                element;
  logic                      second;
  logic [BIST_ADDR_BITS-1:0] address;

  logic single;
  logic down;
  logic next_down;
  logic last_address;
  logic step_address;
  logic op_read;
  logic op_value;
  logic march_clk;

  assign single       = (element == 3'd0) | (element == 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign next_down    = (element == 3'd2) | (element == 3'd3);
  assign last_address = down ? (address == '0) : (address == TOP_ADDRESS);
  assign step_address = single | second;
  assign march_end    = step_address & last_address & (element == 3'd5) & port;

  // Reads come first in a two-operation element and read the background
  // that the previous element wrote
  assign op_read  = (element == 3'd5) | (~single & ~second);
  assign op_value = (element == 3'd2 || element == 3'd4) ? ~second :
                    (element == 3'd1 || element == 3'd3) ? second : 1'b0;

  dsb_clock_gate u_march_gate (
    .clk       (clk),
    .enable    (launch | (state == MARCH) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      port    <= 1'b0;
      element <= '0;
      second  <= 1'b0;
      address <= '0;
    end else if (launch) begin
      port    <= 1'b0;
      element <= '0;
      second  <= 1'b0;
      address <= '0;
    end else if (!step_address) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!last_address) begin
        address <= down ? address - 1'b1 : address + 1'b1;
      end else if (element != 3'd5) begin
        element <= element + 1'b1;
        address <= next_down ? TOP_ADDRESS : '0;
      end else begin
        port    <= 1'b1;
        element <= '0;
        address <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank command register
  // ---------------------------------------------------------------------------
  // Every read is compared, so one flop drives both read and check, and one
  // drives both the write background and the expected value.
  logic command_clk;

  dsb_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_port  <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_addr  <= '0;
      bist_data  <= 1'b0;
    end else begin
      bist_en    <= (state == MARCH) | (state == DRAIN);
      bist_port  <= port;
      bist_write <= (state == MARCH) & ~op_read;
      bist_read  <= (state == MARCH) & op_read;
      bist_addr  <= address;
      bist_data  <= op_value;
    end
  end

  assign bist_check  = bist_read;
  assign bist_expect = bist_data;

endmodule
