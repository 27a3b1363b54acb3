// Two-port 64x64 register file, one write port and one registered read port.
//
// Each port's clock passes a clock gate of its own, enabled by that port's
// enable, so the register file's clock pins see an edge only in a cycle that
// writes or reads it: 56 of the 128 cycles of a frame on each port. The
// register file acts only on an edge with its port enable high, so the stored
// words and the read data are those of an ungated clock, cycle for cycle.
// scan_en opens both gates, so the clock runs in shift as before.
//
// The gates drive the register file's 25 fF clock pins alone, a net that the
// clock-tree builder leaves unbuffered, so they are the kit's x4 gate: within
// the register file's 227 ps slew limit at SS, where the x1 gate is not
// (doc/plan.rst, Register-file clock gates).
module mlse_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,   // scan_en: both gates pass the clock in shift
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // CLOCK GATES
  logic write_clk;
  logic read_clk;

  mlse_clock_gate #(.DRIVE(4)) u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  mlse_clock_gate #(.DRIVE(4)) u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // REGISTER FILE
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
