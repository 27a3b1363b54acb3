// Buffer hazards and schedule checks of one engine.
module mlse_tile_checks
  import mlse_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic        start,
  input logic [2:0]  start_lane,
  input logic [63:0] capture_write,
  input logic [63:0] capture_fill,
  input logic        fill_pending,
  input logic        capture_read,
  input logic [5:0]  capture_index,
  input logic        memory_write,
  input logic        memory_write_pair,
  input logic        memory_read,
  input logic        memory_read_pair,
  input logic        reversal_write,
  input logic [5:0]  reversal_index,
  input logic [3:0]  emit_row
);

  localparam int StartLane [3] = '{0, 12, 6};

  // ARMING
  // The checks start 16 cycles after the engine's reset last fell. At power-up the
  // reset and frame registers ahead of the tile hold arbitrary values, so the first
  // reset seen here can be a stale bit with stray frame markers behind it. The pin's
  // reset passes at most 12 registers to reach a tile and follows such a bit within
  // 11 cycles, which restarts the count.
  // A flag would not do for the first reset, since flops can power up in any
  // state: a code that only the reset loads is taken instead.
  localparam logic [31:0] ArmedCode    = 32'h5A3C_96E1;
  localparam int          SettleCycles = 16;

  logic [31:0] arm_code;
  logic [4:0]  settle;               // cycles since the reset fell, saturating
  logic        check;

  always_ff @(posedge clk) begin
    if (reset) begin
      arm_code <= ArmedCode;
      settle   <= '0;
    end else if (settle != 5'(SettleCycles)) begin
      settle <= settle + 5'd1;
    end
  end

  assign check = !reset && arm_code == ArmedCode && settle == 5'(SettleCycles);

  // WINDOW MEMORY
  always_ff @(posedge clk) begin
    if (check) begin
      assert (!(memory_write && memory_read && memory_write_pair == memory_read_pair))
        else $error("window memory pair %0d read and written in one cycle", memory_read_pair);
    end
  end

  // CAPTURE BUFFER
  // An entry is unread from its burst write until the engine reads it. A fill may only
  // replace an empty trailing entry that is still unread.
  logic [ENTRIES-1:0] unread;
  logic [ENTRIES-1:0] read_now;

  assign read_now = capture_read ? ENTRIES'(1) << capture_index : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      unread <= '0;
    end else begin
      unread <= (unread & ~read_now) | capture_write;
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      assert ((capture_write & unread & ~read_now) == '0)
        else $error("capture entries %h overwritten before they were read", capture_write & unread & ~read_now);
      assert ((capture_fill & ~(unread & ~read_now)) == '0)
        else $error("trailing fill %h after the entries were read", capture_fill);
      assert (!capture_read || unread[capture_index])
        else $error("capture entry %0d read without a capture", capture_index);
      assert (!(capture_read && capture_index >= 6'(WARMUP + WINDOW) && fill_pending))
        else $error("capture entry %0d read before the trailing fill closed", capture_index);
    end
  end

  // REVERSAL BUFFER
  // An entry is pending from its write until its row is emitted.
  logic [WINDOW-1:0] pending;
  logic [WINDOW-1:0] written;
  logic [WINDOW-1:0] emitted;

  assign written = reversal_write ? WINDOW'(1) << reversal_index : '0;

  always_comb begin
    emitted = '0;
    for (int i = 0; i < WINDOW; i++) begin
      for (int c = 0; c < 3; c++) begin
        for (int q = 0; q < 4; q++) begin
          if (start_lane[c] && emit_row[q] && i + StartLane[c] >= LANES * q && i + StartLane[c] < LANES * (q + 1)) begin
            emitted[i] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~emitted) | written;
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      assert ((written & pending & ~emitted) == '0)
        else $error("reversal entry %0d overwritten before it was emitted", reversal_index);
      assert ((emitted & ~pending) == '0)
        else $error("reversal entries %h emitted without a write", emitted & ~pending);
    end
  end

  // LATENCY
  // The first row of a window leaves the engine TILE_LATENCY - 1 cycles after its first
  // body cycle was on the sample chain, and one register later it is on the LLR chain.
  logic [TILE_LATENCY-2:0] start_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[TILE_LATENCY-3:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      assert (emit_row[0] == start_history[TILE_LATENCY-2])
        else $error("first row emitted %s the tile latency", emit_row[0] ? "off" : "missing at");
    end
  end

endmodule
