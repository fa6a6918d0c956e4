--- a/tests/reset_x/reset_x_top_tb.sv
+++ b/tests/reset_x/reset_x_top_tb.sv
@@ -91,6 +91,26 @@
     end
   end
 
+  // The converter is off until the enable below is sent. rst_n is low from
+  // time zero without a falling edge, so in RTL the synchronizer clears at
+  // the first clk edge and en is held to be low from the third.
+  bit          enable_sent = 1'b0;
+  int unsigned en_checks = 0;
+  int unsigned en_faults = 0;
+
+  always @(negedge clk) begin
+    if (cycle >= 3 && !enable_sent) begin
+      en_checks++;
+      if (dut.u_conv.en !== 1'b0) begin
+        en_faults++;
+        if (en_faults <= REPORT_LIMIT) begin
+          $display("[%t] EN u_conv.en = %b at clk cycle %0d, before the converter was enabled",
+                   $realtime, dut.u_conv.en, cycle);
+        end
+      end
+    end
+  end
+
   // traffic, so that the data outputs are seen while valid
   task automatic send_ring_frame(logic [63:0] frame);
     for (int index = 0; index < 8; index++) begin
@@ -103,11 +123,14 @@
     ring_in_data  = '0;
   endtask
 
-  // LINE_LEN of one bin, so that a range word leaves in the frame after the pings, then a read
-  // of CONV_CTRL
+  // the converter enabled, LINE_LEN of one bin, so that a range word leaves in the frame after
+  // the pings, then a read of CONV_CTRL
   initial begin
     wait (ring_released && clk_released);
     wait (ring_cycle >= 60);
+    enable_sent = 1'b1;
+    send_ring_frame(64'h81_0000_01000000_00);
+    repeat (4) @(negedge ring_clk);
     send_ring_frame(64'h80_0002_01000000_00);
     repeat (4) @(negedge ring_clk);
     send_ring_frame(64'h01_0000_00000000_00);
@@ -129,20 +152,53 @@
     ping_data  = '0;
   end
 
+  // scan_mode holds the enabled converter off, and lets it on again
+  int unsigned mode_checks = 0;
+  int unsigned mode_faults = 0;
+
+  task automatic check_en(logic expected, string when);
+    @(negedge clk);
+    mode_checks++;
+    if (dut.u_conv.en !== expected) begin
+      mode_faults++;
+      $display("[%t] EN u_conv.en = %b %s, %b expected", $realtime, dut.u_conv.en, when, expected);
+    end
+  endtask
+
+  task automatic check_scan_hold();
+    check_en(1'b1, "before scan_mode rose, with the converter enabled");
+    scan_mode = 1'b1;
+    repeat (8) check_en(1'b0, "with scan_mode high");
+    scan_mode = 1'b0;
+    check_en(1'b1, "after scan_mode fell");
+  endtask
+
   // verdict
   initial begin
     wait (clk_released);
     wait ((range_words >= 1 && ring_bytes >= 16) || cycle >= release_cycle + LIMIT_CYCLES);
     repeat (64) @(posedge clk);
+    check_scan_hold();
     $display("reset-x aphid_ssp: %0d samples, %0d unknown, %0d range words, %0d ring bytes",
              samples, unknowns, range_words, ring_bytes);
+    $display("reset-x aphid_ssp: u_conv.en sampled %0d times before the enable, %0d not low",
+             en_checks, en_faults);
     if (unknowns != 0) begin
       $error("reset-x aphid_ssp: %0d unknown control or data samples after reset", unknowns);
     end
+    if (en_faults != 0 || en_checks == 0) begin
+      $error("reset-x aphid_ssp: u_conv.en was not low from the third clk edge of the reset");
+    end
+    $display("reset-x aphid_ssp: u_conv.en sampled %0d times around a scan_mode pulse, %0d wrong",
+             mode_checks, mode_faults);
+    if (mode_faults != 0 || mode_checks == 0) begin
+      $error("reset-x aphid_ssp: scan_mode did not hold u_conv.en low, or did not let it go");
+    end
     if (range_words < 1 || ring_bytes < 16) begin
       $error("reset-x aphid_ssp: range_data or ring_out_data was never valid, so it went unchecked");
     end
-    if (unknowns == 0 && range_words >= 1 && ring_bytes >= 16) begin
+    if (unknowns == 0 && en_faults == 0 && en_checks != 0 && mode_faults == 0 && mode_checks != 0
+        && range_words >= 1 && ring_bytes >= 16) begin
       $display("reset-x aphid_ssp: PASS");
     end
     $finish;
--- a/tests/scan_shift/scan_shift_top_tb.sv
+++ b/tests/scan_shift/scan_shift_top_tb.sv
@@ -9,6 +9,8 @@
   logic [3:0]  scan_in;
   logic        scan_in_ring;
   logic        stir;
+  int unsigned en_faults = 0;
+  int unsigned en_high = 0;
 
   // resets stay released
   logic        rst_n = 1'b1;
@@ -30,9 +32,29 @@
     .scan_in      ({scan_in_ring, scan_in}),
     .scan_out     ({scan_out_ring, scan_out}),
     .stir         (stir),
-    .bench_faults (0)
+    .bench_faults (en_faults)
   );
 
+  // The converter's en pin must stay low while scan_mode is high, whatever
+  // the chains hold.
+  always @(dut.u_conv.en or posedge clk or negedge clk) begin
+    if (scan_mode === 1'b1 && dut.u_conv.en !== 1'b0) begin
+      en_faults++;
+      if (dut.u_conv.en === 1'b1) begin
+        en_high++;
+      end
+      if (en_faults <= 4 || (dut.u_conv.en === 1'b1 && en_high <= 4)) begin
+        $display("[%t] scan-shift aphid_ssp en: u_conv.en = %b with scan_mode high", $realtime,
+                 dut.u_conv.en);
+      end
+    end
+  end
+
+  final begin
+    $display("scan-shift aphid_ssp en: %0d samples not low with scan_mode high, %0d of them high",
+             en_faults, en_high);
+  end
+
   // functional inputs, stirred while shifting
   always @(stir) begin
     ping_data     = $urandom;
