// Register-port half on reg_clk: samples the request and returns the acknowledge.
module mlse_reg_port_bus (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_ack_core,     // from the core half, asynchronous
  input  logic [31:0] reg_rdata_core,   // held by the core half while its acknowledge stands
  output logic        reg_req_q,
  output logic        reg_we_q,
  output logic [5:0]  reg_addr_q,
  output logic [31:0] reg_wdata_q,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  logic ack_sync;
  logic ack_next;

  // REQUEST
  // A new request waits until the old acknowledge has fallen, because after a
  // short register-port reset the core can still hold the acknowledge of the
  // handshake that the reset cut off. Address and data load only while no
  // request stands, so they hold still for as long as the core can see it.
  always_ff @(posedge reg_clk) begin
    reg_req_q <= reg_req & ~reg_reset & (reg_req_q | ~ack_sync);
    if (!reg_req_q) begin
      reg_we_q    <= reg_we;
      reg_addr_q  <= reg_addr;
      reg_wdata_q <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  mlse_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (reg_ack_core),
    .sync_out (ack_sync)
  );

  // A rising acknowledge needs a request of this side, because after a short
  // register-port reset the synchronizer can still show the old one.
  assign ack_next = ack_sync & (reg_ack | reg_req_q) & ~reg_reset;

  always_ff @(posedge reg_clk) begin
    reg_ack   <= ack_next;
    reg_rdata <= ack_next ? reg_rdata_core : 32'd0;
  end

endmodule
