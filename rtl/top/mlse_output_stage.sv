// Output register that zeroes every cycle that was not accepted since the last core reset.
module mlse_output_stage
  import mlse_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               accepted,
  input  logic [LLR_BUS-1:0] llr_in,
  output logic               out_valid,
  output logic [LLR_BUS-1:0] out_llr
);

  logic keep;

  assign keep = accepted & ~core_reset;

  always_ff @(posedge clk) begin
    out_valid <= keep;
    out_llr   <= llr_in & {LLR_BUS{keep}};
  end

endmodule
