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
  // A distance of 32 or more always saturates, so only five bits are squared and the
  // rest is kept as one flag. The four low bits of the square are dropped here.
  logic       stage_valid;
  logic [METRIC_BITS-1:0] square_high [LEVELS];
  logic       saturate [LEVELS];

  for (genvar n = 0; n < LEVELS; n++) begin : g_square
    logic signed [7:0] distance;
    logic        [6:0] magnitude;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [9:0] square;           // low bits drop out in the shift
    /* verilator lint_on UNUSEDSIGNAL */

    assign distance  = 8'(signed'(sample)) - 8'(signed'(levels[7*n +: 7]));
    assign magnitude = distance[7] ? 7'(-distance) : distance[6:0];
    assign square    = magnitude[4:0] * magnitude[4:0];

    always_ff @(posedge clk) begin
      square_high[n] <= square[9:METRIC_SHIFT];
      saturate[n]    <= magnitude[6:5] != 2'b00;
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
        end else if (saturate[N]) begin
          gamma[6*N +: 6] <= 6'd63;
        end else begin
          gamma[6*N +: 6] <= square_high[N];
        end
      end
    end
  end

endmodule
