# Sourced by flat_timing.tcl after its other reports, because it lifts the
# case analysis on scan enable and mode.

set clock_period [get_property [get_clocks clk] period]

# port groups, as the lane's functional constraints set them
set port_groups {
    registered_in    {rst_in_n lane_id* cfgw_in_* cfge_in_* rese_in_* resw_in_* scan_in*}
    registered_out   {rst_out_n cfgw_out_* cfge_out_* rese_out_* resw_out_* scan_out*}
    samples_in       {smp_in_*}
    samples_out      {smp_out_*}
    scan_control_in  {scan_en_in scan_mode_in}
    scan_control_out {scan_en_out scan_mode_out}
}

# budgets of each mode: for each port and direction the first entry whose
# name matches binds
set budget_entries {}
foreach mode {func shift} {
    dict set budget_entries $mode [split [string trim [exec python3 scripts/lane_budgets.py [input_file FLAT_BUDGETS] --mode $mode]] \n]
}

proc port_budget {port direction mode} {
    set key [expr {$direction eq "input" ? 1 : 2}]
    foreach entry [dict get $::budget_entries $mode] {
        if {[string match [lindex $entry 0] $port] && [llength [lindex $entry $key]] == 2} {
            return [lindex $entry $key]
        }
    }
    error "flat timing: no $mode budget for the lane port $port"
}

set lane_means [dict remove $clock_means top]

# Leaf pins inside the lane on the net of one of its ports, without the
# antenna diodes: the loads of an input, the driver of an output. Pins are
# named by the lane's port, since the lane's netlist names each port's net
# after the port.
proc boundary_pins {lane port direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$port]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::antenna_cell} continue
        lappend found $pin
    }
    return $found
}

# Input side: the latest (or earliest) arrival over all paths at the first
# leaf pins inside the lane, from the lane's mean. A port held constant or
# left open has none.
proc boundary_arrival {lane port direction side} {
    set arrivals {}
    foreach pin [boundary_pins $lane $port $direction] {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_${side}_$edge]
            if {![string match *INF* $arrival]} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        return {}
    }
    tcl::mathfunc::$side {*}$arrivals
}

proc input_outside {lane port side} {
    set arrival [boundary_arrival $lane $port input $side]
    if {$arrival eq ""} {
        return {}
    }
    expr {$arrival - [dict get $::lane_means $lane]}
}

# Output side: from the required time at the lane's driver of the port, the
# delay that the outside takes from the lane's mean, as an output delay
# counts it. Only paths that leave the lane at that driver and end at the
# first register beyond it are taken. A path on through a second lane's
# feedthrough belongs to that lane's own pins. Scan enable and mode reach
# every scan flop of the next lane, so their paths are searched per region
# to keep those beyond the next lane from crowding the list.
proc output_outside {lane port side} {
    set worst {}
    set searches {{}}
    if {[string match scan_*_out $port]} {
        set searches [lmap region [concat top [lsearch -all -inline -not -exact $::lanes $lane]] {
            list -to [expr {$region eq "top" ? $::top_cells : [dict get $::lane_cells $region]}]
        }]
    }
    foreach driver [boundary_pins $lane $port output] {
        set driver_name [get_full_name $driver]
        foreach search $searches {
            foreach path [reported_paths -through $driver {*}$search -path_delay $side -path_group clk \
                    -group_path_count 20 -endpoint_path_count 1] {
                lassign $path slack steps
                set exit [expr {[lsearch -exact -index 2 $steps $driver_name] + 1}]
                if {$exit == 0 || $exit >= [llength $steps] || [lindex $steps $exit 0] eq $lane} continue

                set beyond {}
                foreach step [lrange $steps $exit end] {
                    if {[lindex $beyond end] ne [lindex $step 0]} {
                        lappend beyond [lindex $step 0]
                    }
                }
                if {[llength [lsearch -all -not -exact $beyond top]] > 1
                    || ([llength $beyond] > 1 && [lindex $beyond end] eq "top")} continue

                set leaving [lindex $steps $exit-1 1]
                set mean [dict get $::lane_means $lane]
                if {$side eq "max"} {
                    set outside [expr {$mean + $::clock_period - $::setup_uncertainty - ($leaving + $slack)}]
                    if {$worst eq "" || $outside > $worst} {
                        set worst $outside
                    }
                } else {
                    set outside [expr {$mean + $::hold_uncertainty - ($leaving - $slack)}]
                    if {$worst eq "" || $outside < $worst} {
                        set worst $outside
                    }
                }
            }
        }
    }
    return $worst
}

# The sample bus passes through each lane. Its output delay only bounds the
# lane's own feedthrough, to what the period leaves after the input and
# output budgets (0.8 ns), while the bus's arrival at each lane is held to
# the input budget by the samples_in rows. Its out side is therefore the
# feedthrough in the instance, from the first cells behind smp_in_* to the
# driver of the matching smp_out_*, against that remainder.
proc feedthrough {lane port side} {
    set in_port [string map {smp_out_ smp_in_} $port]
    set entry [boundary_arrival $lane $in_port input $side]
    set exit [boundary_arrival $lane $port output $side]
    if {$entry eq "" || $exit eq ""} {
        return {}
    }
    expr {$exit - $entry}
}

