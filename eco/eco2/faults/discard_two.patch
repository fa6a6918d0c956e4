--- a/rtl/conv_if.sv
+++ b/rtl/conv_if.sv
@@ -105,8 +105,15 @@
     settling <= !conv_en_pin || (settling && !dvalid);
   end
 
+  // fault: a second flop drops the pair after the settling one as well
+  logic settling_second;
+
+  always_ff @(posedge clk) begin
+    settling_second <= !conv_en_pin || (settling_second && !(conv_phase && dvalid && !settling));
+  end
+
   // capture register, head of the sample bus
-  assign pair_take = conv_phase & dvalid & !settling;
+  assign pair_take = conv_phase & dvalid & !settling & !settling_second;
 
   always_ff @(posedge clk) begin
     if (pair_take) begin
