diff -ruN a/rtl/top/mlse_config.sv b/rtl/top/mlse_config.sv
--- a/rtl/top/mlse_config.sv
+++ b/rtl/top/mlse_config.sv
@@ -33,7 +33,7 @@
   // ID reads the block code over the revision. The revision's bits are tie
   // cells, so that a metal-only change can set it.
   localparam logic [23:0] BLOCK_CODE = 24'h4D4C53;
-  localparam logic [7:0]  REVISION   = 8'h02;
+  localparam logic [7:0]  REVISION   = 8'h03;
 
   // Nominal levels -42, -14, 14 and 42 for a = 0 to 3, whatever a'
   localparam logic [LEVEL_BUS-1:0] LEVEL_RESET = {{4{7'h2A}}, {4{7'h0E}}, {4{7'h72}}, {4{7'h56}}};
diff -ruN a/rtl/top/mlse_reg_port_bus.sv b/rtl/top/mlse_reg_port_bus.sv
--- a/rtl/top/mlse_reg_port_bus.sv
+++ b/rtl/top/mlse_reg_port_bus.sv
@@ -18,14 +18,19 @@
 
   logic ack_sync;
   logic ack_next;
+  logic cut_q;
 
   // REQUEST
   // A new request waits until the old acknowledge has fallen, because after a
   // short register-port reset the core can still hold the acknowledge of the
-  // handshake that the reset cut off. Address and data load only while no
+  // handshake that the reset cut off. A reset edge that finds a request
+  // standing can catch that acknowledge in the synchronizer's first flop while
+  // its output still shows 0, so cut_q keeps the request out for one more
+  // edge, until the output shows it. Address and data load only while no
   // request stands, so they hold still for as long as the core can see it.
   always_ff @(posedge reg_clk) begin
-    reg_req_q <= reg_req & ~reg_reset & (reg_req_q | ~ack_sync);
+    cut_q     <= reg_reset & reg_req_q;
+    reg_req_q <= reg_req & ~reg_reset & (reg_req_q | ~ack_sync & ~cut_q);
     if (!reg_req_q) begin
       reg_we_q    <= reg_we;
       reg_addr_q  <= reg_addr;
