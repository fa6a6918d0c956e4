`timescale 1ns/1ps

module aphid_lane #(
  parameter int MACS_PER_SIDE = 2
) (
  input  logic        clk,
  input  logic        clk_thru_in,
  output logic        clk_thru_out,
  input  logic        rst_in_n,
  output logic        rst_out_n,
  input  logic [1:0]  lane_id,
  input  logic [31:0] smp_in_data,
  input  logic        smp_in_valid,
  input  logic        smp_in_frame,
  output logic [31:0] smp_out_data,
  output logic        smp_out_valid,
  output logic        smp_out_frame,
  input  logic [7:0]  cfgw_in_data,
  input  logic        cfgw_in_valid,
  input  logic        cfgw_in_sof,
  output logic [7:0]  cfgw_out_data,
  output logic        cfgw_out_valid,
  output logic        cfgw_out_sof,
  input  logic [7:0]  cfge_in_data,
  input  logic        cfge_in_valid,
  input  logic        cfge_in_sof,
  output logic [7:0]  cfge_out_data,
  output logic        cfge_out_valid,
  output logic        cfge_out_sof,
  input  logic [79:0] rese_in_data,
  input  logic        rese_in_valid,
  output logic [79:0] rese_out_data,
  output logic        rese_out_valid,
  input  logic [79:0] resw_in_data,
  input  logic        resw_in_valid,
  output logic [79:0] resw_out_data,
  output logic        resw_out_valid,
  input  logic [3:0]  scan_in,
  input  logic        scan_en_in,
  input  logic        scan_mode_in,
  output logic [3:0]  scan_out,
  output logic        scan_en_out,
  output logic        scan_mode_out
);

  // outputs of release 2.1
  logic        reference_clk_thru_out;
  logic        reference_rst_out_n;
  logic [31:0] reference_smp_out_data;
  logic        reference_smp_out_valid;
  logic        reference_smp_out_frame;
  logic [7:0]  reference_cfgw_out_data;
  logic        reference_cfgw_out_valid;
  logic        reference_cfgw_out_sof;
  logic [7:0]  reference_cfge_out_data;
  logic        reference_cfge_out_valid;
  logic        reference_cfge_out_sof;
  logic [79:0] reference_rese_out_data;
  logic        reference_rese_out_valid;
  logic [79:0] reference_resw_out_data;
  logic        reference_resw_out_valid;
  logic [3:0]  reference_scan_out;
  logic        reference_scan_en_out;
  logic        reference_scan_mode_out;

  r30_aphid_lane #(
    .MACS_PER_SIDE (MACS_PER_SIDE)
  ) u_design (.*);

  r21_aphid_lane #(
    .MACS_PER_SIDE (MACS_PER_SIDE)
  ) u_reference (
    .clk_thru_out   (reference_clk_thru_out),
    .rst_out_n      (reference_rst_out_n),
    .smp_out_data   (reference_smp_out_data),
    .smp_out_valid  (reference_smp_out_valid),
    .smp_out_frame  (reference_smp_out_frame),
    .cfgw_out_data  (reference_cfgw_out_data),
    .cfgw_out_valid (reference_cfgw_out_valid),
    .cfgw_out_sof   (reference_cfgw_out_sof),
    .cfge_out_data  (reference_cfge_out_data),
    .cfge_out_valid (reference_cfge_out_valid),
    .cfge_out_sof   (reference_cfge_out_sof),
    .rese_out_data  (reference_rese_out_data),
    .rese_out_valid (reference_rese_out_valid),
    .resw_out_data  (reference_resw_out_data),
    .resw_out_valid (reference_resw_out_valid),
    .scan_out       (reference_scan_out),
    .scan_en_out    (reference_scan_en_out),
    .scan_mode_out  (reference_scan_mode_out),
    .*
  );

  // Every output at both edges of clk, as it stood before the edge, so that
  // an output that changes with the edge itself compares without a race.
  int unsigned clk_cycles = 0;
  realtime     clk_rise = 0.0;
  realtime     clk_period = 0.0;

  always @(posedge clk or negedge clk) begin
    if (clk === 1'b1) begin
      if (clk_cycles > 0) begin
        clk_period = $realtime - clk_rise;
      end
      clk_rise = $realtime;
      clk_cycles++;
    end
    compare_pkg::compare("clk_thru_out", $sampled(clk_thru_out), $sampled(reference_clk_thru_out));
    compare_pkg::compare("rst_out_n", $sampled(rst_out_n), $sampled(reference_rst_out_n));
    compare_pkg::compare("smp_out_data", $sampled(smp_out_data), $sampled(reference_smp_out_data));
    compare_pkg::compare("smp_out_valid", $sampled(smp_out_valid), $sampled(reference_smp_out_valid));
    compare_pkg::compare("smp_out_frame", $sampled(smp_out_frame), $sampled(reference_smp_out_frame));
    compare_pkg::compare("cfgw_out_data", $sampled(cfgw_out_data), $sampled(reference_cfgw_out_data));
    compare_pkg::compare("cfgw_out_valid", $sampled(cfgw_out_valid), $sampled(reference_cfgw_out_valid));
    compare_pkg::compare("cfgw_out_sof", $sampled(cfgw_out_sof), $sampled(reference_cfgw_out_sof));
    compare_pkg::compare("cfge_out_data", $sampled(cfge_out_data), $sampled(reference_cfge_out_data));
    compare_pkg::compare("cfge_out_valid", $sampled(cfge_out_valid), $sampled(reference_cfge_out_valid));
    compare_pkg::compare("cfge_out_sof", $sampled(cfge_out_sof), $sampled(reference_cfge_out_sof));
    compare_pkg::compare_with_valid("rese_out_data", $sampled(rese_out_valid), $sampled(reference_rese_out_valid),
                                    $sampled(rese_out_data), $sampled(reference_rese_out_data));
    compare_pkg::compare("rese_out_valid", $sampled(rese_out_valid), $sampled(reference_rese_out_valid));
    compare_pkg::compare_with_valid("resw_out_data", $sampled(resw_out_valid), $sampled(reference_resw_out_valid),
                                    $sampled(resw_out_data), $sampled(reference_resw_out_data));
    compare_pkg::compare("resw_out_valid", $sampled(resw_out_valid), $sampled(reference_resw_out_valid));
    compare_pkg::compare("scan_out", $sampled(scan_out), $sampled(reference_scan_out));
    compare_pkg::compare("scan_en_out", $sampled(scan_en_out), $sampled(reference_scan_en_out));
    compare_pkg::compare("scan_mode_out", $sampled(scan_mode_out), $sampled(reference_scan_mode_out));
  end

  initial begin
    $display("COMPARE latency: lane_result %0d cycles", compare_pkg::latency("lane_result"));
  end

  final begin
    $display("COMPARE clk period %0.3f ns", clk_period);
    $display("COMPARE aphid_lane: %0d clk cycles, 0 ring_clk cycles, %0d mismatches", clk_cycles,
             compare_pkg::mismatches);
  end

endmodule
