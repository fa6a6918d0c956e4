# One module of a level synthesized alone for the comparison with release
# 1.1. Only the clock is needed, since the netlist is used for equivalence.
create_clock -name clk -period 7.692 [get_ports clk]
