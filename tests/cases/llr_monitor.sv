// Prints every LLR word that leaves the block, with its time.
module llr_monitor
  import mlse_pkg::*;
(
  input logic               clk,
  input logic               out_valid,
  input logic [LLR_BUS-1:0] out_llr
);

  always @(posedge clk) begin
    if (out_valid) begin
      $display("LLR %0t %h", $time, out_llr);
    end
  end

endmodule

bind nebo_mlse llr_monitor u_llr_monitor (
  .clk       (clk),
  .out_valid (out_valid),
  .out_llr   (out_llr)
);
