`timescale 1ns/1ps

module scan_shift_top_tb;

  logic        clk;
  logic        ring_clk;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic        scan_in_ring;
  logic        stir;
  int unsigned en_faults = 0;
  int unsigned en_high = 0;
  int unsigned shift_cycles = 0;
  int unsigned en_low_cycles = 0;

  // resets stay released
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  logic        range_ready = 1'b0;

  `include "tests/harness/aphid_ssp_harness.svh"

  // chains 0 to 3 on clk, chain 4 on ring_clk
  scan_shift_driver #(
    .CHAINS (5),
    .LEVEL  ("aphid_ssp")
  ) u_driver (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      ({scan_in_ring, scan_in}),
    .scan_out     ({scan_out_ring, scan_out}),
    .stir         (stir),
    .bench_faults (en_faults)
  );

  // The converter's en pin must stay low while scan_mode is high, whatever
  // the chains hold.
  always @(dut.u_conv.en or posedge clk or negedge clk) begin
    if (scan_mode === 1'b1 && dut.u_conv.en !== 1'b0) begin
      en_faults++;
      if (dut.u_conv.en === 1'b1) begin
        en_high++;
      end
      if (en_faults <= 4 || (dut.u_conv.en === 1'b1 && en_high <= 4)) begin
        $display("[%t] scan-shift aphid_ssp en: u_conv.en = %b with scan_mode high", $realtime,
                 dut.u_conv.en);
      end
    end
  end

  always @(posedge clk) begin
    if (scan_mode === 1'b1) begin
      shift_cycles++;
      if (dut.u_conv.en === 1'b0) begin
        en_low_cycles++;
      end
    end
  end

  final begin
    $display("scan-shift aphid_ssp en: %0d samples not low with scan_mode high, %0d of them high",
             en_faults, en_high);
    $display("scan-shift aphid_ssp en: low in %0d of %0d clk cycles with scan_mode high",
             en_low_cycles, shift_cycles);
  end

  // functional inputs, stirred while shifting
  always @(stir) begin
    ping_data     = $urandom;
    ping_valid    = 1'($urandom);
    range_ready   = 1'($urandom);
    ring_in_data  = 8'($urandom);
    ring_in_valid = 1'($urandom);
  end

endmodule
