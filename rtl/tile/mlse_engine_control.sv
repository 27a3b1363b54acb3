// Window schedule of one engine, from the capture burst to the last emitted row.
module mlse_engine_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,                  // cycle holding the window's first body slot
  input  logic       start_lane_0,           // body starts at lane 0
  input  logic       start_lane_12,          // body starts at lane 12
  input  logic       word_valid,

  output logic [3:0] burst,                  // one-hot burst cycle of the capture
  output logic       burst_end,              // cycle holding the window's last slot
  output logic       fill_write,
  output logic       fill_long,              // fill takes entries 56..63, else 62..63
  output logic       fill_pending,

  output logic       capture_read,
  output logic [5:0] capture_index,

  output logic       alpha_clear,
  output logic       memory_write,
  output logic       memory_write_pair,
  output logic [5:0] memory_write_address,

  output logic       memory_read,
  output logic       memory_read_pair,
  output logic [5:0] memory_read_address,
  output logic       beta_clear,

  output logic       reversal_write,
  output logic [5:0] reversal_index,
  output logic [3:0] emit_row
);

  import mlse_pkg::*;

  // CAPTURE BURST
  logic [3:1] burst_delay;
  logic       window_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_delay   <= '0;
      window_parity <= 1'b0;
    end else begin
      burst_delay   <= {burst_delay[2:1], start};
      window_parity <= window_parity ^ start;
    end
  end

  assign burst     = {burst_delay, start};
  assign burst_end = (start_lane_12 & burst[3]) | (~start_lane_12 & burst[2]);

  // TRAILING FILL
  // The fill stays open for FILL_CYCLES cycles after the burst end and takes the first accepted cycle.
  logic [5:0] fill_remaining;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pending <= 1'b0;
    end else if (burst_end) begin
      fill_pending <= ~(start_lane_12 & word_valid);
    end else if (word_valid || fill_remaining == 6'd1) begin
      fill_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_end) begin
      fill_remaining <= 6'(FILL_CYCLES);
      fill_long      <= ~(start_lane_0 & word_valid);
    end else begin
      fill_remaining <= fill_remaining - 6'd1;
    end
  end

  assign fill_write = fill_pending & word_valid;

  // CAPTURE READ
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_read <= 1'b0;
    end else if (start) begin
      capture_read <= 1'b1;
    end else if (capture_index == 6'd63) begin
      capture_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      capture_index <= '0;
    end else begin
      capture_index <= capture_index + 6'd1;
    end
  end

  // FORWARD TAGS
  // Stage 1 is the capture read register, 2 and 3 the branch metrics, 4 the alpha register.
  logic [4:1] forward_valid;
  logic [5:0] forward_index [1:4];
  logic [4:1] forward_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= '0;
    end else begin
      forward_valid <= {forward_valid[3:1], capture_read};
    end
  end

  always_ff @(posedge clk) begin
    forward_index[1] <= capture_index;
    forward_index[2] <= forward_index[1];
    forward_index[3] <= forward_index[2];
    forward_index[4] <= forward_index[3];
    forward_pair     <= {forward_pair[3:1], window_parity};
  end

  assign alpha_clear          = forward_valid[2] & (forward_index[2] == 6'd0);
  assign memory_write         = forward_valid[4] & (forward_index[4] >= 6'(WARMUP));
  assign memory_write_pair    = forward_pair[4];
  assign memory_write_address = forward_index[4] - 6'(WARMUP);

  // BACKWARD READ
  // The backward pass starts right after the forward unit writes the last word.
  logic forward_last;

  assign forward_last = forward_valid[4] & (forward_index[4] == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_read <= 1'b0;
    end else if (forward_last) begin
      memory_read <= 1'b1;
    end else if (memory_read_address == 6'd0) begin
      memory_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_last) begin
      memory_read_address <= 6'(WINDOW + WARMUP - 1);
      memory_read_pair    <= forward_pair[4];
    end else begin
      memory_read_address <= memory_read_address - 6'd1;
    end
  end

  // BACKWARD TAGS
  // Stage 1 is the macro output, 2 the read stage, 3 and 4 the LLR unit.
  logic [4:1] backward_valid;
  logic [5:0] backward_address [1:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      backward_valid <= '0;
    end else begin
      backward_valid <= {backward_valid[3:1], memory_read};
    end
  end

  always_ff @(posedge clk) begin
    backward_address[1] <= memory_read_address;
    backward_address[2] <= backward_address[1];
    backward_address[3] <= backward_address[2];
    backward_address[4] <= backward_address[3];
  end

  assign beta_clear     = backward_valid[1] & (backward_address[1] == 6'(WINDOW + WARMUP - 1));
  assign reversal_write = backward_valid[4] & (backward_address[4] < 6'(WINDOW));
  assign reversal_index = backward_address[4];

  // EMISSION
  logic emit_start;

  assign emit_start = backward_valid[4] & (backward_address[4] == 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_row <= '0;
    end else begin
      emit_row <= {emit_row[2:0], emit_start};
    end
  end

endmodule
