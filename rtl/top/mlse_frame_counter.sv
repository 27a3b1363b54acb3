// Cycle counter that marks cycle 0 of every frame.
module mlse_frame_counter #(
  parameter int FRAME_CYCLES = 64
) (
  input  logic clk,
  input  logic core_reset,
  output logic frame_start
);

  localparam int COUNT_BITS = $clog2(FRAME_CYCLES);
  localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(FRAME_CYCLES - 1);

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else if (count == LAST) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  assign frame_start = (count == '0);

endmodule
