// Input register that also decides whether the sampled cycle is accepted.
module mlse_input_stage
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  enable,        // CTRL.enable
  input  logic                  frame_start,
  input  logic                  in_valid,
  input  logic [SAMPLE_BUS-1:0] in_data,
  output logic                  accepted,
  output logic                  frame,
  output logic                  chain_reset,   // the edge was a core reset edge
  output logic [SAMPLE_BUS-1:0] data
);

  always_ff @(posedge clk) begin
    accepted    <= in_valid & enable & ~core_reset;
    frame       <= frame_start & ~core_reset;
    chain_reset <= core_reset;
    data        <= in_data;
  end

endmodule
