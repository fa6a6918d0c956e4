`timescale 1ns/1ps

module ring_reply_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 700;
  localparam int REPLY_LIMIT_CYCLES = 4000;
  localparam real RING_PERIOD_NS = 40.0;

  // TH_0 of the centre node, read and written over the ring
  localparam logic [15:0] TH_ADDRESS = 16'h0010;

  real period_ns = 8.695;

  logic        clk = 1'b0;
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

  // clocks
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      ring_cycle++;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // frames in, bytes 0 to 7 from the most significant
  task automatic send_frame(logic [63:0] frame);
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[63 - 8 * index -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  function automatic logic [63:0] th_frame(bit write, logic [31:0] data, logic [7:0] status);
    return {write, 7'd0, TH_ADDRESS, data[7:0], data[15:8], data[23:16], data[31:24], status};
  endfunction

  // Replies out. A run of valid bytes must be a whole frame; the bytes of the
  // latest whole one are kept for the checks below.
  logic [63:0] reply = '0;
  logic [63:0] run_bytes = '0;
  int unsigned run_length = 0;
  int unsigned replies = 0;
  int unsigned cut_replies = 0;
  int unsigned reply_byte = 0;
  bit          replying = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      run_bytes = {run_bytes[55:0], ring_out_data};
      run_length++;
      reply_byte = run_length;
      replying = 1'b1;
    end else begin
      if (ring_out_valid !== 1'b0) begin
        cut_replies++;
        $display("[%t] ring_out_valid is %b", $realtime, ring_out_valid);
      end
      if (run_length == 8) begin
        reply = run_bytes;
        replies++;
      end else if (run_length != 0) begin
        cut_replies++;
        $display("[%t] CUT reply of %0d bytes on ring_out: %h", $realtime, run_length,
                 run_bytes);
      end
      run_length = 0;
      replying = 1'b0;
    end
  end

  // waits for the next whole reply and checks it
  int unsigned checks = 0;
  int unsigned faults = 0;

  task automatic expect_reply(logic [63:0] expected, string what);
    int unsigned seen;
    int unsigned start;
    seen = replies;
    start = cycle;
    wait (replies != seen || cycle >= start + REPLY_LIMIT_CYCLES);
    checks++;
    if (replies == seen) begin
      faults++;
      $display("[%t] NO REPLY %s within %0d clk cycles", $realtime, what, REPLY_LIMIT_CYCLES);
    end else if (reply !== expected) begin
      faults++;
      $display("[%t] REPLY %s is %h, %h expected", $realtime, what, reply, expected);
    end
  endtask

  task automatic reset_clk();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // rst_n alone, started in the clk cycle after byte `at_byte` of the reply
  // appears on ring_out: the reply must still leave whole
  task automatic reply_across_reset(int unsigned at_byte, logic [31:0] value);
    int unsigned seen;
    repeat (SETTLE_CYCLES) @(negedge clk);
    send_frame(th_frame(1'b1, value, 8'h00));
    expect_reply(th_frame(1'b1, value, 8'h01), $sformatf("to the write of TH_0 = %h", value));
    seen = cut_replies;
    fork
      send_frame(th_frame(1'b0, 32'hFFFF_FFFF, 8'h00));
      expect_reply(th_frame(1'b0, value, 8'h01),
                   $sformatf("to the read of TH_0, rst_n from byte %0d", at_byte));
      begin
        wait (replying && reply_byte == at_byte);
        @(posedge clk);
        $display("[%t] rst_n asserted after byte %0d of the reply, clk cycle %0d, ring_clk cycle %0d",
                 $realtime, at_byte, cycle, ring_cycle);
        reset_clk();
      end
    join
    checks++;
    if (cut_replies != seen) begin
      faults++;
      $display("[%t] RESET rst_n from byte %0d of the reply cut it", $realtime, at_byte);
    end
  endtask

  // ring_rst_n alone leaves the registers behind clk as they were
  task automatic registers_across_ring_reset(logic [31:0] value);
    repeat (SETTLE_CYCLES) @(negedge clk);
    send_frame(th_frame(1'b1, value, 8'h00));
    expect_reply(th_frame(1'b1, value, 8'h01), $sformatf("to the write of TH_0 = %h", value));
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    send_frame(th_frame(1'b0, 32'hFFFF_FFFF, 8'h00));
    expect_reply(th_frame(1'b0, value, 8'h01), "to the read of TH_0 after ring_rst_n alone");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    for (int unsigned at_byte = 1; at_byte <= 8; at_byte++) begin
      reply_across_reset(at_byte, 32'h0015_A5C3 ^ 32'(at_byte << 4));
    end
    registers_across_ring_reset(32'h000E_3C96);
    $display("ring-reply aphid_ssp: %0d checks at %0.3f ns, %0d failed, %0d whole replies, %0d cut",
             checks, period_ns, faults, replies, cut_replies);
    if (faults != 0 || cut_replies != 0 || checks != 26) begin
      $error("ring-reply aphid_ssp: a reply was cut, missing or wrong");
    end else begin
      $display("ring-reply aphid_ssp: PASS");
    end
    $finish;
  end

endmodule
