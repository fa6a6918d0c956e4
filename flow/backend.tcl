# both corners in one session, so that repair sees setup at slow and hold at fast
proc read_corners {corners macros} {
    define_corners {*}$corners
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [macro_lefs $macros] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [corner_libs $corner $macros] {
            read_liberty -corner $corner $lib
        }
    }
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "stitch: no port $name"
    }
    $port getNet
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Nearest-neighbour order from the chain's input pin, then 2-opt with both
# ends held, which takes out the long returns that the greedy order leaves.
# points maps each flop to its centre; the result is the flops in order.
proc chain_order {start end points} {
    set names [dict keys $points]
    set here $start
    set order {}
    while {[llength $names]} {
        lassign $here here_x here_y
        set best 0
        set best_distance Inf
        set index 0
        foreach name $names {
            lassign [dict get $points $name] x y
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set name [lindex $names $best]
        lappend order $name
        set here [dict get $points $name]
        set names [lreplace $names $best $best]
    }

    set xs [list [lindex $start 0]]
    set ys [list [lindex $start 1]]
    foreach name $order {
        lassign [dict get $points $name] x y
        lappend xs $x
        lappend ys $y
    }
    lappend xs [lindex $end 0]
    lappend ys [lindex $end 1]
    set last [expr {[llength $xs] - 1}]
    set passes 0
    set improved 1
    while {$improved && $passes < 50} {
        set improved 0
        incr passes
        for {set i 0} {$i < $last - 2} {incr i} {
            set ax [lindex $xs $i]
            set ay [lindex $ys $i]
            set bx [lindex $xs $i+1]
            set by [lindex $ys $i+1]
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs $j+1]
                set dy [lindex $ys $j+1]
                set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy)
                                - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 0} {
                    set xs [lreplace $xs $i+1 $j {*}[lreverse [lrange $xs $i+1 $j]]]
                    set ys [lreplace $ys $i+1 $j {*}[lreverse [lrange $ys $i+1 $j]]]
                    set order [lreplace $order $i $j-1 {*}[lreverse [lrange $order $i $j-1]]]
                    set bx $cx
                    set by $cy
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
    }
    return $order
}

# Every endpoint must be timed, the flops' scan inputs included. The
# endpoints given as expected are left out of the count.
proc require_timed_endpoints {file {expected {}}} {
    check_setup -verbose -unconstrained_endpoints > $file
    set report [open $file]
    set untimed {}
    foreach line [split [string trim [read $report]] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match Warning:* $line] && $line ni $expected} {
            lappend untimed $line
        }
    }
    close $report
    if {[llength $untimed]} {
        error "stitch: [llength $untimed] endpoints are not timed, such as [lrange $untimed 0 4]"
    }
}

