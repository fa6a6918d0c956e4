source flow/common.tcl
source flow/top/settings.tcl
source flow/backend.tcl
source flow/top/clocks.tcl

read_top_views
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_wire_values
set_extraction_rules_file $kit_platform/rcx_patterns.rules
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
apply_lane_output_budgets
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]

set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::antenna_master "antenna_diode_$::diodes"]
    set x [expr {max([$::core xMin], min(round($x), [$::core xMax] - [$::antenna_master getWidth]))}]
    set y [expr {max([$::core yMin], min(round($y), [$::core yMax] - [$::antenna_master getHeight]))}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diodes
}

# The lane's abstract gives the antenna figures of its pins, so the top's
# repair sees across the lane's edge. Each input port of the top gets a
# diode beside its pin, as in the lane.
set analog [lmap port [get_ports $analog_ports] { get_full_name $port }]
set input_ports 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || [$port getName] in $analog} continue
    add_diode [$port getNet] {*}[center [$port getBBox]]
    incr input_ports
}
puts "route: $input_ports diodes at input ports"
global_connect
detailed_placement
check_placement -verbose

# Each lane takes the count of further pads ahead of its feed, up to three,
# that brings it nearest the latest lane at both corners. With prefer_more,
# a count within 5 ps of the best wins if it is larger.
proc plan_lane_pads {prefer_more} {
    set arrivals {}
    foreach lane [lanes_west_to_east] {
        foreach corner {slow fast} {
            dict set arrivals [$lane getName] $corner [lane_register_arrival $lane $corner]
        }
    }
    set reference [lindex [lsort -real -decreasing -stride 2 -index {1 1} $arrivals] 0]
    foreach corner {slow fast} {
        set delays {}
        foreach pad [get_cells clk_pad*] {
            set name [get_full_name $pad]
            lappend delays [expr {[rise_arrival $name/X $corner] - [rise_arrival $name/A $corner]}]
        }
        dict set pad_delay $corner [mean $delays]
    }
    set plan {}
    dict for {name figures} $arrivals {
        set best 0
        set best_error inf
        for {set count 0} {$count <= 3} {incr count} {
            set error 0.0
            foreach corner {slow fast} {
                set offset [expr {[dict get $figures $corner] + $count * [dict get $pad_delay $corner]
                    - [dict get $arrivals $reference $corner]}]
                set error [expr {max($error, abs($offset))}]
            }
            if {$prefer_more ? $error <= $best_error + 0.005 : $error < $best_error} {
                set best $count
                set best_error $error
            }
        }
        dict set plan $name $best
    }
    list $plan $pad_delay $arrivals
}

proc add_lane_pads {name count} {
    set feed [$::block findInst [get_full_name [get_cells clk_${name}_feed*]]]
    lassign [microns [center [$feed getBBox]]] x y
    unset_dont_touch [get_cells [$feed getName]]
    set added {}
    for {set pad 0} {$pad < $count} {incr pad} {
        lappend added [add_buffer -buffer_cell $::clock_pad_buffer -load_pins [get_pins [$feed getName]/A] \
            -location [list [expr {$x - $::lane_feed_offset}] $y] -buffer_name clk_pad -net_name clk_pad]
    }
    set_dont_touch [get_cells [$feed getName]]
    return $added
}

# The lanes were balanced at the slow corner on placement estimates. Their
# pads sit in chains of differing length, so on the global routes the
# lanes' registers drift apart, and at the fast corner a pad's delay falls
# further than the spine's. The lanes with short chains read up to 0.04 ns
# later on the global routes than routed, so a tie within 5 ps goes to the
# larger count.
proc rebalance_lanes {summary} {
    lassign [plan_lane_pads 1] plan pad_delay arrivals
    set added {}
    dict for {name count} $plan {
        lappend added {*}[add_lane_pads $name $count]
        puts $summary [format "rebalance %-8s %.3f / %.3f ns at slow / fast on the global routes, %d pads of %.3f / %.3f ns added" \
            $name [dict get $arrivals $name slow] [dict get $arrivals $name fast] $count \
            [dict get $pad_delay slow] [dict get $pad_delay fast]]
    }
    if {[llength $added]} {
        set_dont_touch [get_cells [lmap inst $added { $inst getName }]]
    }
}

# The lanes' port budgets assume a driver as strong as a buf_4. A weaker
# repeater ahead of a lane input is sized up to it and kept, since one on
# the sample bus across the centre column slowed u_lane2's feedthrough past
# its 0.8 ns.
proc strengthen_lane_drivers {} {
    set sized 0
    foreach lane [lanes_west_to_east] {
        foreach pin [$lane getITerms] {
            set net [$pin getNet]
            if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set driver [driver_pin $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] ni $::weak_repeaters} continue
            replace_cell [get_cells [$inst getName]] $::lane_input_driver
            set_dont_touch [get_cells [$inst getName]]
            incr sized
        }
    }
    return $sized
}

