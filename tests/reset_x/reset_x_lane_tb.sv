`timescale 1ns/1ps

module reset_x_lane_tb;

  localparam int CHAIN_CYCLE = 100;
  localparam int RING_CYCLE = 120;
  localparam int START_CYCLE = 640;
  localparam int PAIR_CYCLES = 16;
  localparam int LIMIT_CYCLES = 4000;

  `include "tests/reset_x/reset_x_common.svh"

  logic        rst_in_n = 1'b0;

  // scan off
  logic [3:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  `include "tests/harness/aphid_lane_harness.svh"

  // reset at the minimum length of rst_n, which reaches a lane as a synchronous relay
  bit          released = 1'b0;
  int unsigned release_cycle = 0;

  initial begin
    int unsigned strap;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("lane_id=%d", strap)) begin
      lane_id = 2'(strap);
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_in_n = 1'b1;
    released = 1'b1;
    release_cycle = cycle;
    $display("[%t] rst_in_n released at clk cycle %0d, lane_id %0d", $realtime, cycle, lane_id);
  end

  // unknown values, and the outputs seen valid
  int unsigned west_bytes = 0;
  int unsigned east_bytes = 0;
  int unsigned east_results = 0;
  int unsigned west_results = 0;

  function automatic void sample(string name, logic [79:0] value, bit known);
    if (count_sample(known)) begin
      $display("[%t] UNKNOWN %s = %h at clk cycle %0d", $realtime, name, value, cycle);
    end
  endfunction

  always @(negedge clk) begin
    if (released) begin
      sample("rst_out_n", 80'(rst_out_n), !$isunknown(rst_out_n));
      sample("cfgw_out_valid", 80'(cfgw_out_valid), !$isunknown(cfgw_out_valid));
      sample("cfge_out_valid", 80'(cfge_out_valid), !$isunknown(cfge_out_valid));
      sample("rese_out_valid", 80'(rese_out_valid), !$isunknown(rese_out_valid));
      sample("resw_out_valid", 80'(resw_out_valid), !$isunknown(resw_out_valid));
      if (cfgw_out_valid === 1'b1) begin
        sample("cfgw_out_data", 80'({cfgw_out_sof, cfgw_out_data}),
               !$isunknown({cfgw_out_sof, cfgw_out_data}));
        west_bytes++;
      end
      if (cfge_out_valid === 1'b1) begin
        sample("cfge_out_data", 80'({cfge_out_sof, cfge_out_data}),
               !$isunknown({cfge_out_sof, cfge_out_data}));
        east_bytes++;
      end
      if (rese_out_valid === 1'b1) begin
        sample("rese_out_data", rese_out_data, !$isunknown(rese_out_data));
        east_results++;
      end
      if (resw_out_valid === 1'b1) begin
        sample("resw_out_data", resw_out_data, !$isunknown(resw_out_data));
        west_results++;
      end
    end
  end

  // traffic, so that the data outputs are seen while valid
  initial begin
    wait (released);
    wait (cycle >= release_cycle + CHAIN_CYCLE);
    @(negedge clk);
    rese_in_valid = 1'b1;
    rese_in_data  = 80'h1234_5678_9abc_def0_1357;
    resw_in_valid = 1'b1;
    resw_in_data  = 80'h0246_8ace_1357_9bdf_2468;
    @(negedge clk);
    rese_in_valid = 1'b0;
    resw_in_valid = 1'b0;
  end

  // a read of the lane's INFO register on the west leg, and the same bytes on the east leg
  initial begin
    logic [63:0] frame;
    wait (released);
    wait (cycle >= release_cycle + RING_CYCLE);
    frame = {5'b0, 3'(4 + lane_id), 16'h0005, 32'h0, 8'h00};
    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      cfgw_in_valid = 1'b1;
      cfgw_in_sof   = index == 0;
      cfgw_in_data  = frame[63 - 8 * index -: 8];
      cfge_in_valid = 1'b1;
      cfge_in_sof   = index == 0;
      cfge_in_data  = frame[63 - 8 * index -: 8];
      @(negedge clk);
      cfgw_in_valid = 1'b0;
      cfge_in_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
  end

  // sample pairs as the converter interface sends them, with a frame mark every 32 pairs
  initial begin
    wait (released);
    wait (cycle >= release_cycle + START_CYCLE);
    for (int pair = 0; cycle < release_cycle + LIMIT_CYCLES; pair++) begin
      @(negedge clk);
      smp_in_valid = 1'b1;
      smp_in_frame = pair % 32 == 0;
      smp_in_data  = {16'(3 * pair), 16'(-5 * pair)};
      @(negedge clk);
      smp_in_valid = 1'b0;
      smp_in_frame = 1'b0;
      repeat (PAIR_CYCLES - 2) @(negedge clk);
    end
  end

  // verdict
  bit own_result_seen;

  initial begin
    wait (released);
    wait ((west_bytes >= 8 && east_bytes >= 8 && east_results + west_results >= 3)
          || cycle >= release_cycle + LIMIT_CYCLES);
    repeat (16) @(posedge clk);
    own_result_seen = east_results + west_results >= 3;
    $display("reset-x aphid_lane: %0d samples, %0d unknown, %0d+%0d ring bytes, %0d+%0d results",
             samples, unknowns, west_bytes, east_bytes, east_results, west_results);
    if (unknowns != 0) begin
      $error("reset-x aphid_lane: %0d unknown control or data samples after reset", unknowns);
    end
    if (west_bytes < 8 || east_bytes < 8 || !own_result_seen) begin
      $error("reset-x aphid_lane: a data output was never valid, so it went unchecked");
    end
    if (unknowns == 0 && west_bytes >= 8 && east_bytes >= 8 && own_result_seen) begin
      $display("reset-x aphid_lane: PASS");
    end
    $finish;
  end

endmodule
