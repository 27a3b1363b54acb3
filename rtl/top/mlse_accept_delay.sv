// Shift register that carries each cycle's accepted flag to the output register.
module mlse_accept_delay #(
  parameter int DEPTH = 10
) (
  input  logic clk,
  input  logic core_reset,
  input  logic accepted,        // flag of the cycle in the input register
  output logic accepted_late,   // the same flag DEPTH-1 cycles later
  output logic in_flight
);

  logic [DEPTH-1:1] stage;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage <= '0;
    end else begin
      stage <= {stage[DEPTH-2:1], accepted};
    end
  end

  assign accepted_late = stage[DEPTH-1];
  assign in_flight     = accepted | (|stage);

endmodule