proc timing_summary {channel stage} {
    foreach scene [sta::scenes] {
        puts $channel [format "%s_%s_setup_wns_ns %.3f" $stage [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $channel [format "%s_%s_hold_wns_ns  %.3f" $stage [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# Global route, repair on the global routes at both corners, antennas and
# detailed route, written as 8_route. repair_options go to repair_design,
# and on_global_routes, if given, runs on the global routes ahead of it.
proc route_and_repair {build repair_options {on_global_routes {}}} {
    global_route -congestion_report_file $build/8_route_congestion.rpt -verbose
    estimate_parasitics -global_routing
    set summary [open $build/8_route.rpt w]
    timing_summary $summary global_route

    global_route -start_incremental
    if {$on_global_routes ne ""} {
        {*}$on_global_routes $summary
    }
    repair_design {*}$repair_options
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    timing_summary $summary repaired

    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    check_antennas -report_file $build/8_route_antenna_global.rpt
    global_connect
    check_placement -verbose

    detailed_route -output_drc $build/8_route_drc.rpt -verbose 1
    puts $summary "route_violations [drt::detailed_route_num_drvs]"
    close $summary

    write_db $build/8_route.odb
    write_def $build/8_route.def
}

# The routed wires' own parasitics at both corners: extracted, written to
# build/8_route_NAME.spef and read back for each corner from NAME_parasitics.
proc read_routed_parasitics {build name} {
    if {[catch {define_process_corner -ext_model_index 0 nominal}]} {
        puts "$name: the extraction corner stands"
    }
    extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
    write_spef $build/8_route_$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner [corner_spef $build/8_route_$name.spef $corner $build/${name}_parasitics]
    }
}

# Cells added to a routed database after global_route -start_incremental:
# only they are legalized while every other cell keeps its place, the nets
# on their pins (the new ones and those that they split) lose their wires,
# and the incremental global route closes before the detailed router
# mends them. Returns the router's count of violations.
proc route_added_cells {added drc_report} {
    set new {}
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $added {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report -verbose 1
    return [drt::detailed_route_num_drvs]
}

# Hold on the routed wires: the parasitics extracted from the detailed
# routes at both corners, hold repair against them to the given margin, and
# the new cells placed and routed incrementally while every other cell
# keeps its place. The global routes' estimate missed the lane's input
# ports by up to 0.06 ns, and a larger margin there buffered every short
# path. With repair_options, the same wires first get repair_design with
# those options and setup repair to setup_margin. Returns the count of
# cells added.
proc repair_hold_on_routes {build margin {repair_options {}}} {
    set block [ord::get_db_block]
    read_routed_parasitics $build hold
    set summary [open $build/8_route.rpt a]
    timing_summary $summary routed
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    global_route -start_incremental
    if {[llength $repair_options]} {
        repair_design {*}$repair_options
        repair_timing -setup -setup_margin $::setup_margin
    }
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    puts $summary "hold_on_routes_cells [llength $added]"
    if {![llength $added]} {
        global_route -end_incremental
        close $summary
        return 0
    }
    puts $summary "hold_on_routes_violations [route_added_cells $added $build/8_route_hold_drc.rpt]"
    close $summary
    write_db $build/8_route.odb
    write_def $build/8_route.def
    return [llength $added]
}

# Fill, routing checks, the final database and netlist, then timing on the
# extracted wires into final.rpt. report_extra, if given, is called with
# the summary's channel after the slacks.
proc finish_layout {build supply_nets {report_extra {}}} {
    set block [ord::get_db_block]

    # fill, without decap cells, which break the kit's rule M1.b
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    foreach net $supply_nets {
        check_power_grid -net $net
    }

    drt::check_drc -output_file $build/final_drc.rpt
    set markers 0
    set report [open $build/final_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    set antenna_nets [check_antennas -report_file $build/final_antenna.rpt]

    # A signal net with pins on two or more cells or ports and no wire is open.
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }

    write_db $build/final.odb
    write_def $build/final.def
    write_verilog $build/final.v

    # The SPEF is written after the database because extraction drops the
    # router's patches.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
    write_spef $build/final.spef
    read_spef $build/final.spef
    set summary [open $build/final.rpt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded > $build/final_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $build/final_hold_$corner.rpt
        report_clock_skew -scenes $corner > $build/final_skew_$corner.rpt
        puts $summary [format "%-24s %.3f" ${corner}_setup_wns_ns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $summary [format "%-24s %.3f" ${corner}_hold_wns_ns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    foreach side {max min} kind {setup hold} {
        with_output_to_variable text { report_tns -$side -digits 3 }
        regexp {([-0-9.]+)\s*$} [string trim $text] -> total
        puts $summary [format "%-24s %.3f" ${kind}_tns_ns $total]
    }
    if {[llength $report_extra]} {
        {*}$report_extra $summary
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
    puts $summary [format "%-24s %d" drc_markers $markers]
    puts $summary [format "%-24s %d" antenna_nets $antenna_nets]
    puts $summary [format "%-24s %d %s" unrouted_nets [llength $unrouted] [lrange $unrouted 0 4]]
    with_output_to_variable text { report_wire_length -summary -detailed_route }
    set length 0.0
    foreach {-> layer microns} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)um} $text] {
        set length [expr {$length + $microns}]
    }
    puts $summary [format "%-24s %.0f" wire_length_um $length]
    close $summary
}
