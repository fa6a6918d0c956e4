`timescale 1ns/1ps

// Release 2.1's lane_link with the lane's own result delayed by the cycles
// that the latency table gives for lane_result, so that the reference's
// result chains and everything after them move as the design's do.
module r21_lane_link (
  input  logic        clk,
  input  logic        clk_thru_in,
  output logic        clk_thru_out,
  input  logic        rst_in_n,
  output logic        rst_out_n,
  output logic        rst_n,
  input  logic [1:0]  lane_id,
  output logic [1:0]  lane_id_strap,
  input  logic [31:0] smp_in_data,
  input  logic        smp_in_valid,
  input  logic        smp_in_frame,
  output logic [31:0] smp_out_data,
  output logic        smp_out_valid,
  output logic        smp_out_frame,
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
  input  logic        own_valid,
  input  logic [79:0] own_result,
  input  logic [3:0]  scan_in,
  input  logic        scan_en_in,
  input  logic        scan_mode_in,
  output logic [3:0]  scan_out,
  output logic        scan_en_out,
  output logic        scan_mode_out
);

  int unsigned cycles;

  initial begin
    cycles = compare_pkg::latency("lane_result");
  end

  // delay line, cleared by the lane's own reset
  localparam int LONGEST = compare_pkg::LONGEST_LATENCY;

  logic [LONGEST:1] valid_delay;
  logic [79:0]      result_delay [1:LONGEST];
  logic             aligned_valid;
  logic [79:0]      aligned_result;

  always_ff @(posedge clk) begin
    valid_delay     <= rst_n ? {valid_delay[LONGEST-1:1], own_valid} : '0;
    result_delay[1] <= own_result;
    for (int stage = 2; stage <= LONGEST; stage++) begin
      result_delay[stage] <= result_delay[stage - 1];
    end
  end

  assign aligned_valid  = cycles == 0 ? own_valid : valid_delay[cycles];
  assign aligned_result = cycles == 0 ? own_result : result_delay[cycles];

  r21_lane_link_inner u_inner (
    .own_valid  (aligned_valid),
    .own_result (aligned_result),
    .*
  );

endmodule
