// Register-port half on clk: serves each synchronized request once and holds its acknowledge.
module mlse_reg_port_core (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reg_req_q,        // from the reg_clk half, asynchronous
  input  logic        reg_we_q,         // held while the request stands
  input  logic [5:0]  reg_addr_q,
  input  logic [31:0] reg_wdata_q,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [5:0]  address,
  output logic [31:0] write_data,
  output logic        reg_ack_core,
  output logic [31:0] reg_rdata_core
);

  logic request_sync;
  logic serve;

  mlse_sync u_request_sync (
    .clk      (clk),
    .async_in (reg_req_q),
    .sync_out (request_sync)
  );

  assign serve        = request_sync & ~reg_ack_core & ~core_reset;
  assign write_enable = serve & reg_we_q;
  assign address      = reg_addr_q;
  assign write_data   = reg_wdata_q;

  // The core reset leaves the acknowledge and read data alone, so a handshake
  // served before it still completes, and one waiting for it is served after.
  always_ff @(posedge clk) begin
    reg_ack_core <= request_sync & (reg_ack_core | ~core_reset);
    if (serve) begin
      reg_rdata_core <= reg_we_q ? 32'd0 : read_data;
    end
  end

endmodule