# The budgets also assume a 20 fF load on a lane output, but a lane input
# alone presents 56 fF, so every lane output with a load gets a buffer
# beside its pin. Without it u_lane1's sample bus drove the wire across the
# centre column (its feedthrough took 1.2 ns of the 0.8 ns), and u_lane0's
# drove u_lane1's input (0.87 ns). The next lane's input is then driven by
# that buffer, as its budget assumes.
proc isolate_lane_outputs {} {
    set added 0
    foreach lane [lanes_west_to_east] {
        foreach pin [$lane getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            # the clock spine keeps the cells that its balance counted
            if {[[$pin getMTerm] getName] eq "clk_thru_out"} continue
            lassign [microns [center [$pin getBBox]]] pin_x pin_y
            set reach 0.0
            foreach load [concat [$net getITerms] [$net getBTerms]] {
                if {$load eq $pin} continue
                lassign [microns [center [$load getBBox]]] x y
                set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
            }
            if {$reach == 0.0} continue
            set box [$lane getBBox]
            set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2.0 / $::dbu ? -1 : 1}]
            set buffer [add_buffer -buffer_cell $::lane_input_driver -net [$net getName] \
                -location [list [expr {$pin_x + $side * $::lane_feed_offset}] $pin_y] \
                -buffer_name lane_output_buffer -net_name lane_output]
            set_dont_touch [get_cells [$buffer getName]]
            incr added
        }
    }
    return $added
}

proc prepare_global_routes {summary} {
    rebalance_lanes $summary
    puts $summary "lane_input_drivers_sized [strengthen_lane_drivers]"
    puts $summary "lane_output_buffers [isolate_lane_outputs]"
}

route_and_repair $build [list -slew_margin $electrical_margin -cap_margin $electrical_margin] prepare_global_routes

# The rebalance above reads the global routes, which overstate the spine's
# long segments: on the routed wires the lanes behind the centre's spine
# came out up to 0.085 ns earlier than those ahead of it, and the lanes'
# register means lay 0.112 ns apart at the slow corner. So the lanes and the
# top's own regions are measured again on the parasitics extracted from the
# detailed routes, at both corners. Each lane takes a count of further pads
# ahead of its feed, and each region a count of pads behind its root, such
# that lanes and regions together are least spread; the new pads are placed
# and routed incrementally.
proc region_roots {} {
    set roots {}
    foreach region $::tap_regions {
        set root [get_cells -quiet clk_${region}_root*]
        if {[llength $root] == 1} {
            dict set roots $region [$::block findInst [get_full_name $root]]
        }
    }
    return $roots
}

proc region_arrivals {} {
    set arrivals {}
    dict for {region root} [region_roots] {
        set sinks [lindex [tree_below [output_of $root]] 0]
        foreach corner {slow fast} {
            dict set arrivals $region $corner [mean_arrival $sinks $corner]
        }
    }
    return $arrivals
}

# The counts of pads of the given delays, 0 to 3 for each entry, that leave
# the lanes least spread at the worse corner, then lanes and regions
# together, then take the fewest pads. Pads only delay, so the search runs
# over every count. Spreads within 5 ps count as equal.
proc spread_of {arrivals names counts pad_delay} {
    set spread 0.0
    foreach corner {slow fast} {
        set values [lmap name $names count $counts {
            expr {[dict get $arrivals $name $corner] + $count * [dict get $pad_delay $corner]}
        }]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    return $spread
}

proc plan_pads {lanes regions pad_delay} {
    set arrivals [dict merge $lanes $regions]
    set names [dict keys $arrivals]
    set lane_names [dict keys $lanes]
    set best {}
    set total [expr {4 ** [llength $names]}]
    for {set code 0} {$code < $total} {incr code} {
        set counts {}
        set rest $code
        foreach name $names {
            lappend counts [expr {$rest % 4}]
            set rest [expr {$rest / 4}]
        }
        set lane_counts [lrange $counts 0 [llength $lane_names]-1]
        set key [list [expr {round([spread_of $arrivals $lane_names $lane_counts $pad_delay] / 0.005)}] \
            [expr {round([spread_of $arrivals $names $counts $pad_delay] / 0.005)}] [tcl::mathop::+ {*}$counts]]
        if {![llength $best] || [key_less $key [lindex $best 0]]} {
            set best [list $key [concat {*}[lmap name $names count $counts { list $name $count }]] \
                [spread_of $arrivals $lane_names $lane_counts $pad_delay] [spread_of $arrivals $names $counts $pad_delay]]
        }
    }
    return [lrange $best 1 end]
}

proc key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} { return 1 }
        if {$x > $y} { return 0 }
    }
    return 0
}

