--- a/tb/aphid_ssp_tb.sv
+++ b/tb/aphid_ssp_tb.sv
@@ -10,6 +10,8 @@
   localparam int ALIGN_CYCLE = 105;
   localparam int ARM_CYCLE = 642;
   localparam int RELAY_CYCLES = 10;
+  localparam int ENABLE_RING_CYCLES = 12;
+  localparam int ENABLE_TRIES = 16;
 
   // inputs change this long after their clock edge, as the port budgets allow
   localparam real PING_DELAY_NS = 3.9;
@@ -243,6 +245,70 @@
     end
   end
 
+  // converter enable
+  // From the second clk edge after rst_n falls, en stays low until the bench has sent a whole
+  // frame that sets CONV_CTRL.en, and the macro then presents no pair. A fault is reported once
+  // a reset. At power-up rst_n is low from time zero with no falling edge, so the synchronizer
+  // clears only at the first clk edge and the check starts one edge later.
+  int          edges_since_fall = -1;
+  realtime     rst_fall_time = 0.0;
+  bit          enable_sent = 1'b0;
+  bit          enable_kept = 1'b0;
+  bit          en_fault_seen = 1'b0;
+
+  always @(negedge rst_n) begin
+    edges_since_fall = 0;
+    rst_fall_time = $realtime;
+    enable_sent = 1'b0;
+    en_fault_seen = 1'b0;
+  end
+
+  always @(posedge clk) begin
+    if (edges_since_fall < 2) begin
+      edges_since_fall++;
+    end
+  end
+
+  always @(negedge clk) begin
+    string state;
+    if (edges_since_fall >= 2 && !enable_sent && !en_fault_seen) begin
+      state = rst_n === 1'b0 ? "with rst_n low" : "with CONV_CTRL.en not written since rst_n";
+      check(rx_converter_feed_pkg::en_pin === 1'b0,
+            $sformatf("en is %b at clk cycle %0d, %0d edges after rst_n fell, %s",
+                      rx_converter_feed_pkg::en_pin, cycle, cycle - assert_cycle, state));
+      en_fault_seen = rx_converter_feed_pkg::en_pin !== 1'b0;
+    end
+    if (enable_kept && !en_fault_seen) begin
+      check(rx_converter_feed_pkg::en_pin === 1'b1,
+            $sformatf("en is %b at clk cycle %0d with only ring_rst_n applied",
+                      rx_converter_feed_pkg::en_pin, cycle));
+      en_fault_seen = rx_converter_feed_pkg::en_pin !== 1'b1;
+    end
+  end
+
+  // pairs one every 16 clk cycles, for as long as gapless is set
+  bit          gapless = 1'b0;
+  int unsigned gap_pointer = 0;
+  realtime     gap_time = 0.0;
+  int unsigned gap_pairs = 0;
+
+  always @(posedge clk) begin
+    if (!gapless) begin
+      gap_pointer = 0;
+    end else if (rx_converter_feed_pkg::pointer != gap_pointer) begin
+      if (gap_pointer != 0) begin
+        check(rx_converter_feed_pkg::pointer == gap_pointer + 1 &&
+              rx_converter_feed_pkg::pair_time - gap_time > 16.0 * period_ns - 0.01 &&
+              rx_converter_feed_pkg::pair_time - gap_time < 16.0 * period_ns + 0.01,
+              $sformatf("pair %0d came %0.3f ns after pair %0d", rx_converter_feed_pkg::pointer - 1,
+                        rx_converter_feed_pkg::pair_time - gap_time, gap_pointer - 1));
+        gap_pairs++;
+      end
+      gap_pointer = rx_converter_feed_pkg::pointer;
+      gap_time = rx_converter_feed_pkg::pair_time;
+    end
+  end
+
   // converter feed, restarted after every release of rst_n
   int unsigned feed_epoch = 0;
 
@@ -253,7 +319,15 @@
     rx_converter_feed_pkg::pointer = 0;
     wait (cycle >= release_cycle + ALIGN_CYCLE || epoch != feed_epoch);
     if (epoch != feed_epoch) return;
