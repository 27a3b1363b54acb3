// Two-tap noise-whitening filter over the stream of accepted samples, in two stages.
module mlse_whitening_filter
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [COEF_COPIES-1:0][7:0] coef,    // frozen COEF copies, units of 1/64
  input  logic                  valid_in,
  input  logic                  frame_in,
  input  logic                  reset_in,
  input  logic [SAMPLE_BUS-1:0] x_data,
  output logic                  valid_out,
  output logic                  frame_out,
  output logic                  reset_out,
  output logic [SAMPLE_BUS-1:0] y_data
);

  // The tap product is split on the previous sample's bits 2:0 and 6:3, so the
  // final carry chain moves into stage 2 beside the rounding and saturation.
  localparam int LOW_BITS  = 11;   // c times bits 2:0
  localparam int HIGH_BITS = 12;   // c times bits 6:3
  localparam int SUM_BITS  = 12;   // the sum in units of 8
  localparam int COPY_LANES = LANES / COEF_COPIES;

  logic signed [SAMPLE_BITS-1:0] history;     // lane 17 of the last accepted cycle
  logic signed [SAMPLE_BITS-1:0] x          [LANES];
  logic signed [SAMPLE_BITS-1:0] x_prev     [LANES];
  // verilator lint_off UNUSEDSIGNAL
  logic signed [LOW_BITS-1:0]    product_low[LANES];
  // verilator lint_on UNUSEDSIGNAL
  logic signed [HIGH_BITS-1:0]   product_high[LANES];
  logic signed [SAMPLE_BITS-1:0] x_q        [LANES];
  logic signed [LOW_BITS-4:0]    low_q      [LANES];
  logic signed [HIGH_BITS-1:0]   high_q     [LANES];
  logic                          valid_q;
  logic                          frame_q;
  logic                          reset_q;

  // HISTORY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      history <= '0;
    end else if (valid_in) begin
      history <= x[LANES-1];
    end
  end

  // STAGE 1: PARTIAL PRODUCTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    assign x[lane] = x_data[lane*SAMPLE_BITS +: SAMPLE_BITS];

    if (lane == 0) begin : g_first
      assign x_prev[lane] = history;
    end else begin : g_rest
      assign x_prev[lane] = x[lane-1];
    end

    assign product_low[lane]  = $signed(coef[lane / COPY_LANES]) * $signed({1'b0, x_prev[lane][2:0]});
    assign product_high[lane] = $signed(coef[lane / COPY_LANES]) * $signed(x_prev[lane][6:3]);

    // Bits 2:0 of the low product sit below every other term and can never
    // carry into bit 6, so they are dropped.
    always_ff @(posedge clk) begin
      x_q[lane]    <= x[lane];
      low_q[lane]  <= product_low[lane][LOW_BITS-1:3];
      high_q[lane] <= product_high[lane];
    end
  end

  always_ff @(posedge clk) begin
    valid_q <= valid_in;
    frame_q <= frame_in;
    reset_q <= reset_in;
  end

  // STAGE 2: SUM, SHIFT AND SATURATE
  // In units of 8, 64x + 32 is x with 3'b100 appended, and the result is the sum >>> 3.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    logic signed [SUM_BITS-1:0] sum;
    logic                       in_range;
    logic [SAMPLE_BITS-1:0]     y;

    assign sum      = SUM_BITS'($signed({x_q[lane], 3'b100})) + high_q[lane] + SUM_BITS'(low_q[lane]);
    assign in_range = (sum[SUM_BITS-1:SAMPLE_BITS+2] == '0) | (sum[SUM_BITS-1:SAMPLE_BITS+2] == '1);
    assign y        = in_range ? sum[SAMPLE_BITS+2:3] : {sum[SUM_BITS-1], {(SAMPLE_BITS-1){~sum[SUM_BITS-1]}}};

    always_ff @(posedge clk) begin
      y_data[lane*SAMPLE_BITS +: SAMPLE_BITS] <= y;
    end
  end

  always_ff @(posedge clk) begin
    valid_out <= valid_q;
    frame_out <= frame_q;
    reset_out <= reset_q;
  end

endmodule