# The lanes' and the top regions' register means as the clock measurement
# takes them: the routed top is written out with its extraction and timed
# flat with each lane's own netlist and parasitics, at both corners, in a
# second session of the router; each region by the registers that its root
# drives through buffers and clock gates. The lanes' timing views read
# their clock feedthroughs later than the flat lanes, by an error that adds
# up along the spine (0.043 ns at u_lane3's clock pin at slow in run 66),
# and the regions behind them inherit it, so the trim takes these figures.
proc flat_arrivals {build} {
    set folder $build/trim_flat
    file mkdir $folder
    write_verilog $build/8_route_trim.v
    set channel [open $folder/regions.txt w]
    dict for {region root} [region_roots] {
        puts $channel [list $region [lmap pin [lindex [tree_below [output_of $root]] 0] { pin_name $pin }]]
    }
    close $channel
    set lanes {}
    set regions {}
    foreach corner {slow fast} {
        set ::env(CORNER) $corner
        set ::env(LEVEL) flat
        set ::env(TOP_NETLIST) $build/8_route_trim.v
        set ::env(TOP_SPEF) $build/8_route_trim.spef
        set ::env(LANE_NETLIST) $::lane_views/final.v
        set ::env(LANE_SPEF) $::lane_views/final.spef
        set ::env(FLAT_CLOCKS) $folder/$corner.txt
        set ::env(FLAT_REGIONS) $folder/regions.txt
        if {[catch {exec {*}$::env(ROUTER_SUBSESSION) -log $folder/$corner.log scripts/measure_clocks.tcl} message]} {
            error "trim: the flat timing at $corner failed: $message (log $folder/$corner.log)"
        }
        set channel [open $folder/$corner.txt]
        set figures [read $channel]
        close $channel
        dict for {lane entry} [dict get $figures lanes] {
            dict set lanes $lane $corner [lindex [dict get $entry registers] 2]
        }
        dict for {region entry} [dict get $figures regions] {
            dict set regions $region $corner [lindex $entry 2]
        }
    }
    unset ::env(FLAT_REGIONS)
    list $lanes $regions
}

proc trim_lanes_on_routes {build} {
    read_routed_parasitics $build trim
    set summary [open $build/8_route.rpt a]
    lassign [plan_lane_pads 0] plan pad_delay view_arrivals
    set view_arrivals [dict merge $view_arrivals [region_arrivals]]
    lassign [flat_arrivals $build] arrivals regions
    dict for {name figures} [dict merge $arrivals $regions] {
        puts $summary [format "trim %-12s %.3f / %.3f ns at slow / fast by the lanes' views, %.3f / %.3f flat" \
            $name [dict get $view_arrivals $name slow] [dict get $view_arrivals $name fast] \
            [dict get $figures slow] [dict get $figures fast]]
    }
    lassign [plan_pads $arrivals $regions $pad_delay] joint lane_spread spread
    set plan [dict filter $joint script {name count} { dict exists $arrivals $name }]
    set region_plan [dict filter $joint script {name count} { dict exists $regions $name }]
    puts $summary [format "trim spread %.3f ns of the lanes, %.3f ns with the regions, at the worse corner after the pads" \
        $lane_spread $spread]
    dict for {name count} $plan {
        puts $summary [format "trim %-12s %.3f / %.3f ns at slow / fast on the routed wires, %d pads of %.3f / %.3f ns added" \
            $name [dict get $arrivals $name slow] [dict get $arrivals $name fast] $count \
            [dict get $pad_delay slow] [dict get $pad_delay fast]]
    }
    dict for {name count} $region_plan {
        puts $summary [format "trim %-12s %.3f / %.3f ns at slow / fast on the routed wires, %d pads of %.3f / %.3f ns added" \
            $name [dict get $regions $name slow] [dict get $regions $name fast] $count \
            [dict get $pad_delay slow] [dict get $pad_delay fast]]
    }
    if {[tcl::mathop::+ {*}[dict values $plan] {*}[dict values $region_plan]] == 0} {
        close $summary
        return 0
    }

    global_route -start_incremental
    set added {}
    dict for {name count} $plan {
        if {$count} {
            lappend added {*}[add_lane_pads $name $count]
        }
    }
    set roots [region_roots]
    dict for {name count} $region_plan {
        set root [dict get $roots $name]
        lassign [microns [center [$root getBBox]]] x y
        unset_dont_touch [get_cells [$root getName]]
        for {set pad 0} {$pad < $count} {incr pad} {
            lappend added [add_buffer -buffer_cell $::clock_pad_buffer -net [[output_of $root] getName] \
                -location [list $x $y] -buffer_name clk_pad -net_name clk_pad]
        }
        set_dont_touch [get_cells [$root getName]]
    }
    set_dont_touch [get_cells [lmap inst $added { $inst getName }]]
    # only the new pads move, and their nets are routed again
    set violations [route_added_cells $added $build/8_route_trim_drc.rpt]
    puts $summary "trim_pads [llength $added]"
    puts $summary "trim_route_violations $violations"
    close $summary
    return [llength $added]
}

if {[trim_lanes_on_routes $build]} {
    write_db $build/8_route.odb
    write_def $build/8_route.def
}
# The routed wires also get electrical and setup repair. Without it, the
# layout with the chains taken in clock groups reached sign-off with +0.016
# ns of setup on a 306 um net driven by a sg13g2_nand2_1, and a slew over an
# SRAM address pin's limit, both of which the global routes' estimate had
# taken for less.
repair_hold_on_routes $build $routed_hold_margin [list -slew_margin $electrical_margin -cap_margin $electrical_margin]

