--- a/tests/reset_x/reset_x_top_tb.sv
+++ b/tests/reset_x/reset_x_top_tb.sv
@@ -72,6 +72,7 @@
       sample("u_conv.en", 64'(dut.u_conv.en), !$isunknown(dut.u_conv.en));
       sample("u_conv.gain", 64'(dut.u_conv.gain), !$isunknown(dut.u_conv.gain));
       sample("u_conv.clk", 64'(dut.u_conv.clk), !$isunknown(dut.u_conv.clk));
+      sample("settling", 64'(`RESET_X_SETTLING), !$isunknown(`RESET_X_SETTLING));
       if (range_valid === 1'b1) begin
         sample("range_data", range_data, !$isunknown(range_data));
         if (range_ready === 1'b1) begin
@@ -152,6 +153,24 @@
     ping_data  = '0;
   end
 
+  // The settling register has no reset. en is low through every reset and
+  // clk runs, so it must be set, and the next pair dropped, when rst_n is
+  // released.
+  int unsigned settling_checks = 0;
+  int unsigned settling_faults = 0;
+
+  task automatic check_settling(string when);
+    settling_checks++;
+    if (`RESET_X_SETTLING !== 1'b1) begin
+      settling_faults++;
+      $display("[%t] SETTLING %b %s, 1 expected", $realtime, `RESET_X_SETTLING, when);
+    end
+  endtask
+
+  always @(posedge clk_released) begin
+    check_settling("when rst_n was released");
+  end
+
   // scan_mode holds the enabled converter off, and lets it on again
   int unsigned mode_checks = 0;
   int unsigned mode_faults = 0;
@@ -169,16 +188,33 @@
     check_en(1'b1, "before scan_mode rose, with the converter enabled");
     scan_mode = 1'b1;
     repeat (8) check_en(1'b0, "with scan_mode high");
+    check_settling("after eight cycles of scan_mode");
     scan_mode = 1'b0;
     check_en(1'b1, "after scan_mode fell");
   endtask
 
+  // rst_n again at its minimum length, with the converter enabled and pairs
+  // arriving. en must fall by the second clk edge.
+  task automatic check_second_reset();
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (2) @(posedge clk);
+    repeat (RESET_CYCLES - 2) check_en(1'b0, "in the second rst_n");
+    @(negedge clk);
+    rst_n = 1'b1;
+    $display("[%t] rst_n released again at clk cycle %0d", $realtime, cycle);
+    check_settling("when rst_n was released the second time");
+  endtask
+
   // verdict
   initial begin
     wait (clk_released);
     wait ((range_words >= 1 && ring_bytes >= 16) || cycle >= release_cycle + LIMIT_CYCLES);
     repeat (64) @(posedge clk);
     check_scan_hold();
+    repeat (64) @(posedge clk);
+    check_second_reset();
+    repeat (64) @(posedge clk);
     $display("reset-x aphid_ssp: %0d samples, %0d unknown, %0d range words, %0d ring bytes",
              samples, unknowns, range_words, ring_bytes);
     $display("reset-x aphid_ssp: u_conv.en sampled %0d times before the enable, %0d not low",
@@ -189,16 +225,21 @@
     if (en_faults != 0 || en_checks == 0) begin
       $error("reset-x aphid_ssp: u_conv.en was not low from the third clk edge of the reset");
     end
-    $display("reset-x aphid_ssp: u_conv.en sampled %0d times around a scan_mode pulse, %0d wrong",
+    $display("reset-x aphid_ssp: u_conv.en sampled %0d times around a scan_mode pulse and in a second rst_n, %0d wrong",
              mode_checks, mode_faults);
     if (mode_faults != 0 || mode_checks == 0) begin
-      $error("reset-x aphid_ssp: scan_mode did not hold u_conv.en low, or did not let it go");
+      $error("reset-x aphid_ssp: scan_mode or rst_n did not hold u_conv.en low, or scan_mode did not let it go");
+    end
+    $display("reset-x aphid_ssp: settling register set at %0d of %0d checks after a reset or scan_mode",
+             settling_checks - settling_faults, settling_checks);
+    if (settling_faults != 0 || settling_checks < 3) begin
+      $error("reset-x aphid_ssp: the settling register was not set after every reset and scan_mode");
     end
     if (range_words < 1 || ring_bytes < 16) begin
       $error("reset-x aphid_ssp: range_data or ring_out_data was never valid, so it went unchecked");
     end
     if (unknowns == 0 && en_faults == 0 && en_checks != 0 && mode_faults == 0 && mode_checks != 0
-        && range_words >= 1 && ring_bytes >= 16) begin
+        && settling_faults == 0 && settling_checks >= 3 && range_words >= 1 && ring_bytes >= 16) begin
       $display("reset-x aphid_ssp: PASS");
     end
     $finish;
--- /dev/null
+++ b/tests/reset_x/settling_rtl.svh
@@ -0,0 +1,2 @@
+// the settling register of the converter interface in the RTL
+`define RESET_X_SETTLING dut.u_conv_if.settling
--- /dev/null
+++ b/tests/reset_x/settling_netlist.svh
@@ -0,0 +1,3 @@
+// the settling register in the changed top's netlist, the spare flop that
+// the change took
+`define RESET_X_SETTLING dut.spare_g0_flop.Q
