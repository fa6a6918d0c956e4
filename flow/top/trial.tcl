source flow/common.tcl
source flow/top/settings.tcl
source flow/backend.tcl
source flow/top/clocks.tcl

set start $::env(TRIAL_START)
set summary [open $build/trial.rpt w]

read_top_views
read_db $start/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# clock leaves of clk: nets below the region roots, through repeaters and
# clock gates, whose loads are all register clock pins
set leaves {}
foreach region $tap_regions {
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
                } elseif {[is_clock_gate $inst] || [is_repeater $inst]} {
                    lappend front [output_of $inst]
                }
            }
            if {$sinks && $sinks == [llength $loads]} {
                lappend leaves $net
            }
        }
    }
}

# Liberty's fanout limit of 8 holds on the clock nets too, so only a leaf
# with seven sinks or fewer can take the spare flop.
set leaf_fanout_limit 8

# the group whose flop lies nearest a leaf with room
set choice {}
set choice_distance Inf
foreach flop [$block getInsts] {
    if {![string match $spare_pattern [$flop getName]] || ![string match *_flop [$flop getName]]} continue
    set place [center [$flop getBBox]]
    foreach net $leaves {
        if {[llength [loads_of $net]] >= $leaf_fanout_limit} continue
        set distance [distance_to_net $place $net]
        if {$distance < $choice_distance} {
            set choice_distance $distance
            set choice [list $flop $net]
        }
    }
}
if {![llength $choice]} {
    error "trial: no spare flop near a clock leaf below $leaf_fanout_limit sinks"
}
lassign $choice flop leaf
set group [string range [$flop getName] 0 end-[string length _flop]]
set gate [$block findInst ${group}_nand2_0]
if {$gate eq "NULL"} {
    error "trial: $group has no nand2_0"
}
set leaf_sinks [loads_of $leaf]
puts $summary [format "group %s, flop %s, gate %s %s" $group [$flop getName] [$gate getName] [[$gate getMaster] getName]]
puts $summary [format "leaf %s from %s, %d sinks, %.2f um from the flop" [$leaf getName] \
    [[[driver_pin $leaf] getInst] getName] [llength $leaf_sinks] [expr {$choice_distance / double($dbu)}]]

# The gate reads the outputs of the two registers on the same leaf nearest
# to it, so that launch and capture share their clock and the taps add a
# load and nothing else.
set gate_place [center [$gate getBBox]]
set taps {}
foreach pin $leaf_sinks {
    set output [[$pin getInst] findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
    lappend taps [list [distance_to_net $gate_place $net] $net]
}
set taps [lrange [lsort -real -index 0 $taps] 0 1]
if {[llength $taps] < 2} {
    error "trial: fewer than two register outputs on [$leaf getName] to feed the gate"
}
foreach tap $taps {
    lassign $tap distance net
    puts $summary [format "tap %s from %s, %.2f um from the gate" [$net getName] \
        [[[driver_pin $net] getInst] getName] [expr {$distance / double($dbu)}]]
}

# A dont_touch cell or net refuses new connections, so the flag is lifted
# for the edit and set again after it.
global_route -start_incremental
set changed [list $leaf]
set lifted {}
$gate setDoNotTouch 0
foreach pin [list [$flop findITerm CLK] [$flop findITerm D] [$gate findITerm A] [$gate findITerm B]] {
    set tie [$pin getNet]
    lappend changed $tie
    if {[$tie isDoNotTouch]} {
        $tie setDoNotTouch 0
        lappend lifted $tie
    }
    $pin disconnect
}

[$flop findITerm CLK] connect $leaf
set data [odb::dbNet_create $block ${group}_trial_d]
[$gate findITerm Y] connect $data
[$flop findITerm D] connect $data
[$gate findITerm A] connect [lindex $taps 0 1]
[$gate findITerm B] connect [lindex $taps 1 1]
lappend changed $data [lindex $taps 0 1] [lindex $taps 1 1]

$gate setDoNotTouch 1
foreach tie $lifted {
    $tie setDoNotTouch 1
}

# The reset stays tied high and the scan pins tied low. The flop's Q is
# unloaded, so no state of it needs a known start, and the local reset comes
# from relay registers on the scan chains, which would bring recovery and
# removal checks and a reset that shift data can pulse.
puts $summary "reset [[[$flop findITerm RESET_B] getNet] getName], scan data [[[$flop findITerm SCD] getNet] getName], scan enable [[[$flop findITerm SCE] getNet] getName], Q open"

# only the nets whose pins changed are routed again
set changed [lmap name [lsort -unique [lmap net $changed { $net getName }]] { $block findNet $name }]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/trial_drc.rpt -verbose 1
puts $summary "route_violations [drt::detailed_route_num_drvs]"
foreach net $changed {
    puts $summary "rerouted [$net getName]"
}

# names for the report of the touched nets
set objects [open $build/trial_objects.tcl w]
puts $objects [list set trial_flop [$flop getName]]
puts $objects [list set trial_gate [$gate getName]]
puts $objects [list set trial_leaf [$leaf getName]]
puts $objects [list set trial_taps [lmap tap $taps { [lindex $tap 1] getName }]]
puts $objects [list set trial_nets [lmap net $changed { $net getName }]]
close $objects
close $summary

write_db $build/8_route.odb
write_def $build/8_route.def
