// Clock gate with a test enable, on the kit's integrated clock-gating cell.
module mlse_clock_gate #(
  parameter int DRIVE = 1   // 1 or 4, the kit's two strengths
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en: the clock runs in shift
  output logic gated_clk
);

  if (DRIVE == 4) begin : g_icg
    ICGx4_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 1) begin : g_icg
    ICGx1_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_bad_drive
    $error("mlse_clock_gate: DRIVE must be 1 or 4");
  end

endmodule
