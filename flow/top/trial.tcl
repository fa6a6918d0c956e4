source flow/top/metal_change.tcl

set summary [open $build/trial.rpt w]
open_routed_top $::env(CHANGE_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set leaves [clock_leaves]

# the group whose flop lies nearest a leaf with room
set choice {}
set choice_distance Inf
foreach flop [$block getInsts] {
    if {![string match $spare_pattern [$flop getName]] || ![string match *_flop [$flop getName]]} continue
    lassign [nearest_leaf [center [$flop getBBox]] $leaves] net distance
    if {$distance < $choice_distance} {
        set choice_distance $distance
        set choice [list $flop $net]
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

set changed [list $leaf]
lappend changed {*}[take_spare_pins [list [$flop findITerm CLK] [$flop findITerm D] [$gate findITerm A] [$gate findITerm B]]]

[$flop findITerm CLK] connect $leaf
set data [odb::dbNet_create $block ${group}_trial_d]
[$gate findITerm Y] connect $data
[$flop findITerm D] connect $data
[$gate findITerm A] connect [lindex $taps 0 1]
[$gate findITerm B] connect [lindex $taps 1 1]
lappend changed $data [lindex $taps 0 1] [lindex $taps 1 1]
restore_ties

# The reset stays tied high and the scan pins tied low. The flop's Q is
# unloaded, so no state of it needs a known start, and the local reset comes
# from relay registers on the scan chains, which would bring recovery and
# removal checks and a reset that shift data can pulse.
puts $summary "reset [[[$flop findITerm RESET_B] getNet] getName], scan data [[[$flop findITerm SCD] getNet] getName], scan enable [[[$flop findITerm SCE] getNet] getName], Q open"

finish_change $changed $build/trial_drc.rpt $summary [dict create \
    change_flop [$flop getName] \
    change_cells [list [$flop getName] [$gate getName]] \
    change_leaf [$leaf getName] \
    change_taps [lmap tap $taps { [lindex $tap 1] getName }] \
    change_loads {}]
close $summary