proc feedthrough_budget {port mode} {
    set in_port [string map {smp_out_ smp_in_} $port]
    set remainder [expr {$::clock_period - $::setup_uncertainty - [lindex [port_budget $in_port input $mode] 1]
        - [lindex [port_budget $port output $mode] 1]}]
    list 0.0 [format %.3f $remainder]
}

# One row for each instance, group and side: the worst outside part, its
# port and budget, and the margin to it. The setup side must stay at or
# below the second budget figure, the hold side at or above the first.
proc measure_group {lane group patterns mode} {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $lane/ $pattern }]]
    set direction [expr {[string match *_in $group] ? "input" : "output"}]
    foreach side {max min} {
        set worst {}
        set timed 0
        foreach pin $pins {
            set port [string range [get_full_name $pin] [string length $lane/] end]
            set budget [port_budget $port $direction $mode]
            if {$group eq "samples_out"} {
                set budget [feedthrough_budget $port $mode]
                set outside [feedthrough $lane $port $side]
            } elseif {$direction eq "input"} {
                set outside [input_outside $lane $port $side]
            } else {
                set outside [output_outside $lane $port $side]
            }
            if {$outside eq ""} continue
            incr timed
            set margin [expr {$side eq "max" ? [lindex $budget 1] - $outside : $outside - [lindex $budget 0]}]
            if {$worst eq "" || $margin < [dict get $worst margin]} {
                set worst [dict create outside $outside margin $margin port $port \
                    budget [lindex $budget [expr {$side eq "max" ? 1 : 0}]]]
            }
        }
        set row [list $::corner $lane $group $side $mode $timed [llength $pins]]
        if {$worst eq ""} {
            lappend row none - - -
        } else {
            lappend row [format %.3f [dict get $worst outside]] [dict get $worst budget] \
                [format %.3f [dict get $worst margin]] [dict get $worst port]
            if {[dict get $worst margin] < 0} {
                set kind [expr {$side eq "max" ? "setup" : "hold"}]
                lappend ::failures "$lane $group $kind budget exceeded by [format %.3f [expr {-[dict get $worst margin]}]] ns at [dict get $worst port]"
            }
        }
        lappend ::budget_rows $row
    }
}

set budget_rows {}
foreach lane $lanes {
    foreach {group patterns} $port_groups {
        if {[string match scan_control_* $group]} continue
        measure_group $lane $group $patterns func
    }
}

# Scan enable and mode are held by case analysis in both modes, so no path
# crosses them. They are timed here with the case analysis lifted and the
# top's ports switching at the mean register clock arrival, so that their
# outside part is the top's wiring, the other lanes' feedthroughs and the
# scan enable trees. They switch only between shift and capture, at the
# shift clock, so they are held to the budgets of the shift mode. The
# outside part does not depend on the period.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins {u_lane*/scan_en_out u_lane*/scan_mode_out}]
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_en scan_mode}]
foreach lane $lanes {
    foreach group {scan_control_in scan_control_out} {
        measure_group $lane $group [dict get $port_groups $group] shift
    }
}

# per-corner table and the rows for the table of both corners
set table [open $out/${corner}_budgets.rpt w]
set layout "%-8s %-17s %-5s %-6s %-8s %8s %7s %8s  %s"
puts $table "outside part of each lane port group against its budget, in ns from the instance's"
puts $table "mean register clock arrival (setup: latest, at most the budget; hold: earliest, at least it);"
puts $table "samples_out: the feedthrough from smp_in to smp_out against what the budgets leave\n"
puts $table [format $layout instance group side mode ports outside budget margin "worst port"]
set misses 0
foreach row $budget_rows {
    lassign $row row_corner lane group side mode timed total outside budget margin port
    puts $table [format $layout $lane $group [expr {$side eq "max" ? "setup" : "hold"}] $mode $timed/$total \
        $outside $budget $margin $port]
    if {$margin ne "-" && $margin < 0} {
        incr misses
    }
}
puts $table "\nmean register clock arrival (ns): [join [lmap lane $lanes { format "%s %.3f" $lane [dict get $lane_means $lane] }] {, }]"
close $table

set rows [open $out/${corner}_budgets.txt w]
foreach row $budget_rows {
    puts $rows $row
}
close $rows

foreach group [dict keys $port_groups] {
    set timed [lmap row $budget_rows { if {[lindex $row 2] eq $group} { lindex $row 5 } else continue }]
    if {[tcl::mathop::+ {*}$timed] == 0} {
        lappend failures "no lane instance has a timed path through $group"
    }
}
figure budget_misses $misses "of [llength $budget_rows] rows, table in ${corner}_budgets.rpt"
