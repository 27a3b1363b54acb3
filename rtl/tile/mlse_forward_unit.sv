// Forward recursion, one alpha step per cycle, and the word written to the window memory.
module mlse_forward_unit
  import mlse_pkg::*;
(
  input  logic         clk,
  input  logic         clear,          // alpha_0 follows
  input  logic [95:0]  gamma,
  output logic [127:0] memory_word     // {alpha_{k+1}, gamma_k}
);

  // ADD COMPARE SELECT
  logic [STATE_BITS-1:0] alpha [4];
  logic [STATE_BITS-1:0] alpha_next [4];

  for (genvar a = 0; a < 4; a++) begin : g_state
    logic [METRIC_BITS-1:0] metric [4];

    for (genvar p = 0; p < 4; p++) begin : g_previous
      assign metric[p] = gamma[6*(4*a+p) +: 6];
    end

    mlse_min_select u_select (
      .state   (alpha),
      .metric  (metric),
      .minimum (alpha_next[a])
    );

    always_ff @(posedge clk) begin
      if (clear) begin
        alpha[a] <= '0;
      end else begin
        alpha[a] <= alpha_next[a];
      end
    end

    assign memory_word[96 + 8*a +: 8] = alpha[a];
  end

  // METRIC DELAY
  always_ff @(posedge clk) begin
    memory_word[95:0] <= gamma;
  end

endmodule
