// LLRs of both Gray bits from the forward and backward metrics of one entry.
module mlse_llr_unit (
  input  logic        clk,
  input  logic [31:0] alpha,          // alpha_{k+1}(a) in bits 8a+7 : 8a
  input  logic [31:0] beta,           // beta_{k+1}(a) in bits 8a+7 : 8a
  output logic [11:0] llr             // {LLR(b1), LLR(b0)}
);

  // SUMS AND MINIMA
  // Gray map: a = 0, 1, 2, 3 gives b1 b0 = 00, 01, 11, 10.
  logic [7:0] path [4];
  logic [7:0] high_one;               // min over b1 = 1
  logic [7:0] high_zero;
  logic [7:0] low_one;                // min over b0 = 1
  logic [7:0] low_zero;

  for (genvar a = 0; a < 4; a++) begin : g_path
    assign path[a] = alpha[8*a +: 8] + beta[8*a +: 8];
  end

  always_ff @(posedge clk) begin
    high_one  <= pair_minimum(path[2], path[3]);
    high_zero <= pair_minimum(path[0], path[1]);
    low_one   <= pair_minimum(path[1], path[2]);
    low_zero  <= pair_minimum(path[0], path[3]);
  end

  // DIFFERENCE AND CLAMP
  always_ff @(posedge clk) begin
    llr[11:6] <= clamp(high_one - high_zero);
    llr[5:0]  <= clamp(low_one - low_zero);
  end

  // Path sums span at most 126, so the sign of the 8-bit difference orders them.
  function automatic logic [7:0] pair_minimum(input logic [7:0] first, input logic [7:0] second);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = first - second;
    return difference[7] ? first : second;
  endfunction

  function automatic logic [5:0] clamp(input logic [7:0] difference);
    if (!difference[7] && difference > 8'd31) begin
      return 6'd31;
    end else if (difference[7] && difference < 8'd225) begin
      return 6'b100001;
    end else begin
      return difference[5:0];
    end
  endfunction

endmodule
