set period 7.692
set ring_period 40.0
set setup_uncertainty 0.26
set hold_uncertainty 0.05
set scan_budget 10.0

# clk
create_clock -name clk -period $period [get_ports clk]

# The converter clock is generated on the buffer that drives the macro's clk
# pin, found from that pin, because the tree builder fails on a generated
# clock at the divider register's own output.
set conv_clk_net [get_nets -of_objects [get_pins u_conv/clk]]
set conv_clk_source [get_pins -of_objects $conv_clk_net -filter "direction == output"]
create_generated_clock -name conv_clk -source [get_ports clk] -divide_by 2 $conv_clk_source

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Functional mode holds the scan controls low, so every flop takes its
# functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The lanes pass scan enable and mode through buffers that their timing
# views give as arcs without a function, so the constants stop at each lane.
# They are set again where the lanes hand them on.
set_case_analysis 0 [get_pins u_lane*/scan_en_out]
set_case_analysis 0 [get_pins u_lane*/scan_mode_out]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ping events, north edge
set_input_delay {*}$outside -max 3.9 [get_ports {ping_data* ping_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {ping_data* ping_valid}]
set_output_delay {*}$outside -max 4.35 [get_ports ping_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ping_ready]

# range lines, south edge
set_output_delay {*}$outside -max 4.35 [get_ports {range_data* range_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {range_data* range_valid}]
set_input_delay {*}$outside -max 3.9 [get_ports range_ready]
set_input_delay {*}$outside -min 0.0 [get_ports range_ready]

# register ring, east edge
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# scan chains, four on clk and one on ring_clk
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in\[*\]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in\[*\]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out\[*\]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out\[*\]]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports scan_in_ring]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in_ring]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports scan_out_ring]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out_ring]

# The scan ports carry chain data only while scan_en is high, which this
# mode never has. The shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Both resets are asserted asynchronously and released through
# synchronizers. The bound keeps their wires within one cycle.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Every path between clk and ring_clk passes a synchronizer or reads FIFO
# storage under a synchronized pointer. The bound keeps Gray-coded bits
# within one clk cycle of each other, and hold has no meaning between the
# unrelated clocks.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
