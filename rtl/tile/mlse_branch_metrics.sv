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
  // as a signed number, and the rest is kept as one flag. A constant table gives the
  // shifted square directly.
  localparam int SquareBits = METRIC_BITS + 1;

  typedef logic [SquareBits-1:0] square_table_t [64];

  function automatic square_table_t square_table();
    square_table_t table_value;
    for (int d = 0; d < 64; d++) begin
      int value;
      value = (d < 32) ? d : d - 64;
      table_value[d] = SquareBits'((value * value) >> METRIC_SHIFT);
    end
    return table_value;
  endfunction

  localparam square_table_t SquareTable = square_table();

  logic                  stage_valid;
  logic [SquareBits-1:0] square_high [LEVELS];  // (d*d) >> 4, at most 64
  logic                  saturate [LEVELS];

  for (genvar n = 0; n < LEVELS; n++) begin : g_square
    logic [7:0] distance;

    assign distance = 8'(signed'(sample)) - 8'(signed'(levels[7*n +: 7]));

    always_ff @(posedge clk) begin
      square_high[n] <= SquareTable[distance[5:0]];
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
        end else if (saturate[N] || square_high[N][SquareBits-1]) begin
          gamma[6*N +: 6] <= 6'd63;
        end else begin
          gamma[6*N +: 6] <= square_high[N][METRIC_BITS-1:0];
        end
      end
    end
  end

endmodule
