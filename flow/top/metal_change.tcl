# Procedures of a metal-only change on the routed top: the session on the
# start database, the clock leaves that can take a spare flop, the taking of
# spare pins off their ties, and the routing of the changed nets alone.
# Sourced by the trial change and by each released change.

source flow/common.tcl
source flow/top/settings.tcl
source flow/backend.tcl
source flow/top/clocks.tcl

proc open_routed_top {start} {
    read_top_views
    read_db $start/final.odb
    set ::clock_tree_built 1
    read_sdc $::sdc_func
    set_propagated_clock [all_clocks]
    set_wire_values
    set_routing_layers -signal [join $::signal_layers -]
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

proc loads_of {net} {
    lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}

proc distance_to_net {point net} {
    lassign $point x y
    set best Inf
    foreach pin [$net getITerms] {
        lassign [center [$pin getBBox]] pin_x pin_y
        set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    return $best
}

# Clock leaves of clk: nets below the region roots, through repeaters and
# clock gates, whose loads are all register clock pins. With ungated set,
# the walk stops at clock gates, so only leaves that clock in every cycle
# are returned.
proc clock_leaves {{ungated 0}} {
    set block [ord::get_db_block]
    set leaves {}
    foreach region $::tap_regions {
        foreach root [get_cells -quiet clk_${region}_root*] {
            set front [list [output_of [$block findInst [get_full_name $root]]]]
            while {[llength $front]} {
                set front [lassign $front net]
                set sinks 0
                set loads [loads_of $net]
                foreach pin $loads {
                    set inst [$pin getInst]
                    if {[is_flop $inst] && [[$pin getMTerm] getName] eq "CLK"} {
                        incr sinks
                    } elseif {[is_repeater $inst] || ([is_clock_gate $inst] && !$ungated)} {
                        lappend front [output_of $inst]
                    }
                }
                if {$sinks && $sinks == [llength $loads]} {
                    lappend leaves $net
                }
            }
        }
    }
    return $leaves
}

# Liberty's fanout limit of 8 holds on the clock nets too, so only a leaf
# with seven sinks or fewer can take a spare flop.
set leaf_fanout_limit 8

# the leaf with room nearest a point, with its distance in database units
proc nearest_leaf {point leaves} {
    set choice {}
    set choice_distance Inf
    foreach net $leaves {
        if {[llength [loads_of $net]] >= $::leaf_fanout_limit} continue
        set distance [distance_to_net $point $net]
        if {$distance < $choice_distance} {
            set choice_distance $distance
            set choice $net
        }
    }
    list $choice $choice_distance
}

# A dont_touch cell or net refuses new connections, so the flag is lifted
# for the edit and set again by restore_ties. Returns the tie nets that the
# pins leave.
proc take_spare_pins {pins} {
    set ties {}
    foreach pin $pins {
        set inst [$pin getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend ::lifted_cells $inst
        }
        set tie [$pin getNet]
        if {$tie ne "NULL"} {
            lappend ties $tie
            if {[$tie isDoNotTouch]} {
                $tie setDoNotTouch 0
                lappend ::lifted_nets $tie
            }
        }
        $pin disconnect
    }
    return $ties
}

set lifted_cells {}
set lifted_nets {}

proc restore_ties {} {
    foreach inst [lsort -unique $::lifted_cells] {
        $inst setDoNotTouch 1
    }
    foreach net [lsort -unique $::lifted_nets] {
        $net setDoNotTouch 1
    }
}

# Only the nets whose pins changed are routed again: their wires go, and
# the router rebuilds them from incremental global routes. Returns the nets
# by name, sorted.
proc route_changed_nets {nets drc_report} {
    set block [ord::get_db_block]
    set changed [lmap name [lsort -unique [lmap net $nets { $net getName }]] { $block findNet $name }]
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    return $changed
}

# Routes the changed nets, lists them in the summary, writes the names that
# the touched-net report reads (a dict of variable and value) and saves the
# database as 8_route.
proc finish_change {nets drc_report summary objects} {
    set changed [route_changed_nets $nets $drc_report]
    puts $summary "route_violations [drt::detailed_route_num_drvs]"
    foreach net $changed {
        puts $summary "rerouted [$net getName]"
    }
    set file [open $::build/change_objects.tcl w]
    dict for {name value} $objects {
        puts $file [list set $name $value]
    }
    puts $file [list set change_nets [lmap net $changed { $net getName }]]
    close $file
    write_db $::build/8_route.odb
    write_def $::build/8_route.def
}
