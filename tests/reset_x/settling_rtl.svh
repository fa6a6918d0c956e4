// the settling register of the converter interface in the RTL
`define RESET_X_SETTLING dut.u_conv_if.settling
