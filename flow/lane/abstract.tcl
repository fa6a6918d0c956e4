source flow/common.tcl
source flow/lane/settings.tcl

# one corner a session, so that each view carries its own corner's delays
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)

read_kit $corner $macros
read_db $build/$stage.odb
set_wire_values
read_sdc constraints/aphid_lane.views.sdc
set_input_transition [dict get $view_clock_slew $corner] [get_ports clk]
if {[info exists ::env(CLOCK_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}

# A routed stage comes with the parasitics extracted from its wires.
if {[file exists $build/$stage.spef]} {
    read_spef [corner_spef $build/$stage.spef $corner $build/views]
} else {
    estimate_parasitics -placement
}

set names [dict get $corners $corner]
write_timing_model -library_name aphid_lane_[dict get $names stdcell] $build/aphid_lane_[dict get $names stdcell].lib

# Register clock latency at the characterized slew, without derates. The
# view's max_clock_tree_path is the latest register, and the top balances
# on the mean, so the mean is handed on beside the view.
set latencies {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend latencies [get_property $pin arrival_max_rise]
}
set count [llength $latencies]
set channel [open $build/aphid_lane_clock_[dict get $names stdcell].txt w]
puts $channel [list corner $corner slew [dict get $view_clock_slew $corner] registers $count \
    least [tcl::mathfunc::min {*}$latencies] mean [expr {[tcl::mathop::+ {*}$latencies] / $count}] \
    most [tcl::mathfunc::max {*}$latencies]]
close $channel
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/aphid_lane.lef
    source flow/lane/lef_antenna.tcl
    add_antenna_figures $build/aphid_lane.lef [ord::get_db_block]
}
