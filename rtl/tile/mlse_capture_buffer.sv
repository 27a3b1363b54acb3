// Capture buffer of one engine: 64 entries of filtered sample and valid bit, read one per cycle.
module mlse_capture_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [2:0]   start_lane,       // one-hot: body starts at lane 0, 12 or 6
  input  logic         word_valid,
  input  logic [125:0] word_data,
  input  logic         history_valid,
  input  logic [55:0]  history_data,     // lanes 10..17 of the last accepted cycle
  input  logic [3:0]   burst,
  input  logic         burst_end,
  input  logic         fill_write,
  input  logic         fill_long,
  input  logic [5:0]   read_index,
  output logic         read_valid,
  output logic [6:0]   read_sample,
  output logic [63:0]  burst_write,      // entry written by the burst
  output logic [63:0]  fill_entry        // entry written by the trailing fill
);

  import mlse_pkg::*;

  logic [6:0]  lane [LANES];
  logic [6:0]  history [WARMUP];
  logic [7:0]  write_word [ENTRIES];      // {valid, sample}
  logic [7:0]  entry [ENTRIES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane[l] = word_data[7*l +: 7];
  end

  for (genvar m = 0; m < WARMUP; m++) begin : g_history
    assign history[m] = history_data[7*m +: 7];
  end

  // LEADING WARM-UP
  // Entries 0..7 are written in the first burst cycle. With the body at lane 12 or 6 the
  // lanes below it in the same cycle come first, and the history fills the rest.
  for (genvar m = 0; m < WARMUP; m++) begin : g_lead
    logic [6:0] word_sample;
    logic [6:0] history_sample;
    logic       from_word;

    assign burst_write[m] = burst[0];
    assign fill_entry[m]  = 1'b0;

    if (m < 2) begin : g_low
      assign from_word      = word_valid & start_lane[1];
      assign word_sample    = lane[m + 4];
      assign history_sample = (start_lane[2] & word_valid) ? history[m + 6] : history[m];
    end else begin : g_high
      assign from_word      = word_valid & (start_lane[1] | start_lane[2]);
      assign word_sample    = start_lane[1] ? lane[m + 4] : lane[m - 2];
      assign history_sample = history[m];
    end

    assign write_word[m] = from_word ? {1'b1, word_sample} : {history_valid, history_sample};
  end

  // WINDOW BODY
  // Entry 8+i holds slot offset i, which sits in burst cycle (s+i)/18 at lane (s+i)%18.
  for (genvar i = 0; i < WINDOW; i++) begin : g_body
    localparam int LaneZero    = i % LANES;
    localparam int RowZero     = i / LANES;
    localparam int LaneTwelve  = (i + 12) % LANES;
    localparam int RowTwelve   = (i + 12) / LANES;
    localparam int LaneSix     = (i + 6) % LANES;
    localparam int RowSix      = (i + 6) / LANES;

    logic [6:0] body_sample;

    assign burst_write[WARMUP + i] = (start_lane[0] & burst[RowZero])
                                   | (start_lane[1] & burst[RowTwelve])
                                   | (start_lane[2] & burst[RowSix]);
    assign fill_entry[WARMUP + i]  = 1'b0;
    assign body_sample             = ({7{start_lane[0]}} & lane[LaneZero])
                                   | ({7{start_lane[1]}} & lane[LaneTwelve])
                                   | ({7{start_lane[2]}} & lane[LaneSix]);
    assign write_word[WARMUP + i]  = {word_valid, body_sample};
  end

  // TRAILING WARM-UP
  // The burst end writes what the last body cycle holds past the window and leaves the
  // rest empty. A pending fill later overwrites the empty ones from lanes 0.. of the
  // first accepted cycle.
  for (genvar m = 0; m < WARMUP; m++) begin : g_trail
    localparam int Entry = WARMUP + WINDOW + m;

    logic       end_valid;
    logic [6:0] end_sample;
    logic [6:0] fill_sample;

    assign burst_write[Entry] = burst_end;

    if (m < 6) begin : g_early
      assign end_valid   = word_valid & (start_lane[0] | start_lane[1]);
      assign end_sample  = start_lane[0] ? lane[m + 12] : lane[m + 6];
      assign fill_sample = lane[m];
      assign fill_entry[Entry] = fill_write & fill_long;
    end else begin : g_late
      assign end_valid   = word_valid & start_lane[1];
      assign end_sample  = lane[m + 6];
      assign fill_sample = fill_long ? lane[m] : lane[m - 6];
      assign fill_entry[Entry] = fill_write;
    end

    assign write_word[Entry] = burst_end ? {end_valid, end_sample} : {1'b1, fill_sample};
  end

  // STORAGE
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = (|burst) | fill_write;

  mlse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (burst_write[e] || fill_entry[e]) begin
        entry[e] <= write_word[e];
      end
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    {read_valid, read_sample} <= entry[read_index];
  end

endmodule
