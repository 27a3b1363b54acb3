// Launch register of the sample chain into tile 0.
module mlse_chain_launch
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  valid_in,
  input  logic                  frame_in,
  input  logic                  reset_in,
  input  logic [SAMPLE_BUS-1:0] data_in,
  output logic                  valid_out,
  output logic                  frame_out,
  output logic                  reset_out,
  output logic [SAMPLE_BUS-1:0] data_out
);

  always_ff @(posedge clk) begin
    valid_out <= valid_in;
    frame_out <= frame_in;
    reset_out <= reset_in;
    data_out  <= data_in;
  end

endmodule
