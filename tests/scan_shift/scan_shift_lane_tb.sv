`timescale 1ns/1ps

module scan_shift_lane_tb;

  logic        clk;
  logic        ring_clk;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic        stir;
  int unsigned feedthrough_faults = 0;

  // reset stays released
  logic        rst_in_n = 1'b1;

  `include "tests/harness/aphid_lane_harness.svh"

  scan_shift_driver #(
    .CHAINS (4),
    .LEVEL  ("aphid_lane")
  ) u_driver (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .stir         (stir),
    .bench_faults (feedthrough_faults)
  );

  // functional inputs, stirred while shifting
  always @(stir) begin
    smp_in_data   = $urandom;
    smp_in_valid  = 1'($urandom);
    smp_in_frame  = 1'($urandom);
    cfgw_in_data  = 8'($urandom);
    cfgw_in_valid = 1'($urandom);
    cfgw_in_sof   = 1'($urandom);
    cfge_in_data  = 8'($urandom);
    cfge_in_valid = 1'($urandom);
    cfge_in_sof   = 1'($urandom);
    rese_in_data  = 80'({$urandom, $urandom, $urandom});
    rese_in_valid = 1'($urandom);
    resw_in_data  = 80'({$urandom, $urandom, $urandom});
    resw_in_valid = 1'($urandom);
  end

  // Enable and mode pass through the lane with no register, so they follow
  // their inputs even with the clock stopped.
  always @(scan_en or scan_mode) begin
    #1.0;
    if (scan_en_out !== scan_en || scan_mode_out !== scan_mode) begin
      feedthrough_faults++;
      $display("[%t] scan-shift aphid_lane: scan_en_out %b, scan_mode_out %b after inputs %b, %b",
               $realtime, scan_en_out, scan_mode_out, scan_en, scan_mode);
    end
  end

endmodule
