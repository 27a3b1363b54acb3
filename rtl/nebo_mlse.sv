// Soft-output PAM4 sequence detector: input stage, filter, register port and six tiles.
module nebo_mlse
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [SAMPLE_BUS-1:0] in_data,
  output logic                  out_valid,
  output logic [LLR_BUS-1:0]    out_llr,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [5:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]           scan_in,      // stitched in the layout flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]           scan_out
);

  // LATENCY
  // After the input register a sample passes the two filter stages and the
  // launch register, then k+1 sample and 5-k LLR registers of the tiles
  // around its own tile, and the output register.
  localparam int FRONT_STAGES  = 3;
  localparam int CHAIN_STAGES  = TILES;
  localparam int OUTPUT_STAGES = 1;
  localparam int LATENCY       = FRONT_STAGES + CHAIN_STAGES + TILE_LATENCY + OUTPUT_STAGES;

  logic                  core_reset;
  logic                  reg_reset;
  logic                  frame_start;
  logic                  enable;
  logic [COEF_COPIES-1:0][7:0] coef;
  logic [LEVEL_BUS-1:0]  levels;
  logic                  in_flight;
  logic                  accepted_late;

  logic                  input_accepted;
  logic                  input_frame;
  logic                  input_reset;
  logic [SAMPLE_BUS-1:0] input_data;

  logic                  filter_valid;
  logic                  filter_frame;
  logic                  filter_reset;
  logic [SAMPLE_BUS-1:0] filter_data;

  logic                  reg_req_q;
  logic                  reg_we_q;
  logic [5:0]            reg_addr_q;
  logic [31:0]           reg_wdata_q;
  logic                  reg_ack_core;
  logic [31:0]           reg_rdata_core;
  logic                  write_enable;
  logic [5:0]            address;
  logic [31:0]           write_data;
  logic [31:0]           read_data;

  // Chain position k is the input of tile k, position TILES the output of tile 5.
  // Tile 5's sample and level outputs end there.
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES:0]                 chain_valid;
  logic [TILES:0]                 chain_frame;
  logic [TILES:0]                 chain_reset;
  logic [TILES:0][SAMPLE_BUS-1:0] chain_data;
  logic [TILES:0][LEVEL_BUS-1:0]  chain_level;
  // verilator lint_on UNUSEDSIGNAL
  logic [TILES:0][LLR_BUS-1:0]    chain_llr;

  // RESETS
  mlse_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  mlse_reset_sync u_reg_reset (
    .clk     (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  // REGISTER PORT
  mlse_reg_port_bus u_reg_port_bus (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack_core   (reg_ack_core),
    .reg_rdata_core (reg_rdata_core),
    .reg_req_q      (reg_req_q),
    .reg_we_q       (reg_we_q),
    .reg_addr_q     (reg_addr_q),
    .reg_wdata_q    (reg_wdata_q),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  mlse_reg_port_core u_reg_port_core (
    .clk            (clk),
    .core_reset     (core_reset),
    .reg_req_q      (reg_req_q),
    .reg_we_q       (reg_we_q),
    .reg_addr_q     (reg_addr_q),
    .reg_wdata_q    (reg_wdata_q),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .address        (address),
    .write_data     (write_data),
    .reg_ack_core   (reg_ack_core),
    .reg_rdata_core (reg_rdata_core)
  );

  // CONFIGURATION
  mlse_config #(
    .LATENCY (8'(LATENCY))
  ) u_config (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_reset   (core_reset),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .in_flight    (in_flight),
    .enable       (enable),
    .coef         (coef),
    .levels       (levels)
  );

  // INPUT AND FILTER
  mlse_frame_counter #(
    .FRAME_CYCLES (16 * ENGINES)
  ) u_frame_counter (
    .clk         (clk),
    .core_reset  (core_reset),
    .frame_start (frame_start)
  );

  mlse_input_stage u_input_stage (
    .clk         (clk),
    .core_reset  (core_reset),
    .enable      (enable),
    .frame_start (frame_start),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .accepted    (input_accepted),
    .frame       (input_frame),
    .chain_reset (input_reset),
    .data        (input_data)
  );

  mlse_whitening_filter u_filter (
    .clk        (clk),
    .core_reset (core_reset),
    .coef       (coef),
    .valid_in   (input_accepted),
    .frame_in   (input_frame),
    .reset_in   (input_reset),
    .x_data     (input_data),
    .valid_out  (filter_valid),
    .frame_out  (filter_frame),
    .reset_out  (filter_reset),
    .y_data     (filter_data)
  );

  mlse_chain_launch u_chain_launch (
    .clk       (clk),
    .valid_in  (filter_valid),
    .frame_in  (filter_frame),
    .reset_in  (filter_reset),
    .data_in   (filter_data),
    .valid_out (chain_valid[0]),
    .frame_out (chain_frame[0]),
    .reset_out (chain_reset[0]),
    .data_out  (chain_data[0])
  );

  // The levels change only while nothing is in flight, so the frozen copy
  // drives the level chain without a launch register.
  assign chain_level[0] = levels;
  assign chain_llr[0]   = '0;

  // TILES
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    mlse_tile u_tile (
      .clk              (clk),
      .tile_id          (3'(k)),
      .scan_en          (scan_en),
      .scan_in          (16'd0),
      // verilator lint_off PINCONNECTEMPTY
      .scan_out         (),
      // verilator lint_on PINCONNECTEMPTY
      .sample_in_valid  (chain_valid[k]),
      .sample_in_frame  (chain_frame[k]),
      .sample_in_data   (chain_data[k]),
      .level_in         (chain_level[k]),
      .reset_in         (chain_reset[k]),
      .llr_in_data      (chain_llr[k]),
      .sample_out_valid (chain_valid[k+1]),
      .sample_out_frame (chain_frame[k+1]),
      .sample_out_data  (chain_data[k+1]),
      .level_out        (chain_level[k+1]),
      .reset_out        (chain_reset[k+1]),
      .llr_out_data     (chain_llr[k+1])
    );
  end

  // OUTPUT
  mlse_accept_delay #(
    .DEPTH (LATENCY)
  ) u_accept_delay (
    .clk           (clk),
    .core_reset    (core_reset),
    .accepted      (input_accepted),
    .accepted_late (accepted_late),
    .in_flight     (in_flight)
  );

  mlse_output_stage u_output_stage (
    .clk        (clk),
    .core_reset (core_reset),
    .accepted   (accepted_late),
    .llr_in     (chain_llr[TILES]),
    .out_valid  (out_valid),
    .out_llr    (out_llr)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
