// Register-file clock check
// Each register file's write clock may rise only at an edge where its write
// enable is 1, and its read clock only where its read enable is 1, while
// scan_en is 0 (doc/plan.rst, Register-file clock gates): a gate held open
// passes every clk edge and costs the clock pin's power without changing a
// word. The checker is bound to the macro's model, which RTL and gate-level
// simulation share, so it needs no path into the design. The enables are read
// as the model reads them on the same edge. A message goes to the bench
// through mlse_model_pkg, and the bench fails the run with it.
module mlse_regfile_clock_check (
  input logic wclk,
  input logic wen_in,
  input logic rclk,
  input logic ren_in
);
  import mlse_model_pkg::*;

  always @(posedge wclk) begin
    if (wclk === 1'b1 && bench_scan_en === 1'b0) begin
      regfile_wclk_rises++;
      if (wen_in !== 1'b1)
        regfile_clock_report($sformatf("%m: wclk rose at %0t with wen_in %b", $time, wen_in));
    end
  end

  always @(posedge rclk) begin
    if (rclk === 1'b1 && bench_scan_en === 1'b0) begin
      regfile_rclk_rises++;
      if (ren_in !== 1'b1)
        regfile_clock_report($sformatf("%m: rclk rose at %0t with ren_in %b", $time, ren_in));
    end
  end

endmodule

bind fakeregfile_64x64 mlse_regfile_clock_check u_regfile_clock_check (
  .wclk   (wclk),
  .wen_in (wen_in),
  .rclk   (rclk),
  .ren_in (ren_in)
);
