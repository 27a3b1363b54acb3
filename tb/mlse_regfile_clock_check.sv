// Checks that each register file's clocks rise only at edges where its port is enabled.
// A gate held open changes no stored word and no output, only the clock pin's
// power, so the check is bound to the register file's model and runs from
// make test-regfile-clocks, outside the sign-off bench. It judges from the
// edge after the first core reset edge, because a netlist started from random
// states may hold an enable and its copy apart before reset.
module mlse_regfile_clock_check (
  input logic wclk,
  input logic wen_in,
  input logic rclk,
  input logic ren_in
);
  import mlse_model_pkg::*;

  always @(posedge wclk) begin
    if (wclk === 1'b1 && bench_scan_en === 1'b0 && bench_reset_done) begin
      regfile_wclk_rises++;
      if (wen_in !== 1'b1)
        regfile_clock_report($sformatf("%m: wclk rose at %0t with wen_in %b", $realtime, wen_in));
    end
  end

  always @(posedge rclk) begin
    if (rclk === 1'b1 && bench_scan_en === 1'b0 && bench_reset_done) begin
      regfile_rclk_rises++;
      if (ren_in !== 1'b1)
        regfile_clock_report($sformatf("%m: rclk rose at %0t with ren_in %b", $realtime, ren_in));
    end
  end

endmodule

bind fakeregfile_64x64 mlse_regfile_clock_check u_regfile_clock_check (
  .wclk   (wclk),
  .wen_in (wen_in),
  .rclk   (rclk),
  .ren_in (ren_in)
);
