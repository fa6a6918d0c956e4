set period 7.692
set setup_uncertainty 0.26

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets are one set for all four lane instances. A registered port
# gets 65% of the period outside the lane (5.000 ns), which leaves 2.432 ns
# inside after uncertainty, and 2.568 ns between the output pin of one lane
# and the input pin of the next. The sample bus reaches the pins of u_lane3
# after three feedthroughs, and the top's flat timing holds that arrival to
# the same 5.000 ns at the slow corner.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.65 * $period}]

# registered at the pin
set captured [get_ports {rst_in_n lane_id* cfgw_in_* cfge_in_* rese_in_* resw_in_* scan_in*}]
set launched [get_ports {rst_out_n cfgw_out_* cfge_out_* rese_out_* resw_out_* scan_out*}]
set_input_delay {*}$outside -max $port_budget $captured
set_input_delay {*}$outside -min 0.0 $captured
set_output_delay {*}$outside -max $port_budget $launched
set_output_delay {*}$outside -min 0.0 $launched

# The sample bus, scan enable and scan mode are read inside the lane and also
# passed on unregistered. Their output delay leaves exactly 0.8 ns from pin
# to pin after the input budget, which keeps the chain of lanes within one
# cycle.
set feedthrough_budget 0.8
set passed_in [get_ports {smp_in_* scan_en_in scan_mode_in}]
set passed_out [get_ports {smp_out_* scan_en_out scan_mode_out}]
set_input_delay {*}$outside -max $port_budget $passed_in
set_input_delay {*}$outside -min 0.0 $passed_in
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $port_budget - $feedthrough_budget}] $passed_out
set_output_delay {*}$outside -min 0.0 $passed_out

# The clock spine only passes through the lane and carries no data, so it has
# no port budget. Its buffers are held to the same 0.8 ns as the other
# feedthroughs.
set_max_delay $feedthrough_budget -from [get_ports clk_thru_in] -to [get_ports clk_thru_out]
