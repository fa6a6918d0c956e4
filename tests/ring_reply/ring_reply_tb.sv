`timescale 1ns/1ps

module ring_reply_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 700;

  // TH_0 of the centre node, read and written over the ring
  localparam logic [15:0] TH_ADDRESS = 16'h0010;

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
  `include "tests/harness/aphid_ssp_ring.svh"

  function automatic logic [63:0] th_frame(bit write, logic [31:0] data, logic [7:0] status);
    return ring_frame(write, 3'd0, TH_ADDRESS, data, status);
  endfunction

  // one transfer and its expected reply
  int unsigned checks = 0;
  int unsigned faults = 0;

  task automatic check_reply(logic [63:0] answer, logic [63:0] expected, string what);
    checks++;
    if (answer !== expected) begin
      faults++;
      $display("[%t] REPLY %s is %h, %h expected", $realtime, what, answer, expected);
    end
  endtask

  task automatic write_th(logic [31:0] value);
    logic [63:0] answer;
    transfer(th_frame(1'b1, value, 8'h00), answer);
    check_reply(answer, th_frame(1'b1, value, 8'h01), $sformatf("to the write of TH_0 = %h", value));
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
    logic [63:0] answer;
    repeat (SETTLE_CYCLES) @(negedge clk);
    write_th(value);
    seen = cut_replies;
    fork
      transfer(th_frame(1'b0, 32'hFFFF_FFFF, 8'h00), answer);
      begin
        wait (run_length == at_byte);
        @(posedge clk);
        $display("[%t] rst_n asserted after byte %0d of the reply, clk cycle %0d, ring_clk cycle %0d",
                 $realtime, at_byte, cycle, ring_cycle);
        reset_clk();
      end
    join
    check_reply(answer, th_frame(1'b0, value, 8'h01),
                $sformatf("to the read of TH_0, rst_n from byte %0d", at_byte));
    checks++;
    if (cut_replies != seen) begin
      faults++;
      $display("[%t] RESET rst_n from byte %0d of the reply cut it", $realtime, at_byte);
    end
  endtask

  // ring_rst_n alone leaves the registers behind clk as they were
  task automatic registers_across_ring_reset(logic [31:0] value);
    logic [63:0] answer;
    repeat (SETTLE_CYCLES) @(negedge clk);
    write_th(value);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    transfer(th_frame(1'b0, 32'hFFFF_FFFF, 8'h00), answer);
    check_reply(answer, th_frame(1'b0, value, 8'h01), "to the read of TH_0 after ring_rst_n alone");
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
