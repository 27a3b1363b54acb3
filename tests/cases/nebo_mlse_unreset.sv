// Stand-in for nebo_mlse whose outputs come from flops that no reset clears.
module nebo_mlse #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [125:0] in_data,
  output logic         out_valid,
  output logic [215:0] out_llr,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic [31:0] data_held;

  always_ff @(posedge clk) begin
    out_valid <= out_valid & in_valid;
    out_llr <= out_llr ^ {90'b0, in_data};
  end

  always_ff @(posedge reg_clk) begin
    reg_ack <= reg_req;
    data_held <= {26'b0, reg_addr};
    reg_rdata <= reg_ack ? data_held : 32'b0;
  end

  assign scan_out = scan_in;

endmodule
