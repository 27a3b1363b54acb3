// Two-tap noise-whitening filter over the stream of accepted samples, in two stages.
module mlse_whitening_filter
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [7:0]            coef,          // frozen COEF, units of 1/64
  input  logic                  valid_in,
  input  logic                  frame_in,
  input  logic                  reset_in,
  input  logic [SAMPLE_BUS-1:0] x_data,
  output logic                  valid_out,
  output logic                  frame_out,
  output logic                  reset_out,
  output logic [SAMPLE_BUS-1:0] y_data
);

  localparam int PRODUCT_BITS = 15;
  localparam int ROUND_BIT    = 5;
  localparam int SUM_BITS     = 10;

  logic signed [SAMPLE_BITS-1:0]  history;     // lane 17 of the last accepted cycle
  logic signed [SAMPLE_BITS-1:0]  x        [LANES];
  logic signed [SAMPLE_BITS-1:0]  x_prev   [LANES];
  // verilator lint_off UNUSEDSIGNAL
  logic signed [PRODUCT_BITS-1:0] product  [LANES];
  // verilator lint_on UNUSEDSIGNAL
  logic signed [SAMPLE_BITS-1:0]  x_q      [LANES];
  logic [PRODUCT_BITS-1:ROUND_BIT] product_q[LANES];
  logic                           valid_q;
  logic                           frame_q;
  logic                           reset_q;

  // HISTORY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      history <= '0;
    end else if (valid_in) begin
      history <= x[LANES-1];
    end
  end

  // STAGE 1: TAP PRODUCT
  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    assign x[lane] = x_data[lane*SAMPLE_BITS +: SAMPLE_BITS];

    if (lane == 0) begin : g_first
      assign x_prev[lane] = history;
    end else begin : g_rest
      assign x_prev[lane] = x[lane-1];
    end

    assign product[lane] = $signed(coef) * x_prev[lane];

    always_ff @(posedge clk) begin
      x_q[lane]       <= x[lane];
      product_q[lane] <= product[lane][PRODUCT_BITS-1:ROUND_BIT];
    end
  end

  always_ff @(posedge clk) begin
    valid_q <= valid_in;
    frame_q <= frame_in;
    reset_q <= reset_in;
  end

  // STAGE 2: ROUND, SHIFT AND SATURATE
  // (64x + c*x_prev + 32) >>> 6 equals x + (product >>> 6) + product[5], so the
  // product's low five bits are never registered.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    logic signed [SUM_BITS-1:0] sum;
    logic                       in_range;
    logic [SAMPLE_BITS-1:0]     y;

    assign sum      = SUM_BITS'(x_q[lane]) + SUM_BITS'($signed(product_q[lane][PRODUCT_BITS-1:ROUND_BIT+1])) + SUM_BITS'(product_q[lane][ROUND_BIT]);
    assign in_range = (sum[SUM_BITS-1:SAMPLE_BITS-1] == '0) | (sum[SUM_BITS-1:SAMPLE_BITS-1] == '1);
    assign y        = in_range ? sum[SAMPLE_BITS-1:0] : {sum[SUM_BITS-1], {(SAMPLE_BITS-1){~sum[SUM_BITS-1]}}};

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
