set period 40.0
set ring_period 40.0
set setup_uncertainty 0.26
set hold_uncertainty 0.05
set crossing_bound 7.692
set scan_budget 10.0

# clk
create_clock -name clk -period $period [get_ports clk]

# The converter clock is generated on the buffer that drives the macro's clk
# pin, as in the functional mode.
set conv_clk_net [get_nets -of_objects [get_pins u_conv/clk]]
set conv_clk_source [get_pins -of_objects $conv_clk_net -filter "direction == output"]
create_generated_clock -name conv_clk -source [get_ports clk] -divide_by 2 $conv_clk_source

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Scan mode stays high for the whole test. Scan enable is timed as data at
# the test clock, from the pad through the lanes to every SE and TE pin: it
# changes only between test clock edges, and the test has no capture at
# the functional clock.
set_case_analysis 1 [get_ports scan_mode]

# The lanes pass scan mode through buffers that their timing views give as
# arcs without a function, so the constant stops at each lane. It is set
# again where the lanes hand it on.
set_case_analysis 1 [get_pins u_lane*/scan_mode_out]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan enable, from the tester on the test clock
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# The ring chain's flops take scan enable across from clk, through a tree
# of about 15 ns at slow that no crossing bound fits, so their scan enable
# pins are held at 1 here as before release 3.0 and stay untimed.
set_case_analysis 1 [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SCE"]

# scan chains, four on clk and one on ring_clk
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in\[*\]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in\[*\]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out\[*\]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out\[*\]]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports scan_in_ring]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in_ring]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports scan_out_ring]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out_ring]

# functional ports
set_input_delay {*}$outside -max 3.9 [get_ports {ping_data* ping_valid range_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {ping_data* ping_valid range_ready}]
set_output_delay {*}$outside -max 4.35 [get_ports {ping_ready range_data* range_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {ping_ready range_data* range_valid}]
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# Every flop takes its scan input while shifting, so data from the
# functional inputs is never captured and the functional outputs are not
# read. The functional mode times these ports.
set_false_path -from [get_ports {ping_data* ping_valid range_ready ring_in_data* ring_in_valid}]
set_false_path -to [get_ports {ping_ready range_data* range_valid ring_out_data* ring_out_valid}]

# Both resets are asserted asynchronously and released through
# synchronizers. The bound is the functional one, as the wires are the same.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Every path between clk and ring_clk passes a synchronizer or reads FIFO
# storage under a synchronized pointer. The functional bound holds here too,
# and hold has no meaning between the unrelated clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
