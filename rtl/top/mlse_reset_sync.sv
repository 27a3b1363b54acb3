// Reset synchronizer that turns an active-low pin into an active-high synchronous reset.
module mlse_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_sync;

  // The pin is the synchronizer's data, so its flops carry no reset of their own
  mlse_sync u_sync (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
