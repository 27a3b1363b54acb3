// Reversal buffer of one engine: 48 LLR pairs written backward, emitted a cycle's lanes at a time.
module mlse_reversal_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_index,
  input  logic [11:0]  write_llr,
  input  logic [2:0]   start_lane,     // one-hot: body starts at lane 0, 12 or 6
  input  logic [3:0]   emit_row,       // one-hot cycle of the window being emitted
  output logic [215:0] lane_llr,
  output logic [17:0]  lane_own
);

  import mlse_pkg::*;

  localparam int StartLane [3] = '{0, 12, 6};

  // STORAGE
  logic        reversal_clk;
  logic [11:0] entry [WINDOW];

  mlse_clock_gate u_reversal_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (reversal_clk)
  );

  always_ff @(posedge reversal_clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (write_enable && write_index == 6'(i)) begin
        entry[i] <= write_llr;
      end
    end
  end

  // LANE SELECT
  // Lane l of window cycle q holds entry 18q + l - s.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [11:0] term [3][4];
    logic        hit [3][4];

    for (genvar c = 0; c < 3; c++) begin : g_start
      for (genvar q = 0; q < 4; q++) begin : g_row
        localparam int Index = LANES * q + l - StartLane[c];

        if (Index >= 0 && Index < WINDOW) begin : g_used
          assign hit[c][q]  = start_lane[c] & emit_row[q];
          assign term[c][q] = {12{hit[c][q]}} & entry[Index];
        end else begin : g_unused
          assign hit[c][q]  = 1'b0;
          assign term[c][q] = '0;
        end
      end
    end

    always_comb begin
      lane_own[l]          = 1'b0;
      lane_llr[12*l +: 12] = '0;
      for (int c = 0; c < 3; c++) begin
        for (int q = 0; q < 4; q++) begin
          lane_own[l]          = lane_own[l] | hit[c][q];
          lane_llr[12*l +: 12] = lane_llr[12*l +: 12] | term[c][q];
        end
      end
    end
  end

endmodule
