`timescale 1ns/1ps

module r21_rx_converter (
  input  logic        ain_port_p,
  input  logic        ain_port_n,
  input  logic        ain_stbd_p,
  input  logic        ain_stbd_n,
  input  logic        clk,
  input  logic        en,
  input  logic [1:0]  gain,
  output logic [15:0] dout_port,
  output logic [15:0] dout_stbd,
  output logic        dvalid
);

  assign dout_port = compare_pkg::design_dout_port;
  assign dout_stbd = compare_pkg::design_dout_stbd;
  assign dvalid    = compare_pkg::design_dvalid;

  always_comb begin
    compare_pkg::reference_analog    = {ain_port_p, ain_port_n, ain_stbd_p, ain_stbd_n};
    compare_pkg::reference_conv_clk  = clk;
    compare_pkg::reference_conv_en   = en;
    compare_pkg::reference_conv_gain = gain;
  end

endmodule
