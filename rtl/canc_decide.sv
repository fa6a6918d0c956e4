module canc_decide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        residual_load,
  input  logic [1:0]  residual_lane,
  input  logic [39:0] residual_value,
  input  logic        correction_load,
  input  logic [3:0]  correction_index,
  input  logic [43:0] correction_value,
  input  logic [1:0]  evaluate_lane,
  input  logic        evaluate_forced,
  input  logic [2:0]  evaluate_outcome,
  input  logic        commit,
  input  logic [1:0]  commit_lane,
  input  logic [87:0] threshold,
  input  logic [2:0]  operand_select,
  output logic [39:0] operand,
  output logic [3:0]  amplitude_set
);

  // correction slots: 0-2 C(0->1..3), 3-4 C(1->2), C(1->3) with lane 0 clear,
  // 5-6 the same with lane 0 detected, 7-10 C(2->3) for the four outcomes of lanes 0 and 1
  logic [39:0] residual [4];
  logic [3:0]  residual_clk;
  logic [43:0] correction [11];
  logic [10:0] correction_clk;
  logic [2:0]  outcome;
  logic [43:0] term_first;
  logic [43:0] term_second;
  logic [43:0] term_third;
  logic        use_first;
  logic        use_second;
  logic        use_third;
  logic [39:0] current;
  logic [23:0] difference_i;
  logic [23:0] difference_q;
  logic [47:0] difference;
  logic [39:0] value;
  logic [20:0] envelope;
  logic        decision;
  logic [2:0]  detect;

  // each slot is written once a frame, so it gets a clock gate instead of a load enable
  for (genvar slot = 0; slot < 11; slot++) begin : g_correction
    logic [43:0] stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((correction_load & (correction_index == slot)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (correction_clk[slot])
    );

    always_ff @(posedge correction_clk[slot]) begin
      stored <= correction_value;
    end

    assign correction[slot] = stored;
  end

  // stage one: select the corrections of the earlier outcomes and subtract
  assign outcome = evaluate_forced ? evaluate_outcome : detect;
  assign current = residual[evaluate_lane];
  assign term_first = correction[(evaluate_lane == 2'd1) ? 0 : (evaluate_lane == 2'd2) ? 1 : 2];
  assign term_second = correction[(evaluate_lane == 2'd2) ? (outcome[0] ? 5 : 3) : (outcome[0] ? 6 : 4)];
  assign term_third = correction[7 + {2'd0, outcome[1], outcome[0]}];
  assign use_first = outcome[0] & (evaluate_lane != 2'd0);
  assign use_second = outcome[1] & evaluate_lane[1];
  assign use_third = outcome[2] & (evaluate_lane == 2'd3);

  assign difference_i = {{4{current[19]}}, current[19:0]}
                      - (use_first ? {{2{term_first[21]}}, term_first[21:0]} : 24'd0)
                      - (use_second ? {{2{term_second[21]}}, term_second[21:0]} : 24'd0)
                      - (use_third ? {{2{term_third[21]}}, term_third[21:0]} : 24'd0);
  assign difference_q = {{4{current[39]}}, current[39:20]}
                      - (use_first ? {{2{term_first[43]}}, term_first[43:22]} : 24'd0)
                      - (use_second ? {{2{term_second[43]}}, term_second[43:22]} : 24'd0)
                      - (use_third ? {{2{term_third[43]}}, term_third[43:22]} : 24'd0);

  always_ff @(posedge clk) begin
    difference <= {difference_q, difference_i};
  end

  // stage two: saturate, envelope and compare
  canc_saturate u_saturate_i (
    .value     (difference[23:0]),
    .saturated (value[19:0])
  );

  canc_saturate u_saturate_q (
    .value     (difference[47:24]),
    .saturated (value[39:20])
  );

  canc_envelope u_envelope (
    .value    (value),
    .envelope (envelope)
  );

  assign decision = run & ({1'b0, envelope} > threshold[22*commit_lane +: 22]);

  for (genvar lane = 0; lane < 4; lane++) begin : g_residual
    logic [39:0] stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((residual_load & (residual_lane == lane)) | (commit & (commit_lane == lane)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (residual_clk[lane])
    );

    always_ff @(posedge residual_clk[lane]) begin
      if (residual_load) begin
        stored <= residual_value;
      end else begin
        stored <= decision ? value : 40'd0;
      end
    end

    assign residual[lane] = stored;
    assign amplitude_set[lane] = |stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect <= '0;
    end else if (commit && commit_lane != 2'd3) begin
      detect[commit_lane] <= decision;
    end
  end

  assign operand = operand_select[2] ? value : residual[operand_select[1:0]];

endmodule
