// the settling register in a netlist of the top, by the name of the net
// that its output drives
`define RESET_X_SETTLING (dut.\u_conv_if.settling )
