// Hardened tile: chain registers, frame schedule, warm-up history and the window engines.
module mlse_tile
  import mlse_pkg::*;
(
  input  logic         clk,
  input  logic [2:0]   tile_id,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,         // stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         sample_in_valid,
  input  logic         sample_in_frame,
  input  logic [SAMPLE_BUS-1:0] sample_in_data,
  input  logic [LEVEL_BUS-1:0] level_in,
  input  logic         reset_in,
  input  logic [LLR_BUS-1:0] llr_in_data,

  output logic         sample_out_valid,
  output logic         sample_out_frame,
  output logic [SAMPLE_BUS-1:0] sample_out_data,
  output logic [LEVEL_BUS-1:0] level_out,
  output logic         reset_out,
  output logic [LLR_BUS-1:0] llr_out_data
);

  // ENGINE COUNT
  // Below four engines the next burst overwrites capture entries before they are read.
  if (ENGINES < 4) begin : g_engine_count
    $error("mlse_tile: ENGINES = %0d, but the window schedule needs at least 4 engines", ENGINES);
  end

  localparam int FrameCycles = 16 * ENGINES;
  localparam int FrameBits   = $clog2(FrameCycles);

  assign scan_out = '0;

  // CHAIN REGISTERS
  always_ff @(posedge clk) begin
    sample_out_valid <= sample_in_valid;
    sample_out_frame <= sample_in_frame;
    sample_out_data  <= sample_in_data;
    level_out        <= level_in;
    reset_out        <= reset_in;
  end

  // The engines take the levels from a copy of the chain register, so that the
  // east port's register is placed at the port and not among the engines' loads.
  logic [LEVEL_BUS-1:0] engine_levels;

  always_ff @(posedge clk) begin
    engine_levels <= level_in;
  end

  // TILE POSITION
  // Window j goes to tile j mod 6, and its body starts at slot 48j.
  logic [2:0] start_lane;            // one-hot: lane 0, 12 or 6
  logic [3:0] base_cycle;            // frame cycle of engine 0's first body slot
  logic [2:0] lane_table [TILES];
  logic [3:0] cycle_table [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_position
    localparam int FirstSlot = WINDOW * t;
    localparam int FirstLane = FirstSlot % LANES;

    assign lane_table[t]  = (FirstLane == 0) ? 3'b001 : (FirstLane == 12) ? 3'b010 : 3'b100;
    assign cycle_table[t] = 4'(FirstSlot / LANES);
  end

  always_ff @(posedge clk) begin
    if (tile_id < 3'(TILES)) begin
      start_lane <= lane_table[tile_id];
      base_cycle <= cycle_table[tile_id];
    end else begin
      start_lane <= lane_table[0];
      base_cycle <= cycle_table[0];
    end
  end

  // FRAME SCHEDULE
  // The start flags are computed a cycle ahead so that the capture write enables leave flops.
  logic [FrameBits-1:0] frame_cycle;
  logic [ENGINES-1:0]   start;

  always_ff @(posedge clk) begin
    if (sample_in_frame) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_start
    logic [FrameBits-1:0] first_cycle;

    assign first_cycle = FrameBits'(base_cycle) + FrameBits'(16 * e);

    always_ff @(posedge clk) begin
      if (reset_in) begin
        start[e] <= 1'b0;
      end else if (sample_in_frame) begin
        start[e] <= first_cycle == '0;
      end else begin
        start[e] <= frame_cycle + 1'b1 == first_cycle;
      end
    end
  end

  // WARM-UP HISTORY
  logic        history_valid;
  logic [55:0] history_data;

  always_ff @(posedge clk) begin
    if (reset_out) begin
      history_valid <= 1'b0;
    end else if (sample_out_valid) begin
      history_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_out_valid) begin
      history_data <= sample_out_data[125:70];
    end
  end

  // ENGINES
  logic [LLR_BUS-1:0] engine_llr [ENGINES];
  logic [17:0]  engine_own [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mlse_engine u_engine (
      .clk           (clk),
      .reset         (reset_out),
      .scan_en       (scan_en),
      .start         (start[e]),
      .start_lane    (start_lane),
      .word_valid    (sample_out_valid),
      .word_data     (sample_out_data),
      .history_valid (history_valid),
      .history_data  (history_data),
      .levels        (engine_levels),
      .lane_llr      (engine_llr[e]),
      .lane_own      (engine_own[e])
    );
  end

  // LLR MERGE
  // Engines emit in different cycles, so their lanes are simply ORed.
  logic [LLR_BUS-1:0] own_llr;
  logic [17:0]  own_lane;

  always_comb begin
    own_llr  = '0;
    own_lane = '0;
    for (int e = 0; e < ENGINES; e++) begin
      own_llr  = own_llr | engine_llr[e];
      own_lane = own_lane | engine_own[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      llr_out_data[12*l +: 12] <= own_lane[l] ? own_llr[12*l +: 12] : llr_in_data[12*l +: 12];
    end
  end

endmodule
