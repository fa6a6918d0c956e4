source flow/top/metal_change.tcl

set summary [open $build/eco.rpt w]
open_routed_top $::env(CHANGE_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# converter pins of the change
set converter [$block findInst u_conv]
set en_net [[$converter findITerm en] getNet]
set dvalid_net [[$converter findITerm dvalid] getNet]
set dvalid_loads [loads_of $dvalid_net]
puts $summary "en [$en_net getName], dvalid [$dvalid_net getName], dvalid loads [join [lmap pin $dvalid_loads { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }] { }]"

# the group nearest the converter's en and dvalid pins
set en_place [center [[$converter findITerm en] getBBox]]
set dvalid_place [center [[$converter findITerm dvalid] getBBox]]
set group {}
set group_distance Inf
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name] || ![string match *_and2 $name]} continue
    lassign [center [$inst getBBox]] x y
    set distance [expr {abs($x - [lindex $en_place 0]) + abs($y - [lindex $en_place 1]) \
        + abs($x - [lindex $dvalid_place 0]) + abs($y - [lindex $dvalid_place 1])}]
    if {$distance < $group_distance} {
        set group_distance $distance
        set group [string range $name 0 end-[string length _and2]]
    }
}
if {$group eq ""} {
    error "eco: no spare group found"
}
foreach member {flop and2 or2 nand2_0} {
    set cell($member) [$block findInst ${group}_$member]
    if {$cell($member) eq "NULL"} {
        error "eco: $group has no $member"
    }
    puts $summary [format "spare %s %s at %s %s" [$cell($member) getName] [[$cell($member) getMaster] getName] \
        {*}[lmap value [center [$cell($member) getBBox]] { microns $value }]]
}

# The flop must see every fall of en, so it takes an ungated leaf.
lassign [nearest_leaf [center [$cell(flop) getBBox]] [clock_leaves 1]] leaf leaf_distance
if {$leaf eq ""} {
    error "eco: no ungated clock leaf below $leaf_fanout_limit sinks"
}
puts $summary [format "leaf %s from %s, %d sinks, %s um from the flop" [$leaf getName] \
    [[[driver_pin $leaf] getInst] getName] [llength [loads_of $leaf]] [microns $leaf_distance]]

# edits
set changed [list $leaf $en_net $dvalid_net]
lappend changed {*}[take_spare_pins [list [$cell(flop) findITerm CLK] [$cell(flop) findITerm D] \
    [$cell(and2) findITerm A] [$cell(and2) findITerm B] [$cell(or2) findITerm A] [$cell(or2) findITerm B] \
    [$cell(nand2_0) findITerm A] [$cell(nand2_0) findITerm B]]]

set settling_n [odb::dbNet_create $block eco2_settling_n]
set holding_n [odb::dbNet_create $block eco2_settling_hold_n]
set settling_d [odb::dbNet_create $block eco2_settling_d]
set kept [odb::dbNet_create $block eco2_dvalid_kept]

[$cell(flop) findITerm CLK] connect $leaf
[$cell(flop) findITerm Q_N] connect $settling_n
[$cell(flop) findITerm D] connect $settling_d
[$cell(or2) findITerm A] connect $settling_n
[$cell(or2) findITerm B] connect $dvalid_net
[$cell(or2) findITerm X] connect $holding_n
[$cell(nand2_0) findITerm A] connect $en_net
[$cell(nand2_0) findITerm B] connect $holding_n
[$cell(nand2_0) findITerm Y] connect $settling_d
[$cell(and2) findITerm A] connect $dvalid_net
[$cell(and2) findITerm B] connect $settling_n
[$cell(and2) findITerm X] connect $kept
foreach pin $dvalid_loads {
    puts $summary "moved [[$pin getInst] getName]/[[$pin getMTerm] getName] from [$dvalid_net getName] to [$kept getName]"
    $pin disconnect
    $pin connect $kept
}
lappend changed $settling_n $holding_n $settling_d $kept
restore_ties

puts $summary "reset [[[$cell(flop) findITerm RESET_B] getNet] getName], scan data [[[$cell(flop) findITerm SCD] getNet] getName], scan enable [[[$cell(flop) findITerm SCE] getNet] getName], Q open"

# The edit list fixes the bound on rerouted nets before routing.
puts $summary "edited_nets [llength [lsort -unique [lmap net $changed { $net getName }]]]"

finish_change $changed $build/eco_drc.rpt $summary [dict create \
    change_flop [$cell(flop) getName] \
    change_cells [lmap member {flop and2 or2 nand2_0} { $cell($member) getName }] \
    change_leaf [$leaf getName] \
    change_taps [list [$en_net getName] [$dvalid_net getName]] \
    change_loads [lmap pin $dvalid_loads { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]]
close $summary
