--- a/tb/aphid_ssp_tb.sv
+++ b/tb/aphid_ssp_tb.sv
@@ -33,6 +33,7 @@
   logic        ring_out_valid;
   logic [3:0]  scan_out;
   logic        scan_out_ring;
+  logic        scan_mode = 1'b0;
 
   // analog inputs: a count, stepped between rising edges, that the
   // converter's model compares with its pins
@@ -63,7 +64,7 @@
     .ring_out_data  (ring_out_data),
     .ring_out_valid (ring_out_valid),
     .scan_en        (1'b0),
-    .scan_mode      (1'b0),
+    .scan_mode      (scan_mode),
     .scan_in        (4'b0),
     .scan_out       (scan_out),
     .scan_in_ring   (1'b0),
@@ -84,6 +85,11 @@
     return (at + high_ns) - period_ns * $floor((at + high_ns) / period_ns);
   endfunction
 
+  // value of cycle just after a time that is no clk edge
+  function automatic int unsigned cycle_at(realtime at);
+    return int'($floor((at + high_ns) / period_ns));
+  endfunction
+
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
     // both halves fall on the 1 ps grid and add up to the exact period
@@ -149,7 +155,7 @@
     for (int index = 0; index < MAX_WORDS; index++) begin
       range_words[index] = '0;
     end
-    path = {"tests/cases/top_", name};
+    path = {"build/aphid_ssp_eco2/src/tests/cases/top_", name};
     $readmemh({path, ".pairs.hex"}, rx_converter_feed_pkg::pairs);
     $readmemh({path, ".ops.hex"}, ops);
     $readmemh({path, ".range.hex"}, range_words);
@@ -163,6 +169,11 @@
     pair_count = op_pair(ops[op_count]);
     word_count = op_word(ops[op_count]);
     case_name = name;
+    for (int index = 0; index < pair_count; index++) begin
+      if (rx_converter_feed_pkg::pairs[index] === rx_converter_feed_pkg::SETTLING_WORD) begin
+        check(1'b0, $sformatf("pair %0d of case %s is the settling word", index, name));
+      end
+    end
     note($sformatf("case %s: %0d pairs, %0d operations, %0d range words", name, pair_count,
                    op_count, word_count));
   endtask
@@ -393,6 +404,7 @@
   } trip_t;
 
   trip_t       trips [int unsigned];
+  realtime     frame_last_edge = 0.0;
 
   task automatic send_frame(logic [63:0] frame, logic [63:0] expect_frame, bit check_it, int tag = 0);
     int unsigned index;
@@ -402,6 +414,7 @@
     frames_expected++;
     send_bytes_timed(frame, 8, last_edge);
     trips[index] = '{frame, last_edge};
+    frame_last_edge = last_edge;
   endtask
 
   task automatic ring_access(logic [63:0] frame, output logic [63:0] response);
@@ -624,6 +637,7 @@
   // case operations
   int unsigned case_epoch = 0;
   event        hook_event;
+  int unsigned hook_number = 0;
 
   function automatic bit stale(int unsigned epoch);
     return epoch != case_epoch;
@@ -674,6 +688,7 @@
         if (op_kind(op) == KIND_READY) begin
           ready_mode = op_arg(op);
         end else begin
+          hook_number = op_arg(op);
           -> hook_event;
         end
       end
@@ -750,6 +765,143 @@
     note($sformatf("converter enabled at clk cycle %0d after the release", cycle - release_cycle));
   endtask
 
+  // en rises in the last cycles of the start delay, past the point where the converter's count
+  // would be restarted. Its settling pair arrives inside the delay and the case's first pair
+  // right after it. A rise at ARM_CYCLE would put the settling pair after the delay.
+  localparam int CLOSE_SEND_CYCLE = 574;
+  localparam int CLOSE_FIRST_CYCLE = ARM_CYCLE - 16;
+  localparam int CLOSE_LAST_CYCLE = ARM_CYCLE - 2;
+
+  task automatic enable_before_start_end();
+    int unsigned rise_cycle;
+    int unsigned settled;
+    settled = rx_converter_feed_pkg::settling_pairs;
+    wait (cycle >= release_cycle + CLOSE_SEND_CYCLE);
+    fork
+      write_register(NODE_CONVERTER, CONV_CTRL, 32'h1);
+      begin
+        wait (rx_converter_feed_pkg::en_pin === 1'b1);
+        rise_cycle = cycle - release_cycle;
+      end
+    join
+    check(rise_cycle >= CLOSE_FIRST_CYCLE && rise_cycle <= CLOSE_LAST_CYCLE,
+          $sformatf("en rose at clk cycle %0d after the release, outside %0d to %0d", rise_cycle,
+                    CLOSE_FIRST_CYCLE, CLOSE_LAST_CYCLE));
+    wait (rx_converter_feed_pkg::pointer > 0);
+    check(rx_converter_feed_pkg::settling_pairs == settled + 1,
+          $sformatf("%0d settling pairs before the first pair of the case",
+                    rx_converter_feed_pkg::settling_pairs - settled));
+    note($sformatf("converter enabled at clk cycle %0d after the release, settling pair at %0d",
+                   rise_cycle, cycle_at(rx_converter_feed_pkg::settling_time) - release_cycle));
+  endtask
+
+  // rst_n alone while the converter delivers pairs, before a case whose enable comes long after
+  // the start delay
+  task automatic reset_in_traffic(string name);
+    int unsigned traffic_pairs;
+    load_case(name);
+    fork
+      start_feed();
+    join_none
+    traffic_pairs = 8 + $urandom % 24;
+    wait (rx_converter_feed_pkg::pointer > traffic_pairs);
+    repeat ($urandom % 16) @(posedge clk);
+    check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low before the reset");
+    abandon_case();
+    note($sformatf("rst_n in mid-traffic after %0d pairs", rx_converter_feed_pkg::pointer));
+    resets(1'b1, 1'b0);
+  endtask
+
+  // The converter is disabled and enabled again in mid-traffic until the enabling write has
+  // committed in both phases of conv_clk. The pin register takes ctrl_en only on the edge that
+  // lowers conv_clk, so en rises one or two cycles after the commit. The crossing's latency is
+  // fixed, so the two phases show as two delays from the write's last ring edge to the rise.
+  localparam int PHASE_TRIES = 8;
+  localparam int PAIRS_BETWEEN = 3;
+
+  task automatic disable_enable_in_traffic();
+    logic [63:0] frame;
+    int unsigned delays [int unsigned];
+    int unsigned round;
+    int unsigned shortest;
+    int unsigned longest;
+    frame = ring_frame(1'b1, NODE_CONVERTER, CONV_CTRL, 32'h1);
+    note($sformatf("disable and enable in mid-traffic from pair %0d", rx_converter_feed_pkg::pointer));
+    for (round = 0; round < PHASE_TRIES && (round < 2 || delays.num() < 2); round++) begin
+      int unsigned settled;
+      int unsigned resumed;
+      int unsigned rise_cycle;
+      int unsigned delay;
+      write_register(NODE_CONVERTER, CONV_CTRL, 32'h0);
+      check(rx_converter_feed_pkg::en_pin === 1'b0, "en is high after CONV_CTRL.en was cleared");
+      settled = rx_converter_feed_pkg::settling_pairs;
+      resumed = rx_converter_feed_pkg::pointer;
+      repeat (round) @(posedge ring_clk);
+      fork
+        send_frame(frame, acted(frame, 0, 1'b0), 1'b1);
+        begin
+          wait (rx_converter_feed_pkg::en_pin === 1'b1);
+          rise_cycle = cycle;
+        end
+      join
+      delay = rise_cycle - cycle_at(frame_last_edge);
+      delays[delay] = round;
+      wait (rx_converter_feed_pkg::pointer >= resumed + PAIRS_BETWEEN);
+      check(rx_converter_feed_pkg::settling_pairs == settled + 1,
+            $sformatf("%0d settling pairs after enable %0d", rx_converter_feed_pkg::settling_pairs - settled,
+                      round));
+      note($sformatf("enable %0d: en rose %0d clk cycles after the last ring edge of the write, pair %0d next",
+                     round, delay, resumed));
+    end
+    void'(delays.first(shortest));
+    void'(delays.last(longest));
+    check(delays.num() == 2 && longest == shortest + 1,
+          $sformatf("en rose %0d to %0d cycles after the write in %0d enables, %0d delays seen",
+                    shortest, longest, round, delays.num()));
+  endtask
+
+  // A scan_mode pulse of the specified minimum, four clk cycles, with the converter running. Both
+  // edges fall on the clk falling edge in the high half of conv_clk, 4.3 ns after its rising edge
+  // and 13 ns before the next, clear of the macro's 0.5 ns hold and 2.0 ns setup. The fall raises
+  // en while conv_clk is high, which a register write never does.
+  localparam int SCAN_PULSE_CYCLES = 4;
+
+  task automatic scan_mode_pulse();
+    int unsigned rises;
+    int unsigned settled;
+    int unsigned resumed;
+    real         after_rise [2];
+    settled = rx_converter_feed_pkg::settling_pairs;
+    resumed = rx_converter_feed_pkg::pointer;
+    rises = rx_converter_feed_pkg::clock_rises;
+    wait (rx_converter_feed_pkg::clock_rises != rises);
+    @(negedge clk);
+    check(rx_converter_feed_pkg::en_pin === 1'b1, "en is low before the scan_mode pulse");
+    scan_mode = 1'b1;
+    after_rise[0] = $realtime - rx_converter_feed_pkg::clock_rise_time;
+    repeat (SCAN_PULSE_CYCLES) @(negedge clk);
+    check(rx_converter_feed_pkg::en_pin === 1'b0, "en is high with scan_mode high");
+    scan_mode = 1'b0;
+    after_rise[1] = $realtime - rx_converter_feed_pkg::clock_rise_time;
+    #1.0;
+    check(rx_converter_feed_pkg::en_pin === 1'b1, "en stayed low after scan_mode fell");
+    foreach (after_rise[index]) begin
+      check(after_rise[index] >= 0.5 && 2.0 * period_ns - after_rise[index] >= 2.0,
+            $sformatf("a scan_mode edge %0.3f ns after a rising conv_clk edge", after_rise[index]));
+    end
+    wait (rx_converter_feed_pkg::pointer >= resumed + 2);
+    check(rx_converter_feed_pkg::settling_pairs == settled + 1,
+          $sformatf("%0d settling pairs after the scan_mode pulse",
+                    rx_converter_feed_pkg::settling_pairs - settled));
+    note($sformatf("scan_mode pulse of %0d clk cycles before pair %0d, edges %0.3f and %0.3f ns after a rising conv_clk edge",
+                   SCAN_PULSE_CYCLES, resumed, after_rise[0], after_rise[1]));
+  endtask
+
+  task automatic wait_hook(int unsigned number);
+    @(hook_event);
+    check(hook_number == number, $sformatf("hook %0d came where %0d was expected", hook_number, number));
+  endtask
+
   // After each reset the enable frame starts one ring cycle later than after the one before, until
   // the ring takes it. Every reset comes at a random point of the traffic with the converter on,
   // and the case then runs from the enable that was taken.
@@ -867,15 +1019,38 @@
   endtask
 
   task automatic test_model(string name);
-    bit late;
-    late = name == "stall";
+    string extra;
+    case (name)
+      "stall": extra = {", which comes long after the start delay and after rst_n in mid-traffic, ",
+                        "so that its settling pair arrives where a pair is taken"};
+      "margin": extra = ", which comes in the last cycles of the start delay";
+      "targets": extra = {", disables and enables in mid-traffic with live targets until the ",
+                          "enabling write has committed in both phases of conv_clk"};
+      "leak_lag0": extra = ", a scan_mode pulse of the minimum length on a live target";
+      default: extra = "";
+    endcase
     note({"checks: range lines and ring responses against the reference model, range and ring ",
           "protocols, timing of the converter's controls, en low until CONV_CTRL.en is written",
-          late ? ", which comes long after the start delay" : ""});
-    power_up(!late);
+          extra});
+    if (name == "stall") begin
+      power_up();
+      reset_in_traffic(name);
+    end else begin
+      power_up(name != "margin");
+    end
     begin_case(name);
-    if (late) begin
+    if (name == "stall") begin
+      note("enable long after the start delay");
       enable_converter(1'b1);
+    end else if (name == "margin") begin
+      enable_before_start_end();
+    end
+    if (name == "targets") begin
+      wait_hook(2);
+      disable_enable_in_traffic();
+    end else if (name == "leak_lag0") begin
+      wait_hook(3);
+      scan_mode_pulse();
     end
     finish_case();
     if (name == "workload") begin
@@ -1173,16 +1348,18 @@
     logic [31:0] later [$];
     logic [31:0] kept;
     logic [63:0] frame;
+    int unsigned settled;
 
     note({"checks: ring_rst_n alone in mid-traffic at its minimum length with the range lines ",
           "still exact, a ring frame in the first ring cycle after it, ring_rst_n at every byte ",
           "and in every cycle of the status byte's crossing with no other register changed, ",
-          "long, short and unaddressed frames, en high and pairs without a gap throughout, an ",
-          "enable in the first ring cycle that the ring takes after ring_rst_n"});
+          "long, short and unaddressed frames, en high, pairs without a gap and no settling pair ",
+          "throughout, an enable in the first ring cycle that the ring takes after ring_rst_n"});
     power_up();
     enable_kept = 1'b1;
     begin_case("base");
     wait (rx_converter_feed_pkg::pointer > 1);
+    settled = rx_converter_feed_pkg::settling_pairs;
     gapless = 1'b1;
     wait (rx_converter_feed_pkg::pointer > 32 * 40);
     ring_quiet();
@@ -1241,6 +1418,9 @@
     finish_case();
     gapless = 1'b0;
     check(gap_pairs + 2 >= pair_count, $sformatf("%0d of %0d pairs seen in cadence", gap_pairs, pair_count));
+    check(rx_converter_feed_pkg::settling_pairs == settled,
+          $sformatf("%0d settling pairs with only ring_rst_n applied",
+                    rx_converter_feed_pkg::settling_pairs - settled));
     note($sformatf("%0d pairs in cadence across the ring resets", gap_pairs));
   endtask
 
--- a/tb/rx_converter_feed_pkg.sv
+++ b/tb/rx_converter_feed_pkg.sv
@@ -15,6 +15,17 @@
   // time of the latest pair taken from the feed
   realtime pair_time = 0.0;
 
+  // After each rise of en the macro delivers one settling pair before its feed, and takes no
+  // word from the feed for it. Port is at +full scale and starboard at -32,767, a word that the
+  // bench finds in no case's feed when it loads the case.
+  localparam logic [31:0] SETTLING_WORD = {16'h8001, 16'h7FFF};
+  int unsigned settling_pairs = 0;
+  realtime     settling_time = 0.0;
+
+  // rising edges of the macro's clock, and the time of the latest
+  int unsigned clock_rises = 0;
+  realtime     clock_rise_time = 0.0;
+
   // the macro's en pin as the model sees it, and the time of its last rise
   logic    en_pin;
   realtime en_rise_time = 0.0;
--- a/tb/rx_converter_model.sv
+++ b/tb/rx_converter_model.sv
@@ -16,6 +16,7 @@
   import rx_converter_feed_pkg::*;
 
   int unsigned count = 0;
+  bit          settling = 1'b1;
 
   initial begin
     dout_port = '0;
@@ -32,6 +33,8 @@
 
   always @(posedge clk) begin
     rise_time = $realtime;
+    clock_rises++;
+    clock_rise_time = rise_time;
     if (checking && rise_time - control_time < SETUP_NS) begin
       control_faults++;
       $display("[%0t] converter: en or gain changed %0.3f ns before the clock rose", $time,
@@ -73,7 +76,13 @@
     end
     if (en === 1'b1) begin
       if (count == 0) begin
-        if (pointer < fill) begin
+        if (settling) begin
+          dout_port <= SETTLING_WORD[15:0];
+          dout_stbd <= SETTLING_WORD[31:16];
+          settling = 1'b0;
+          settling_pairs++;
+          settling_time = $realtime;
+        end else if (pointer < fill) begin
           dout_port <= pairs[pointer][15:0];
           dout_stbd <= pairs[pointer][31:16];
           pointer++;
@@ -90,6 +99,7 @@
     end else begin
       dvalid <= 1'b0;
       count = 0;
+      settling = 1'b1;
     end
   end
 
