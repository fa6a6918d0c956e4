module lane_cmac (
  input  logic               term_clk,
  input  logic               accumulate_clk,
  input  logic               first,
  input  logic signed [29:0] start,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [5:0]  tap_i,
  input  logic signed [5:0]  tap_q,
  output logic signed [29:0] acc_i,
  output logic signed [29:0] acc_q
);

  // The complex product's two terms, each a sum of two real products, are
  // registered, so that the accumulate stage adds two operands. A real
  // product lies within -65,504 and 65,536, so a term needs 19 bits and
  // the imaginary one, whose two products can both be 65,536, 20.
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;
  logic signed [29:0] base_i;
  logic signed [29:0] base_q;

  // multiply stage
  always_ff @(posedge term_clk) begin
    term_i <= 20'(tap_i) * 20'(sample_i) - 20'(tap_q) * 20'(sample_q);
    term_q <= 20'(tap_i) * 20'(sample_q) + 20'(tap_q) * 20'(sample_i);
  end

  // accumulate stage, loaded with the start value at the first tap of a
  // frame
  assign base_i = first ? start : acc_i;
  assign base_q = first ? start : acc_q;

  always_ff @(posedge accumulate_clk) begin
    acc_i <= base_i + 30'(term_i);
    acc_q <= base_q + 30'(term_q);
  end

endmodule
