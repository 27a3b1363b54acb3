module mlse_tile_tb;
  import mlse_pkg::*;

  localparam int FRAME_CYCLES = 16 * ENGINES;
  localparam int RESETS = FRAME_CYCLES;    // one reset ending in each cycle of the old frame
  localparam int POWER_UP_EDGES = 10;
  localparam int RUN_EDGES = 300;          // traffic between resets, several frames
  localparam int MAX_RESET_EDGES = 60;
  localparam int MAX_REPORTS = 20;
  localparam real WATCHDOG_NS = 40000.0;

  // No window that starts after a reset has its first row out of the LLR
  // register sooner than TILE_LATENCY edges after its first word left the
  // sample register. The check stops ten edges short of that. It starts at
  // the second edge, since the engines take the reset from the chain's reset
  // register and a row leaving at the last reset edge still comes out.
  localparam int SETTLE_EDGES = 1;
  localparam int QUIET_EDGES = TILE_LATENCY - 10 - SETTLE_EDGES;

  // DUT
  logic                  clk = 1'b0;
  logic [2:0]            tile_id = '0;
  logic                  sample_in_valid = 1'b0;
  logic                  sample_in_frame = 1'b0;
  logic [SAMPLE_BUS-1:0] sample_in_data = '0;
  logic [LEVEL_BUS-1:0]  level_in = '0;
  logic                  reset_in = 1'b1;
  logic [LLR_BUS-1:0]    llr_in_data = '0;
  logic [15:0]           scan_out;
  logic                  sample_out_valid;
  logic                  sample_out_frame;
  logic [SAMPLE_BUS-1:0] sample_out_data;
  logic [LEVEL_BUS-1:0]  level_out;
  logic                  reset_out;
  logic [LLR_BUS-1:0]    llr_out_data;

  mlse_tile dut (
    .clk              (clk),
    .tile_id          (tile_id),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .sample_in_valid  (sample_in_valid),
    .sample_in_frame  (sample_in_frame),
    .sample_in_data   (sample_in_data),
    .level_in         (level_in),
    .reset_in         (reset_in),
    .llr_in_data      (llr_in_data),
    .sample_out_valid (sample_out_valid),
    .sample_out_frame (sample_out_frame),
    .sample_out_data  (sample_out_data),
    .level_out        (level_out),
    .reset_out        (reset_out),
    .llr_out_data     (llr_out_data)
  );

  // RUN SELECTION
  int  tile;
  real period_ns;

  initial begin
    if (!$value$plusargs("tile=%d", tile)) tile = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.847;
    tile_id = 3'(tile);
  end

  // CLOCK
  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0t, tile %0d", $time, tile);
    $fatal(1, "watchdog");
  end

  // CHAIN STIMULUS
  // Inputs change on the falling edge. The frame marker follows the top's
  // chain: low during reset, high in the first cycle after it and every
  // FRAME_CYCLES cycles from there.
  int frame_cycle = 0;
  int settle_left = 0;
  int quiet_left = 0;
  int errors = 0;
  int checked = 0;
  logic [LLR_BUS-1:0] llr_sampled = '0;

  function automatic logic [LLR_BUS-1:0] random_llr();
    logic [LLR_BUS-1:0] word;
    for (int i = 0; i < LLR_BUS; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [SAMPLE_BUS-1:0] random_samples();
    logic [SAMPLE_BUS-1:0] word;
    for (int i = 0; i < SAMPLE_BUS; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  task automatic drive_edge(logic reset);
    @(negedge clk);

    // OUTPUT CHECK
    // The last rising edge took llr_sampled into the tile. While no row of
    // the tile's own can be due, the LLR register must pass it on.
    if (settle_left > 0) begin
      settle_left--;
    end else if (quiet_left > 0) begin
      checked++;
      if (llr_out_data !== llr_sampled) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("ERROR tile %0d at %0t: LLR output %0d edges after reset is not the LLR input of the edge before",
                   tile, $time, SETTLE_EDGES + QUIET_EDGES - quiet_left + 1);
          for (int l = 0; l < LANES; l++) begin
            if (llr_out_data[12*l +: 12] !== llr_sampled[12*l +: 12]) begin
              $display("  lane %0d: got %03h, expected %03h", l, llr_out_data[12*l +: 12], llr_sampled[12*l +: 12]);
            end
          end
        end
      end
      quiet_left--;
    end

    // NEXT WORD
    if (reset) begin
      sample_in_valid = 1'b0;
      sample_in_frame = 1'b0;
      frame_cycle = 0;
    end else begin
      sample_in_valid = ($urandom % 8) != 0;
      sample_in_frame = frame_cycle == 0;
      frame_cycle = (frame_cycle + 1) % FRAME_CYCLES;
    end
    if (reset_in && !reset) begin
      settle_left = SETTLE_EDGES;
      quiet_left = QUIET_EDGES;
    end
    reset_in = reset;
    sample_in_data = random_samples();
    llr_in_data = random_llr();
    llr_sampled = llr_in_data;
  endtask

  // RESET SWEEP
  // Reset n ends in cycle n of the frame that was running when it began,
  // whatever its length, so that every phase of the old schedule is left
  // once at a reset.
  initial begin
    int length;
    int gap;

    for (int i = 0; i < LEVEL_BUS; i += 32) level_in[i +: 32] = $urandom;

    for (int edge_count = 0; edge_count < POWER_UP_EDGES; edge_count++) drive_edge(1'b1);
    for (int edge_count = 0; edge_count < RUN_EDGES; edge_count++) drive_edge(1'b0);

    for (int n = 0; n < RESETS; n++) begin
      length = 1 + (13 * n) % MAX_RESET_EDGES;
      gap = FRAME_CYCLES + ((n - length - RUN_EDGES) % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES;
      for (int edge_count = 0; edge_count < gap; edge_count++) drive_edge(1'b0);
      for (int edge_count = 0; edge_count < length; edge_count++) drive_edge(1'b1);
      for (int edge_count = 0; edge_count < RUN_EDGES; edge_count++) drive_edge(1'b0);
    end

    $display("tile %0d: %0d resets, %0d LLR words checked after them, %0d errors", tile, RESETS + 1, checked, errors);
    if (checked != (RESETS + 1) * QUIET_EDGES) begin
      $display("BENCH FAIL checked %0d words, expected %0d", checked, (RESETS + 1) * QUIET_EDGES);
    end else if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
