--- a/rtl/aphid_ssp.sv
+++ b/rtl/aphid_ssp.sv
@@ -116,11 +116,12 @@
     .clk           (clk_tap0),
     .rst_n         (rst_n),
     .rst_out_n     (rst_west_n),
+    .scan_mode     (scan_mode),
     .dout_port     (conv_dout_port),
     .dout_stbd     (conv_dout_stbd),
     .dvalid        (conv_dvalid),
     .conv_clk      (conv_clk),
-    .conv_en       (conv_en),
+    .conv_en_pin   (conv_en),
     .conv_gain     (conv_gain),
     .smp_data      (smp_data[0]),
     .smp_valid     (smp_valid[0]),
--- a/rtl/conv_if.sv
+++ b/rtl/conv_if.sv
@@ -5,8 +5,9 @@
   input  logic [15:0] dout_port,
   input  logic [15:0] dout_stbd,
   input  logic        dvalid,
+  input  logic        scan_mode,
   output logic        conv_clk,
-  output logic        conv_en,
+  output logic        conv_en_pin,
   output logic [1:0]  conv_gain,
   output logic [31:0] smp_data,
   output logic        smp_valid,
@@ -22,6 +23,7 @@
   localparam logic [9:0] START_DELAY = 10'd640;
 
   logic       rst_sync_n;
+  logic       conv_en;
   logic       conv_phase;
   logic [9:0] start_count;
   logic       started;
@@ -72,7 +74,7 @@
   // converter period away from either rising edge, for the macro's 0.5 ns hold
   always_ff @(posedge clk) begin
     if (!rst_out_n) begin
-      conv_en   <= 1'b1;
+      conv_en   <= 1'b0;
       conv_gain <= 2'd0;
     end else if (conv_phase) begin
       conv_en   <= ctrl_en;
@@ -80,6 +82,10 @@
     end
   end
 
+  // The pin register is on a scan chain, so the converter would follow
+  // pattern data in test. scan_mode holds it off instead.
+  assign conv_en_pin = conv_en & !scan_mode;
+
   // start delay
   always_ff @(posedge clk) begin
     if (!rst_out_n) begin
@@ -158,7 +164,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_out_n) begin
-      ctrl_en   <= 1'b1;
+      ctrl_en   <= 1'b0;
       ctrl_gain <= 2'd0;
     end else if (commit) begin
       ctrl_en   <= write_bits[0];
