diff -ruN a/rtl/nebo_mlse.sv b/rtl/nebo_mlse.sv
--- a/rtl/nebo_mlse.sv
+++ b/rtl/nebo_mlse.sv
@@ -32,6 +32,8 @@
   localparam int OUTPUT_STAGES = 1;
   localparam int LATENCY       = FRONT_STAGES + CHAIN_STAGES + TILE_LATENCY + OUTPUT_STAGES;
 
+  localparam int PAIRS         = LANES / 2;   // filter lanes share a saturation flag in pairs
+
   logic                  core_reset;
   logic                  reg_reset;
   logic                  frame_start;
@@ -40,6 +42,8 @@
   logic [LEVEL_BUS-1:0]  levels;
   logic                  in_flight;
   logic                  accepted_late;
+  logic                  range_accepted;
+  logic [PAIRS-1:0]      pair_in_range;
 
   logic                  input_accepted;
   logic                  input_frame;
@@ -121,19 +125,22 @@
 
   // CONFIGURATION
   mlse_config #(
-    .LATENCY (8'(LATENCY))
+    .LATENCY (8'(LATENCY)),
+    .PAIRS   (PAIRS)
   ) u_config (
-    .clk          (clk),
-    .scan_en      (scan_en),
-    .core_reset   (core_reset),
-    .write_enable (write_enable),
-    .address      (address),
-    .write_data   (write_data),
-    .read_data    (read_data),
-    .in_flight    (in_flight),
-    .enable       (enable),
-    .coef         (coef),
-    .levels       (levels)
+    .clk            (clk),
+    .scan_en        (scan_en),
+    .core_reset     (core_reset),
+    .write_enable   (write_enable),
+    .address        (address),
+    .write_data     (write_data),
+    .read_data      (read_data),
+    .in_flight      (in_flight),
+    .pair_in_range  (pair_in_range),
+    .range_accepted (range_accepted),
+    .enable         (enable),
+    .coef           (coef),
+    .levels         (levels)
   );
 
   // INPUT AND FILTER
@@ -158,18 +165,21 @@
     .data        (input_data)
   );
 
-  mlse_whitening_filter u_filter (
-    .clk        (clk),
-    .core_reset (core_reset),
-    .coef       (coef),
-    .valid_in   (input_accepted),
-    .frame_in   (input_frame),
-    .reset_in   (input_reset),
-    .x_data     (input_data),
-    .valid_out  (filter_valid),
-    .frame_out  (filter_frame),
-    .reset_out  (filter_reset),
-    .y_data     (filter_data)
+  mlse_whitening_filter #(
+    .PAIRS (PAIRS)
+  ) u_filter (
+    .clk           (clk),
+    .core_reset    (core_reset),
+    .coef          (coef),
+    .valid_in      (input_accepted),
+    .frame_in      (input_frame),
+    .reset_in      (input_reset),
+    .x_data        (input_data),
+    .valid_out     (filter_valid),
+    .frame_out     (filter_frame),
+    .reset_out     (filter_reset),
+    .y_data        (filter_data),
+    .pair_in_range (pair_in_range)
   );
 
   mlse_chain_launch u_chain_launch (
@@ -215,13 +225,17 @@
   end
 
   // OUTPUT
+  // The filter's range flags are registered beside its output, two edges
+  // after the input register, so stage 2 of the accepted flags lines up.
   mlse_accept_delay #(
-    .DEPTH (LATENCY)
+    .DEPTH (LATENCY),
+    .TAP   (2)
   ) u_accept_delay (
     .clk           (clk),
     .core_reset    (core_reset),
     .accepted      (input_accepted),
     .accepted_late (accepted_late),
+    .accepted_tap  (range_accepted),
     .in_flight     (in_flight)
   );
 
diff -ruN a/rtl/top/mlse_accept_delay.sv b/rtl/top/mlse_accept_delay.sv
--- a/rtl/top/mlse_accept_delay.sv
+++ b/rtl/top/mlse_accept_delay.sv
@@ -1,11 +1,13 @@
 // Shift register that carries each cycle's accepted flag to the output register.
 module mlse_accept_delay #(
-  parameter int DEPTH = 10
+  parameter int DEPTH = 10,
+  parameter int TAP   = 2
 ) (
   input  logic clk,
   input  logic core_reset,
   input  logic accepted,        // flag of the cycle in the input register
   output logic accepted_late,   // the same flag DEPTH-1 cycles later
+  output logic accepted_tap,    // the same flag TAP cycles later
   output logic in_flight
 );
 
@@ -20,6 +22,7 @@
   end
 
   assign accepted_late = stage[DEPTH-1];
+  assign accepted_tap  = stage[TAP];
   assign in_flight     = accepted | (|stage);
 
 endmodule
diff -ruN a/rtl/top/mlse_config.sv b/rtl/top/mlse_config.sv
--- a/rtl/top/mlse_config.sv
+++ b/rtl/top/mlse_config.sv
@@ -2,7 +2,8 @@
 module mlse_config
   import mlse_pkg::*;
 #(