-    rx_converter_feed_pkg::align = 1'b1;
+    // The converter presents a pair as soon as en rises. Its count restarts at the phase of
+    // ALIGN_CYCLE, so that no pair falls between the end of the start delay and the arm. An
+    // enable after that point needs no restart, because its first pair is the first of the case.
+    wait ((rx_converter_feed_pkg::en_pin === 1'b1 && (cycle - release_cycle) % 16 == ALIGN_CYCLE % 16)
+          || cycle >= release_cycle + ARM_CYCLE - 16 || epoch != feed_epoch);
+    if (epoch != feed_epoch) return;
+    if (cycle < release_cycle + ARM_CYCLE - 16) begin
+      rx_converter_feed_pkg::align = 1'b1;
+    end
     wait (cycle >= release_cycle + ARM_CYCLE || epoch != feed_epoch);
     if (epoch != feed_epoch) return;
     rx_converter_feed_pkg::pointer = 0;
@@ -286,7 +360,9 @@
 
   task automatic send_bytes_timed(logic [63:0] frame, int count, output realtime last_edge,
                                   input bit now = 1'b0);
+    realtime started;
     ring_lock.get();
+    started = $realtime;
     if (now) begin
       ring_in_valid = 1'b1;
       ring_in_data  = frame_byte(frame, 0);
@@ -303,6 +379,10 @@
     end
     ring_in_valid <= #(RING_DELAY_NS) 1'b0;
     ring_in_data  <= #(RING_DELAY_NS) 8'($urandom);
+    if (count >= 8 && started > rst_fall_time && frame[63] && frame[58:56] == NODE_CONVERTER &&
+        frame[55:40] == CONV_CTRL && frame[32]) begin
+      enable_sent = 1'b1;
+    end
     ring_lock.put();
   endtask
 
@@ -643,10 +723,129 @@
     words_open = 1'b0;
   endtask
 
-  task automatic power_up();
+  task automatic power_up(bit enable = 1'b1);
     ready_mode = READY_HIGH;
     resets(1'b1, 1'b1);
     rx_converter_feed_pkg::checking = 1'b1;
+    if (enable) begin
+      enable_converter(1'b0);
+    end
+  endtask
+
+  // The ring drops a frame that starts in the first ring cycles after a release, so the enable
+  // waits ENABLE_RING_CYCLES. A late enable comes well after the start delay, once the case has
+  // begun and its pairs are armed.
+  task automatic enable_converter(bit late);
+    logic [31:0] seen;
+    if (late) begin
+      wait (cycle >= release_cycle + 2 * ARM_CYCLE);
+      read_register(NODE_CENTRE, CENTRE_FRAME, seen);
+      check(seen === 32'h0, $sformatf("FRAME reads %h with the converter off", seen));
+      check(rx_converter_feed_pkg::pointer == 0, "pairs taken with the converter off");
+    end else begin
+      repeat (ENABLE_RING_CYCLES) @(posedge ring_clk);
+    end
+    write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);
+    check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low after CONV_CTRL.en was written");
+    note($sformatf("converter enabled at clk cycle %0d after the release", cycle - release_cycle));
+  endtask
+
+  // After each reset the enable frame starts one ring cycle later than after the one before, until
+  // the ring takes it. Every reset comes at a random point of the traffic with the converter on,
+  // and the case then runs from the enable that was taken.
+  task automatic enable_in_first_frame(bit ring_domain, string name);
+    bit          taken;
+    logic [63:0] frame;
+    frame = ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h1);
+    taken = 1'b0;
+    for (int delay = 1; delay <= ENABLE_TRIES && !taken; delay++) begin
+      int unsigned extra;
+      int unsigned traffic_pairs;
+      logic [31:0] seen;
+
+      // converter on, pairs flowing
+      ring_quiet(20);
+      void'(ring_resync());
+      abandon_case();
+      write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);
+      fork
+        start_feed();
+      join_none
+      traffic_pairs = 2 + $urandom % 40;
+      wait (rx_converter_feed_pkg::pointer > traffic_pairs);
+      repeat ($urandom % 16) @(posedge clk);
+      #(real'($urandom % 8000) / 1000.0);
+      check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low before the reset");
+
+      abandon_case();
+      fork
+        resets(1'b1, ring_domain);
+        begin
+          @(clk_released);
+          begin_case(name);
+          repeat (delay - 1) @(posedge ring_clk);
+          if (delay > 1) #(RING_DELAY_NS);
+          send_bytes(frame, 8, 1'b1);
+        end
+      join
+      ring_quiet(60);
+      extra = ring_resync();
+      check(extra <= 1, $sformatf("%0d frames returned for one enable", extra));
+      if (extra == 1) begin
+        check(frame_status(response_log[response_log.size() - 1]) === 8'h01,
+              $sformatf("the enable returned with status %h",
+                        frame_status(response_log[response_log.size() - 1])));
+        check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low after the enable returned");
+        note($sformatf("enable taken in ring cycle %0d after the release of rst_n, en rose at clk cycle %0d",
+                       delay, int'((rx_converter_feed_pkg::en_rise_time - release_cycle * period_ns)
+                                   / period_ns)));
+        taken = 1'b1;
+      end else begin
+        read_register(NODE_CONVERTER, CONV_CTRL, seen);
+        check(seen === 32'h0, $sformatf("CONV_CTRL reads %h after an enable the ring dropped", seen));
+        wait (cycle >= release_cycle + ARM_CYCLE + 64);
+        check(rx_converter_feed_pkg::pointer == 0, "pairs taken with the converter off");
+      end
+    end
+    check(taken, $sformatf("no enable taken within %0d ring cycles of the release", ENABLE_TRIES));
+  endtask
+
+  // With ring_rst_n alone the converter stays on, and the enable only rewrites CONV_CTRL.
+  task automatic enable_after_ring_resets();
+    bit          taken;
+    logic [63:0] frame;
+    frame = ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h1);
+    taken = 1'b0;
+    for (int delay = 1; delay <= ENABLE_TRIES && !taken; delay++) begin
+      int unsigned extra;
+      logic [31:0] seen;
+      ring_quiet(20);
+      void'(ring_resync());
+      repeat ($urandom % 8) @(posedge ring_clk);
+      #(real'($urandom % 40000) / 1000.0);
+      fork
+        hold_ring_reset(RING_RESET_CYCLES);
+        begin
+          @(ring_released);
+          repeat (delay - 1) @(posedge ring_clk);
+          if (delay > 1) #(RING_DELAY_NS);
+          send_bytes(frame, 8, 1'b1);
+        end
+      join
+      ring_quiet(60);
+      extra = ring_resync();
+      check(extra <= 1, $sformatf("%0d frames returned for one enable", extra));
+      if (extra == 1) begin
+        check(frame_status(response_log[response_log.size() - 1]) === 8'h01,
+              $sformatf("the enable returned with status %h",
+                        frame_status(response_log[response_log.size() - 1])));
+        note($sformatf("enable taken in ring cycle %0d after the release of ring_rst_n", delay));
+        taken = 1'b1;
+      end
+      read_register(NODE_CONVERTER, CONV_CTRL, seen);
+      check(seen === 32'h1, $sformatf("CONV_CTRL reads %h after ring_rst_n alone", seen));
+    end
+    check(taken, $sformatf("no enable taken within %0d ring cycles of the release", ENABLE_TRIES));
   endtask
 
   // workload and figure
@@ -668,10 +867,16 @@
   endtask
 
   task automatic test_model(string name);
+    bit late;
+    late = name == "stall";
     note({"checks: range lines and ring responses against the reference model, range and ring ",
-          "protocols, timing of the converter's controls"});
-    power_up();
+          "protocols, timing of the converter's controls, en low until CONV_CTRL.en is written",
+          late ? ", which comes long after the start delay" : ""});
+    power_up(!late);
     begin_case(name);
+    if (late) begin
+      enable_converter(1'b1);
+    end
     finish_case();
     if (name == "workload") begin
       report_figure();
@@ -696,12 +901,13 @@
     expect_register(NODE_CENTRE, CENTRE_ENV_SHIFT, 0, {when, ": ENV_SHIFT"});
     expect_register(NODE_CENTRE, CENTRE_LINE_LEN, 0, {when, ": LINE_LEN"});
     expect_register(NODE_CENTRE, CENTRE_COUNTS, 0, {when, ": centre COUNTS"});
+    expect_register(NODE_CENTRE, CENTRE_FRAME, 0, {when, ": FRAME"});
     for (int lane = 0; lane < 4; lane++) begin
       expect_register(NODE_CENTRE, CENTRE_TH + 16'(lane), 0, {when, ": TH"});
       expect_register(NODE_CENTRE, CENTRE_DELAY + 16'(lane), 0, {when, ": DELAY"});
     end
     expect_register(NODE_CENTRE, CENTRE_LEAK + 16'h1, 0, {when, ": LEAK"});
-    expect_register(NODE_CONVERTER, CONV_CTRL, 1, {when, ": CONV_CTRL"});
+    expect_register(NODE_CONVERTER, CONV_CTRL, 0, {when, ": CONV_CTRL"});
   endtask
 
   typedef struct {
@@ -903,13 +1109,14 @@
   task automatic controls_across_reset();
     for (int phase = 0; phase < 2; phase++) begin
       write_register(NODE_CONVERTER, CONV_CTRL, 32'h7);
+      check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low after CONV_CTRL was written");
       @(posedge clk);
       while (cycle % 2 != phase) @(posedge clk);
       @(negedge clk);
       hold_clk_reset(RESET_CYCLES);
       ring_quiet(40);
       void'(ring_resync());
-      expect_register(NODE_CONVERTER, CONV_CTRL, 32'h1,
+      expect_register(NODE_CONVERTER, CONV_CTRL, 32'h0,
                       $sformatf("CONV_CTRL after rst_n in phase %0d", phase));
     end
   endtask
@@ -919,7 +1126,9 @@
           "a ring frame, ping and range transfer in the first cycle after it, reset values, ",
           "the converter's controls across rst_n in both converter clock phases, rst_n ",
           "asserted and released at every byte of a write frame and in every cycle of a ",
-          "byte's crossing, then a full case after the reset"});
+          "byte's crossing, en low from the second clk edge after rst_n falls until CONV_CTRL.en ",
+          "is written, rst_n alone from random starts with the converter on, then a full case ",
+          "from the enable in the first ring cycle that the ring takes"});
     power_up();
     begin_case("reset");
     @(hook_event);
@@ -954,11 +1163,8 @@
     end
     check_reset_values("after the sweeps");
 
-    note("a full case after rst_n alone");
-    ring_quiet();
-    void'(ring_resync());
-    hold_clk_reset(RESET_CYCLES);
-    begin_case("base");
+    note("rst_n alone from random starts, then a full case from the first enable that the ring takes");
+    enable_in_first_frame(1'b0, "base");
     finish_case();
   endtask
 
@@ -971,9 +1177,13 @@
     note({"checks: ring_rst_n alone in mid-traffic at its minimum length with the range lines ",
           "still exact, a ring frame in the first ring cycle after it, ring_rst_n at every byte ",
           "and in every cycle of the status byte's crossing with no other register changed, ",
-          "long, short and unaddressed frames"});
+          "long, short and unaddressed frames, en high and pairs without a gap throughout, an ",
+          "enable in the first ring cycle that the ring takes after ring_rst_n"});
     power_up();
+    enable_kept = 1'b1;
     begin_case("base");
+    wait (rx_converter_feed_pkg::pointer > 1);
+    gapless = 1'b1;
     wait (rx_converter_feed_pkg::pointer > 32 * 40);
     ring_quiet();
     void'(ring_resync());
@@ -1001,6 +1211,9 @@
     void'(ring_resync());
     write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);
 
+    note("ring_rst_n from random starts, each followed by an enable one ring cycle later");
+    enable_after_ring_resets();
+
     note("a frame of ten bytes, a frame of five, and frames that no node answers");
     frame = ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h3);
     expected_q.push_back('{acted(frame, 0, 1'b0), 1'b1, 0, $realtime});
@@ -1026,6 +1239,9 @@
                       snapshot_list[index].node, earlier[index], later[index]));
     end
     finish_case();
+    gapless = 1'b0;
+    check(gap_pairs + 2 >= pair_count, $sformatf("%0d of %0d pairs seen in cadence", gap_pairs, pair_count));
+    note($sformatf("%0d pairs in cadence across the ring resets", gap_pairs));
   endtask
 
   task automatic test_reset_both();
@@ -1034,7 +1250,10 @@
 
     note({"checks: both resets together in mid-traffic at their minimum lengths, a frame in the ",
           "first ring cycle after each release, a ping in the first cycle after rst_n, reset ",
-          "values, both resets at every byte and over a crossing, then a full case"});
+          "values, both resets at every byte and over a crossing, en low from the second clk edge ",
+          "after rst_n falls until CONV_CTRL.en is written, both resets from random starts with ",
+          "the converter on, then a full case from the enable in the first ring cycle that the ring ",
+          "takes"});
     power_up();
     begin_case("reset");
     @(hook_event);
