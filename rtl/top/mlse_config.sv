// Configuration registers, their read multiplexer and the frozen copy used by the datapath.
module mlse_config
  import mlse_pkg::*;
#(
  parameter logic [7:0] LATENCY = 8'd0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 core_reset,
  input  logic                 write_enable,
  input  logic [5:0]           address,
  input  logic [31:0]          write_data,
  output logic [31:0]          read_data,
  input  logic                 in_flight,
  output logic                 enable,        // CTRL.enable
  output logic [COEF_COPIES-1:0][7:0] coef,   // frozen copies, one for each group of filter lanes
  output logic [LEVEL_BUS-1:0] levels         // frozen copy, level m in bits 7m+6:7m
);

  localparam logic [5:0] ADDR_ID      = 6'h00;
  localparam logic [5:0] ADDR_CTRL    = 6'h01;
  localparam logic [5:0] ADDR_STATUS  = 6'h02;
  localparam logic [5:0] ADDR_COEF    = 6'h03;
  localparam logic [5:0] ADDR_LEVEL0  = 6'h04;
  localparam logic [5:0] ADDR_LEVEL1  = 6'h05;
  localparam logic [5:0] ADDR_LEVEL2  = 6'h06;
  localparam logic [5:0] ADDR_LEVEL3  = 6'h07;
  localparam logic [5:0] ADDR_LATENCY = 6'h08;

  // ID reads the block code over the revision. The revision's bits are tie
  // cells, so that a metal-only change can set it.
  localparam logic [23:0] BLOCK_CODE = 24'h4D4C53;
  localparam logic [7:0]  REVISION   = 8'h01;

  // Nominal levels -42, -14, 14 and 42 for a = 0 to 3, whatever a'
  localparam logic [LEVEL_BUS-1:0] LEVEL_RESET = {{4{7'h2A}}, {4{7'h0E}}, {4{7'h72}}, {4{7'h56}}};

  logic                 register_clk;
  logic                 copy_clk;
  logic                 idle;
  logic [7:0]           coef_register;
  logic [LEVEL_BUS-1:0] level_register;
  logic [31:0]          level_word [4];
  logic [7:0]           revision;

  assign idle = ~enable & ~in_flight;

  // REGISTERS
  mlse_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      enable         <= 1'b0;
      coef_register  <= '0;
      level_register <= LEVEL_RESET;
    end else begin
      if (address == ADDR_CTRL) begin
        enable <= write_data[0];
      end
      if (address == ADDR_COEF) begin
        coef_register <= write_data[7:0];
      end
      for (int word = 0; word < 4; word++) begin
        if (address == ADDR_LEVEL0 + 6'(word)) begin
          for (int i = 0; i < 4; i++) begin
            level_register[(4*word+i)*SAMPLE_BITS +: SAMPLE_BITS] <= write_data[8*i +: SAMPLE_BITS];
          end
        end
      end
    end
  end

  // FROZEN COPY
  // The copy moves only while nothing is in flight, so every accepted sample
  // and every window sees one coefficient and one set of levels.
  mlse_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (idle | core_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // Each filter lane group reads a copy of its own, so the coefficient has no
  // long buffer tree from one register to all 18 lanes.
  always_ff @(posedge copy_clk) begin
    if (core_reset) begin
      coef   <= '0;
      levels <= LEVEL_RESET;
    end else begin
      coef   <= {COEF_COPIES{coef_register}};
      levels <= level_register;
    end
  end

  // REVISION
  for (genvar index = 0; index < 8; index++) begin : g_revision
    mlse_tie_bit #(
      .VALUE (REVISION[index])
    ) u_bit (
      .value (revision[index])
    );
  end

  // READ MULTIPLEXER
  for (genvar word = 0; word < 4; word++) begin : g_level_word
    for (genvar i = 0; i < 4; i++) begin : g_level
      assign level_word[word][8*i +: 8] = {1'b0, level_register[(4*word+i)*SAMPLE_BITS +: SAMPLE_BITS]};
    end
  end

  always_comb begin
    case (address)
      ADDR_ID:      read_data = {BLOCK_CODE, revision};
      ADDR_CTRL:    read_data = {31'd0, enable};
      ADDR_STATUS:  read_data = {31'd0, idle};
      ADDR_COEF:    read_data = {24'd0, coef_register};
      ADDR_LEVEL0:  read_data = level_word[0];
      ADDR_LEVEL1:  read_data = level_word[1];
      ADDR_LEVEL2:  read_data = level_word[2];
      ADDR_LEVEL3:  read_data = level_word[3];
      ADDR_LATENCY: read_data = {24'd0, LATENCY};
      default:      read_data = 32'd0;
    endcase
  end

endmodule
