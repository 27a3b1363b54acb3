// Backward recursion, one beta step per cycle from the memory's read stage.
module mlse_backward_unit
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        clear,           // beta_64 follows
  input  logic [95:0] gamma,
  output logic [31:0] beta             // beta_{k+1}(a) in bits 8a+7 : 8a
);

  logic [STATE_BITS-1:0] beta_state [4];
  logic [STATE_BITS-1:0] beta_next [4];

  // ADD COMPARE SELECT
  for (genvar p = 0; p < 4; p++) begin : g_state
    logic [METRIC_BITS-1:0] metric [4];

    for (genvar a = 0; a < 4; a++) begin : g_next
      assign metric[a] = gamma[6*(4*a+p) +: 6];
    end

    mlse_min_select u_select (
      .state   (beta_state),
      .metric  (metric),
      .minimum (beta_next[p])
    );

    always_ff @(posedge clk) begin
      if (clear) begin
        beta_state[p] <= '0;
      end else begin
        beta_state[p] <= beta_next[p];
      end
    end

    assign beta[8*p +: 8] = beta_state[p];
  end

endmodule
