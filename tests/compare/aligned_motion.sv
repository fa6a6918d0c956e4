`timescale 1ns/1ps

// Release 2.1's motion stage with as many register stages on the range
// output as the latency table gives for range. A stage takes a word when it
// is empty or passes its own word on in the same cycle, so the stream keeps
// its rate while range_ready stays high.
module r21_motion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        env_valid,
  input  logic [63:0] env_data,
  input  logic [31:0] ping_data,
  input  logic        ping_valid,
  output logic        ping_ready,
  output logic [63:0] range_data,
  output logic        range_valid,
  input  logic        range_ready,
  input  logic [9:0]  line_len,
  input  logic [43:0] delay,
  output logic [15:0] dropped_lines,
  output logic [15:0] frame_index
);

  localparam int LONGEST = compare_pkg::LONGEST_LATENCY;

  int unsigned cycles;

  initial begin
    cycles = compare_pkg::latency("range");
  end

  logic        inner_valid;
  logic [63:0] inner_data;
  logic        inner_ready;
  logic        stage_valid [1:LONGEST];
  logic [63:0] stage_data [1:LONGEST];
  logic        stage_ready [1:LONGEST];

  always_comb begin
    for (int stage = LONGEST; stage >= 1; stage--) begin
      stage_ready[stage] = !stage_valid[stage]
                         || (stage >= cycles ? range_ready : stage_ready[stage + 1]);
    end
    inner_ready = cycles == 0 ? range_ready : stage_ready[1];
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= LONGEST; stage++) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else if (stage_ready[stage]) begin
        stage_valid[stage] <= stage == 1 ? inner_valid : stage_valid[stage - 1];
        stage_data[stage]  <= stage == 1 ? inner_data : stage_data[stage - 1];
      end
    end
  end

  assign range_valid = cycles == 0 ? inner_valid : stage_valid[cycles];
  assign range_data  = cycles == 0 ? inner_data : stage_data[cycles];

  r21_motion_inner u_inner (
    .range_data  (inner_data),
    .range_valid (inner_valid),
    .range_ready (inner_ready),
    .*
  );

endmodule