-  parameter logic [7:0] LATENCY = 8'd0
+  parameter logic [7:0] LATENCY = 8'd0,
+  parameter int         PAIRS   = 9
 ) (
   input  logic                 clk,
   input  logic                 scan_en,
@@ -12,6 +13,8 @@
   input  logic [31:0]          write_data,
   output logic [31:0]          read_data,
   input  logic                 in_flight,
+  input  logic [PAIRS-1:0]     pair_in_range,  // filter range flags
+  input  logic                 range_accepted, // the range flags belong to an accepted cycle
   output logic                 enable,        // CTRL.enable
   output logic [COEF_COPIES-1:0][7:0] coef,   // frozen copies, one for each group of filter lanes
   output logic [LEVEL_BUS-1:0] levels         // frozen copy, level m in bits 7m+6:7m
@@ -30,7 +33,7 @@
   // ID reads the block code over the revision. The revision's bits are tie
   // cells, so that a metal-only change can set it.
   localparam logic [23:0] BLOCK_CODE = 24'h4D4C53;
-  localparam logic [7:0]  REVISION   = 8'h01;
+  localparam logic [7:0]  REVISION   = 8'h02;
 
   // Nominal levels -42, -14, 14 and 42 for a = 0 to 3, whatever a'
   localparam logic [LEVEL_BUS-1:0] LEVEL_RESET = {{4{7'h2A}}, {4{7'h0E}}, {4{7'h72}}, {4{7'h56}}};
@@ -42,6 +45,11 @@
   logic [LEVEL_BUS-1:0] level_register;
   logic [31:0]          level_word [4];
   logic [7:0]           revision;
+  logic                 clamped;
+  logic                 saturation_set;
+  logic                 saturation_clear;
+  logic                 saturated_n;
+  logic                 saturated;
 
   assign idle = ~enable & ~in_flight;
 
@@ -97,6 +105,19 @@
     end
   end
 
+  // SATURATION FLAG
+  // STATUS.saturated is kept inverted, as its flop's only output gives the
+  // flag itself to the read multiplexer. The core reset clears it through the
+  // data input, and a set wins over a clear in the same cycle.
+  assign clamped          = ~(&pair_in_range);
+  assign saturation_set   = range_accepted & clamped;
+  assign saturation_clear = write_enable & (address == ADDR_STATUS) & write_data[1];
+  assign saturated        = ~saturated_n;
+
+  always_ff @(posedge clk) begin
+    saturated_n <= core_reset | ~(saturation_set | (saturated & ~saturation_clear));
+  end
+
   // REVISION
   for (genvar index = 0; index < 8; index++) begin : g_revision
     mlse_tie_bit #(
@@ -117,7 +138,7 @@
     case (address)
       ADDR_ID:      read_data = {BLOCK_CODE, revision};
       ADDR_CTRL:    read_data = {31'd0, enable};
-      ADDR_STATUS:  read_data = {31'd0, idle};
+      ADDR_STATUS:  read_data = {30'd0, saturated, idle};
       ADDR_COEF:    read_data = {24'd0, coef_register};
       ADDR_LEVEL0:  read_data = level_word[0];
       ADDR_LEVEL1:  read_data = level_word[1];
diff -ruN a/rtl/top/mlse_whitening_filter.sv b/rtl/top/mlse_whitening_filter.sv
--- a/rtl/top/mlse_whitening_filter.sv
+++ b/rtl/top/mlse_whitening_filter.sv
@@ -1,7 +1,9 @@
 // Two-tap noise-whitening filter over the stream of accepted samples, in two stages.
 module mlse_whitening_filter
   import mlse_pkg::*;
-(
+#(
+  parameter int PAIRS = LANES / 2
+) (
   input  logic                  clk,
   input  logic                  core_reset,
   input  logic [COEF_COPIES-1:0][7:0] coef,    // frozen COEF copies, units of 1/64
@@ -12,7 +14,8 @@
   output logic                  valid_out,
   output logic                  frame_out,
   output logic                  reset_out,
-  output logic [SAMPLE_BUS-1:0] y_data
+  output logic [SAMPLE_BUS-1:0] y_data,
+  output logic [PAIRS-1:0]      pair_in_range  // neither lane of the pair was clamped
 );
 
   // The tap product is split on the previous sample's bits 2:0 and 6:3, so the
@@ -35,6 +38,8 @@
   logic                          valid_q;
   logic                          frame_q;
   logic                          reset_q;
+  logic [LANES-1:0]              above;
+  logic [LANES-1:0]              below;
 
   // HISTORY
   always_ff @(posedge clk) begin
@@ -82,6 +87,8 @@
 
     assign sum      = SUM_BITS'($signed({x_q[lane], 3'b100})) + high_q[lane] + SUM_BITS'(low_q[lane]);
     assign in_range = (sum[SUM_BITS-1:SAMPLE_BITS+2] == '0) | (sum[SUM_BITS-1:SAMPLE_BITS+2] == '1);
+    assign above[lane] = ~sum[SUM_BITS-1] & ~in_range;
+    assign below[lane] = sum[SUM_BITS-1] & ~in_range;
     assign y        = in_range ? sum[SAMPLE_BITS+2:3] : {sum[SUM_BITS-1], {(SAMPLE_BITS-1){~sum[SUM_BITS-1]}}};
 
     always_ff @(posedge clk) begin
@@ -89,6 +96,15 @@
     end
   end
 
+  // RANGE FLAGS
+  // One flag for every pair of neighbouring lanes, registered beside the
+  // output register from the lanes' own clamp selects.
+  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
+    always_ff @(posedge clk) begin
+      pair_in_range[pair] <= ~(|above[2*pair +: 2]) & ~(|below[2*pair +: 2]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     valid_out <= valid_q;
     frame_out <= frame_q;
