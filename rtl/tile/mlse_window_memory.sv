// Window memory of one engine: two pairs of 64x64 macros and the registered read stage.
module mlse_window_memory (
  input  logic         clk,
  input  logic         scan_en,       // opens the register files' clock gates in shift
  input  logic         write_enable,
  input  logic         write_pair,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_word,
  input  logic         read_enable,
  input  logic         read_pair,
  input  logic [5:0]   read_address,
  output logic [127:0] read_word
);

  logic [63:0] bank0_low_data;
  logic [63:0] bank0_high_data;
  logic [63:0] bank1_low_data;
  logic [63:0] bank1_high_data;

  // PAIR 0
  mlse_sram_64x64 u_bank0_low (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable & ~write_pair),
    .write_address (write_address),
    .write_data    (write_word[63:0]),
    .read_enable   (read_enable & ~read_pair),
    .read_address  (read_address),
    .read_data     (bank0_low_data)
  );

  mlse_sram_64x64 u_bank0_high (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable & ~write_pair),
    .write_address (write_address),
    .write_data    (write_word[127:64]),
    .read_enable   (read_enable & ~read_pair),
    .read_address  (read_address),
    .read_data     (bank0_high_data)
  );

  // PAIR 1
  mlse_sram_64x64 u_bank1_low (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable & write_pair),
    .write_address (write_address),
    .write_data    (write_word[63:0]),
    .read_enable   (read_enable & read_pair),
    .read_address  (read_address),
    .read_data     (bank1_low_data)
  );

  mlse_sram_64x64 u_bank1_high (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable & write_pair),
    .write_address (write_address),
    .write_data    (write_word[127:64]),
    .read_enable   (read_enable & read_pair),
    .read_address  (read_address),
    .read_data     (bank1_high_data)
  );

  // READ STAGE
  // Each half keeps its own copy of the bank select, because the two halves sit in
  // different channels beside their own pair of macros.
  logic low_pair;
  logic high_pair;

  always_ff @(posedge clk) begin
    low_pair  <= read_pair;
    high_pair <= read_pair;
  end

  always_ff @(posedge clk) begin
    read_word[63:0]   <= low_pair ? bank1_low_data : bank0_low_data;
    read_word[127:64] <= high_pair ? bank1_high_data : bank0_high_data;
  end

endmodule
