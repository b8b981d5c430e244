--- a/rtl/tfm_lane.sv
+++ b/rtl/tfm_lane.sv
@@ -99,6 +99,12 @@
 
   // The cycle 2 selects drive the byte choice in the pair channel, which
   // returns the two samples registered at cycle 3.
+  //
+  // Samples 0 to 7 hold the transmit ring-down and the wear-face echo, so a
+  // pair below sample 8 leaves the window at cycle 1, on the registered
+  // index (bits 7 to 4 in chunk_odd, bit 3 in byte_odd_0). Its macros are
+  // still read, and the samples are not used.
+  logic       near_field;
   logic       valid_1;
   logic [2:0] byte_even_1;
   logic [2:0] byte_odd_1;
@@ -111,6 +117,8 @@
   logic       valid_3;
   logic [2:0] fraction_3;
 
+  assign near_field = (chunk_odd == 4'd0) && !byte_odd_0[2];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_1     <= 1'b0;
@@ -126,7 +134,7 @@
       valid_3     <= 1'b0;
       fraction_3  <= '0;
     end else begin
-      valid_1     <= valid_0;
+      valid_1     <= valid_0 && !near_field;
       byte_even_1 <= byte_even_0;
       byte_odd_1  <= byte_odd_0;
       swap_1      <= swap_0;
--- a/rtl/tfm_pkg.sv
+++ b/rtl/tfm_pkg.sv
@@ -43,8 +43,8 @@
   localparam logic [9:0] ADDR_NX     = 10'h017;
   localparam logic [9:0] ADDR_NZ     = 10'h018;
 
-  localparam logic [15:0] IDENT_VALUE = 16'h7F31;
-  localparam logic [31:0] IDCODE      = 32'h10F31001;
+  localparam logic [15:0] IDENT_VALUE = 16'h7F32;
+  localparam logic [31:0] IDCODE      = 32'h20F31001;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
