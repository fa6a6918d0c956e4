# Timing views of the lane are written from the clock alone: no port budget,
# driver, load, uncertainty or derate, since the top applies its own.
create_clock -name clk -period 7.692 [get_ports clk]
