// Smallest of four 8-bit modulo sums, by pairwise compares and a one-hot select.
module mlse_min_select
  import mlse_pkg::*;
(
  input  logic [STATE_BITS-1:0]  state [4],
  input  logic [METRIC_BITS-1:0] metric [4],
  output logic [STATE_BITS-1:0]  minimum
);

  // SUMS
  logic [STATE_BITS-1:0] candidate [4];

  for (genvar i = 0; i < 4; i++) begin : g_sum
    assign candidate[i] = state[i] + STATE_BITS'(metric[i]);
  end

  // PAIRWISE COMPARES
  // Each compare takes the four terms of both sums at once, so that it needs one carry
  // chain and runs beside the sums. Candidates span at most 126, so the sign of the
  // 8-bit difference orders them. Ties go to the lower index, which keeps the select one-hot.
  logic [3:0] wins [4];

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i == j) begin : g_self
        assign wins[i][j] = 1'b1;
      end else if (i < j) begin : g_lower
        /* verilator lint_off UNUSEDSIGNAL */
        logic [STATE_BITS-1:0] difference;    // only the sign is used
        /* verilator lint_on UNUSEDSIGNAL */

        assign difference = state[j] + STATE_BITS'(metric[j]) - state[i] - STATE_BITS'(metric[i]);
        assign wins[i][j] = ~difference[STATE_BITS-1];
      end else begin : g_upper
        assign wins[i][j] = ~wins[j][i];
      end
    end
  end

  // ONE-HOT SELECT
  logic [3:0] select;

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign select[i] = &wins[i];
  end

  assign minimum = ({STATE_BITS{select[0]}} & candidate[0])
                 | ({STATE_BITS{select[1]}} & candidate[1])
                 | ({STATE_BITS{select[2]}} & candidate[2])
                 | ({STATE_BITS{select[3]}} & candidate[3]);

endmodule
