// Sixteen branch metrics of one entry, in two pipeline stages.
module mlse_branch_metrics (
  input  logic         clk,
  input  logic         sample_valid,
  input  logic [6:0]   sample,
  input  logic [111:0] levels,        // level[4a+a'] in bits 7(4a+a')+6 : 7(4a+a')
  output logic [95:0]  gamma          // gamma(a', a) in bits 6(4a+a')+5 : 6(4a+a')
);

  import mlse_pkg::*;

  // SUBTRACT AND SQUARE
  // A distance outside -31..31 always saturates, so only its six low bits are squared,
  // as a signed number, and the rest is kept as one flag. The four low bits of the
  // square drop out here.
  logic                   stage_valid;
  logic [METRIC_BITS:0]   square_high [LEVELS];
  logic                   saturate [LEVELS];

  for (genvar n = 0; n < LEVELS; n++) begin : g_square
    logic signed [7:0]  distance;
    logic signed [5:0]  distance_low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [11:0] square;           // at most 1024
    /* verilator lint_on UNUSEDSIGNAL */

    assign distance     = 8'(signed'(sample)) - 8'(signed'(levels[7*n +: 7]));
    assign distance_low = distance[5:0];
    assign square       = distance_low * distance_low;

    always_ff @(posedge clk) begin
      square_high[n] <= square[10:METRIC_SHIFT];
      saturate[n]    <= distance[7:5] != 3'b000 && distance[7:5] != 3'b111;
    end
  end

  always_ff @(posedge clk) begin
    stage_valid <= sample_valid;
  end

  // SHIFT AND SATURATE
  // An empty entry holds the state: 0 on a = a' and 63 elsewhere.
  for (genvar a = 0; a < 4; a++) begin : g_new
    for (genvar p = 0; p < 4; p++) begin : g_previous
      localparam int N = 4 * a + p;
      localparam logic [5:0] Hold = (a == p) ? 6'd0 : 6'd63;

      always_ff @(posedge clk) begin
        if (!stage_valid) begin
          gamma[6*N +: 6] <= Hold;
        end else if (saturate[N] || square_high[N][METRIC_BITS]) begin
          gamma[6*N +: 6] <= 6'd63;
        end else begin
          gamma[6*N +: 6] <= square_high[N][METRIC_BITS-1:0];
        end
      end
    end
  end

endmodule
