--- a/rtl/conv_if.sv
+++ b/rtl/conv_if.sv
@@ -27,6 +27,7 @@
   logic       conv_phase;
   logic [9:0] start_count;
   logic       started;
+  logic       settling;
   logic       pair_take;
   logic [4:0] pair_count;
 
@@ -97,8 +98,15 @@
     end
   end
 
+  // The first pair after each rise of en comes from a settling
+  // sample-and-hold and is dropped. settling has no reset: en is low through
+  // reset and clk runs, so it is set before the release.
+  always_ff @(posedge clk) begin
+    settling <= !conv_en_pin || (settling && !dvalid);
+  end
+
   // capture register, head of the sample bus
-  assign pair_take = conv_phase & dvalid;
+  assign pair_take = conv_phase & dvalid & !settling;
 
   always_ff @(posedge clk) begin
     if (pair_take) begin
