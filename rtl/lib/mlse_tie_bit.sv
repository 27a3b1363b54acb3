// Constant bit on a tie cell of its own, so that a metal change alone can invert it.
module mlse_tie_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both branches carry one name, so the cell's name does not follow its value.
  if (VALUE) begin : g_tie
    TIEHIx1_ASAP7_75t_L u_tie (.H(value));
  end else begin : g_tie
    TIELOx1_ASAP7_75t_L u_tie (.L(value));
  end

endmodule