@@ -1087,11 +1306,8 @@
       sweep_crossing(1'b1, 1'b1, 7, lane_node(2), LANE_NCO, 32'h0100_0000, kept);
     end
 
-    note("a full case after both resets");
-    ring_quiet();
-    void'(ring_resync());
-    resets(1'b1, 1'b1);
-    begin_case("base");
+    note("both resets from random starts, then a full case from the first enable that the ring takes");
+    enable_in_first_frame(1'b1, "base");
     finish_case();
   endtask
 
--- a/tb/rx_converter_feed_pkg.sv
+++ b/tb/rx_converter_feed_pkg.sv
@@ -15,6 +15,10 @@
   // time of the latest pair taken from the feed
   realtime pair_time = 0.0;
 
+  // the macro's en pin as the model sees it, and the time of its last rise
+  logic    en_pin;
+  realtime en_rise_time = 0.0;
+
   // control pin changes too close to a rising clock edge, counted once the bench sets checking
   bit          checking = 1'b0;
   int unsigned control_faults = 0;
--- a/tb/rx_converter_model.sv
+++ b/tb/rx_converter_model.sv
@@ -48,6 +48,12 @@
     end
   end
 
+  always_comb en_pin = en;
+
+  always @(posedge en) begin
+    en_rise_time = $realtime;
+  end
+
   // The analog inputs carry no samples here. The bench drives them with a
   // count, so a pin that is cut or swapped on its way to the macro is seen.
   always @(posedge clk) begin
