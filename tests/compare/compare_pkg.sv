`timescale 1ns/1ps

package compare_pkg;

  // mismatches reported in full; later ones are only counted
  localparam int unsigned REPORTED = 20;

  int unsigned mismatches = 0;

  // The design's converter is the bench's macro model, and the reference's
  // converter is a mirror of it, since two models would both take pairs from
  // the bench's feed. The mirror passes on the model's outputs, and the pins
  // that each copy drives are compared as outputs.
  logic [15:0] design_dout_port;
  logic [15:0] design_dout_stbd;
  logic        design_dvalid;
  logic [3:0]  design_analog;
  logic        design_conv_clk;
  logic        design_conv_en;
  logic [1:0]  design_conv_gain;
  logic [3:0]  reference_analog;
  logic        reference_conv_clk;
  logic        reference_conv_en;
  logic [1:0]  reference_conv_gain;

  function automatic void compare(string port, logic [127:0] value, logic [127:0] reference_value);
    if (value !== reference_value) begin
      mismatches++;
      if (mismatches <= REPORTED) begin
        $error("[%0t] COMPARE MISMATCH %s: rtl %0h, release 1.1 %0h", $time, port, value, reference_value);
      end
    end
  endfunction

  // A result chain's data is defined only with its valid (specification,
  // section Result chains), and release 2.0 holds the last word between
  // words where release 1.1 passed on whatever the chain carried.
  function automatic void compare_with_valid(string port, logic valid, logic reference_valid,
                                             logic [127:0] value, logic [127:0] reference_value);
    if (valid !== 1'b0 || reference_valid !== 1'b0) begin
      compare(port, value, reference_value);
    end
  endfunction

endpackage
