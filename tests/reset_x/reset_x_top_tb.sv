`timescale 1ns/1ps

module reset_x_top_tb;

  localparam int RING_RESET_CYCLES = 4;
  localparam int PING_CYCLE = 800;
  localparam int LIMIT_CYCLES = 6000;

  localparam real RING_PERIOD_NS = 40.0;

  `include "tests/reset_x/reset_x_common.svh"

  logic        rst_n = 1'b0;
  logic        range_ready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  // scan off
  logic [3:0]  scan_in = '0;
  logic        scan_in_ring = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  `include "tests/harness/aphid_ssp_harness.svh"

  // ring clock
  int unsigned ring_cycle = 0;

  initial begin
    #3.1;
    run_clock(ring_clk, ring_cycle, RING_PERIOD_NS);
  end

  // resets at their minimum lengths, asserted together at time zero
  bit          clk_released = 1'b0;
  bit          ring_released = 1'b0;
  int unsigned release_cycle = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_released = 1'b1;
    release_cycle = cycle;
    $display("[%t] rst_n released at clk cycle %0d", $realtime, cycle);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("[%t] ring_rst_n released at ring_clk cycle %0d", $realtime, ring_cycle);
  end

  // unknown values, and the outputs seen valid
  int unsigned range_words = 0;
  int unsigned ring_bytes = 0;

  function automatic void sample(string name, logic [63:0] value, bit known);
    if (count_sample(known)) begin
      $display("[%t] UNKNOWN %s = %h at clk cycle %0d, ring_clk cycle %0d", $realtime, name,
               value, cycle, ring_cycle);
    end
  endfunction

  always @(negedge clk) begin
    if (clk_released) begin
      sample("ping_ready", 64'(ping_ready), !$isunknown(ping_ready));
      sample("range_valid", 64'(range_valid), !$isunknown(range_valid));
      sample("u_conv.en", 64'(dut.u_conv.en), !$isunknown(dut.u_conv.en));
      sample("u_conv.gain", 64'(dut.u_conv.gain), !$isunknown(dut.u_conv.gain));
      sample("u_conv.clk", 64'(dut.u_conv.clk), !$isunknown(dut.u_conv.clk));
      sample("settling", 64'(`RESET_X_SETTLING), !$isunknown(`RESET_X_SETTLING));
      if (range_valid === 1'b1) begin
        sample("range_data", range_data, !$isunknown(range_data));
        if (range_ready === 1'b1) begin
          range_words++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      sample("ring_out_valid", 64'(ring_out_valid), !$isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        sample("ring_out_data", 64'(ring_out_data), !$isunknown(ring_out_data));
        ring_bytes++;
      end
    end
  end

  // The converter is off until the enable below is sent. rst_n is low from
  // time zero without a falling edge, so in RTL the synchronizer clears at
  // the first clk edge and en is held to be low from the third.
  bit          enable_sent = 1'b0;
  int unsigned en_checks = 0;
  int unsigned en_faults = 0;

  always @(negedge clk) begin
    if (cycle >= 3 && !enable_sent) begin
      en_checks++;
      if (dut.u_conv.en !== 1'b0) begin
        en_faults++;
        if (en_faults <= REPORT_LIMIT) begin
          $display("[%t] EN u_conv.en = %b at clk cycle %0d, before the converter was enabled",
                   $realtime, dut.u_conv.en, cycle);
        end
      end
    end
  end

  // traffic, so that the data outputs are seen while valid
  task automatic send_ring_frame(logic [63:0] frame);
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[63 - 8 * index -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // the converter enabled, LINE_LEN of one bin, so that a range word leaves in the frame after
  // the pings, then a read of CONV_CTRL
  initial begin
    wait (ring_released && clk_released);
    wait (ring_cycle >= 60);
    enable_sent = 1'b1;
    send_ring_frame(64'h81_0000_01000000_00);
    repeat (4) @(negedge ring_clk);
    send_ring_frame(64'h80_0002_01000000_00);
    repeat (4) @(negedge ring_clk);
    send_ring_frame(64'h01_0000_00000000_00);
  end

  initial begin
    wait (clk_released);
    wait (cycle >= release_cycle + PING_CYCLE);
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      ping_valid = 1'b1;
      ping_data  = 32'(lane);
      while (ping_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    ping_valid = 1'b0;
    ping_data  = '0;
  end

  // The settling register has no reset. en is low through every reset and
  // clk runs, so it must be set, and the next pair dropped, when rst_n is
  // released.
  int unsigned settling_checks = 0;
  int unsigned settling_faults = 0;

  task automatic check_settling(string when);
    settling_checks++;
    if (`RESET_X_SETTLING !== 1'b1) begin
      settling_faults++;
      $display("[%t] SETTLING %b %s, 1 expected", $realtime, `RESET_X_SETTLING, when);
    end
  endtask

  always @(posedge clk_released) begin
    check_settling("when rst_n was released");
  end

  // scan_mode holds the enabled converter off, and lets it on again
  int unsigned mode_checks = 0;
  int unsigned mode_faults = 0;

  task automatic check_en(logic expected, string when);
    @(negedge clk);
    mode_checks++;
    if (dut.u_conv.en !== expected) begin
      mode_faults++;
      $display("[%t] EN u_conv.en = %b %s, %b expected", $realtime, dut.u_conv.en, when, expected);
    end
  endtask

  task automatic check_scan_hold();
    check_en(1'b1, "before scan_mode rose, with the converter enabled");
    scan_mode = 1'b1;
    repeat (8) check_en(1'b0, "with scan_mode high");
    check_settling("after eight cycles of scan_mode");
    scan_mode = 1'b0;
    check_en(1'b1, "after scan_mode fell");
  endtask

  // rst_n again at its minimum length, with the converter enabled and pairs
  // arriving. en must fall by the second clk edge.
  task automatic check_second_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    repeat (RESET_CYCLES - 2) check_en(1'b0, "in the second rst_n");
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%t] rst_n released again at clk cycle %0d", $realtime, cycle);
    check_settling("when rst_n was released the second time");
  endtask

  // verdict
  initial begin
    wait (clk_released);
    wait ((range_words >= 1 && ring_bytes >= 16) || cycle >= release_cycle + LIMIT_CYCLES);
    repeat (64) @(posedge clk);
    check_scan_hold();
    repeat (64) @(posedge clk);
    check_second_reset();
    repeat (64) @(posedge clk);
    $display("reset-x aphid_ssp: %0d samples, %0d unknown, %0d range words, %0d ring bytes",
             samples, unknowns, range_words, ring_bytes);
    $display("reset-x aphid_ssp: u_conv.en sampled %0d times before the enable, %0d not low",
             en_checks, en_faults);
    if (unknowns != 0) begin
      $error("reset-x aphid_ssp: %0d unknown control or data samples after reset", unknowns);
    end
    if (en_faults != 0 || en_checks == 0) begin
      $error("reset-x aphid_ssp: u_conv.en was not low from the third clk edge of the reset");
    end
    $display("reset-x aphid_ssp: u_conv.en sampled %0d times around a scan_mode pulse and in a second rst_n, %0d wrong",
             mode_checks, mode_faults);
    if (mode_faults != 0 || mode_checks == 0) begin
      $error("reset-x aphid_ssp: scan_mode or rst_n did not hold u_conv.en low, or scan_mode did not let it go");
    end
    $display("reset-x aphid_ssp: settling register set at %0d of %0d checks after a reset or scan_mode",
             settling_checks - settling_faults, settling_checks);
    if (settling_faults != 0 || settling_checks < 3) begin
      $error("reset-x aphid_ssp: the settling register was not set after every reset and scan_mode");
    end
    if (range_words < 1 || ring_bytes < 16) begin
      $error("reset-x aphid_ssp: range_data or ring_out_data was never valid, so it went unchecked");
    end
    if (unknowns == 0 && en_faults == 0 && en_checks != 0 && mode_faults == 0 && mode_checks != 0
        && settling_faults == 0 && settling_checks >= 3 && range_words >= 1 && ring_bytes >= 16) begin
      $display("reset-x aphid_ssp: PASS");
    end
    $finish;
  end

endmodule
