source flow/common.tcl
source flow/top/settings.tcl
source flow/backend.tcl
source flow/top/clocks.tcl
source $::env(NETS_OBJECTS)

read_top_views
read_db $::env(NETS_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $::env(NETS_SPEF)

set block [ord::get_db_block]
set report [open $::env(NETS_REPORT) w]

proc slack_through {net side corner} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $corner -group_path_count 1000]
    if {![llength $paths]} {
        return untimed
    }
    format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc slack_through_pin {pin side corner} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -scenes $corner -group_path_count 1000]
    if {![llength $paths]} {
        return untimed
    }
    format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc slack_to {pin side corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $corner]
    if {![llength $paths]} {
        return untimed
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

# clock arrival at every sink of the leaf, the spare flop among them once
# it is joined
set leaf [$block findNet $change_leaf]
foreach corner {slow fast} {
    set arrivals {}
    foreach pin [$leaf getITerms] {
        if {![$pin isInputSignal]} continue
        lappend arrivals [rise_arrival [pin_name $pin] $corner]
    }
    puts $report [format "%s_leaf_arrival_ns %.3f to %.3f, %d sinks" $corner \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    puts $report [format "%s_leaf_slew_ns %.3f" $corner \
        [tcl::mathfunc::max {*}[lmap pin [$leaf getITerms] { expr {[$pin isInputSignal] ? [rise_slew [pin_name $pin] $corner] : [continue]} }]]]
}

# worst setup and hold through each tapped net, and into the flop
foreach corner {slow fast} {
    foreach net $change_taps {
        puts $report [format "%s_%s setup %s hold %s" $corner $net [slack_through $net max $corner] [slack_through $net min $corner]]
    }
    puts $report [format "%s_%s/D setup %s hold %s" $corner $change_flop \
        [slack_to $change_flop/D max $corner] [slack_to $change_flop/D min $corner]]
    foreach pin $change_loads {
        puts $report [format "%s_%s setup %s hold %s" $corner $pin [slack_through_pin $pin max $corner] [slack_through_pin $pin min $corner]]
    }
}

# wiring of the nets that the change routes again, by layer
foreach name $change_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts $report "wire $name none"
        continue
    }
    with_output_to_variable text { report_wire_length -net [list $name] -detailed_route -verbose }
    set layers [regexp -all -inline -line {Layer (\S+):\s+([0-9.]+)um} $text]
    puts $report [format "wire %s %.2f um, %s" $name [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}] \
        [join [lmap {-> layer microns} $layers { string cat $layer " " $microns }] ", "]]
}
close $report
