source flow/common.tcl
source flow/top/settings.tcl
source flow/backend.tcl
source flow/top/clocks.tcl

set start $::env(ECO_START)
set summary [open $build/eco.rpt w]

read_top_views
read_db $start/final.odb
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
set db [ord::get_db]

proc microns {point} {
    lmap value $point { expr {double($value) / $::dbu} }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc single_load {net} {
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] != 1} {
        error "eco: [$net getName] has [llength $loads] loads, one expected"
    }
    lindex $loads 0
}

# Nets of a repeater tree from a root net, through buffers, delay cells
# and inverters, each with its inversion from the root.
proc repeater_tree {root} {
    set tree [dict create [$root getName] [list $root 0]]
    set open [list $root 0]
    while {[llength $open]} {
        set open [lassign $open net inverted]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set master [[$pin getInst] getMaster]
            set name [$master getName]
            if {![string match {sg13g2_buf_*} $name] && ![string match {sg13g2_dlygate*} $name]
                && ![string match {sg13g2_inv_*} $name]} continue
            set output [[$pin getInst] findITerm [expr {[string match {sg13g2_dlygate*} $name] || [string match {sg13g2_buf_*} $name] ? "X" : "Y"}]]
            set next [$output getNet]
            if {$next eq "NULL" || [dict exists $tree [$next getName]]} continue
            set parity [expr {$inverted ^ [string match {sg13g2_inv_*} $name]}]
            dict set tree [$next getName] [list $next $parity]
            lappend open $next $parity
        }
    }
    return $tree
}

# nearest net of a tree with the given inversion, by its driver
proc nearest_tree_net {tree parity point} {
    set best NULL
    set best_distance Inf
    dict for {name entry} $tree {
        lassign $entry net inverted
        if {$inverted != $parity} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set here [microns [center [[$driver getInst] getBBox]]]
        if {[distance $here $point] < $best_distance} {
            set best_distance [distance $here $point]
            set best $net
        }
    }
    return $best
}

# timing before the change, on the release's own extraction
read_spef $start/final.spef
foreach scene [sta::scenes] {
    puts $summary [format "before_%s_setup_wns_ns %.3f" [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "before_%s_hold_wns_ns  %.3f" [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

set changed_nets {}
set relay [$block findNet u_conv_if.rst_out_n]
set relay_tree [repeater_tree $relay]

# Reset value of CONV_CTRL.en. Both registers reset synchronously through a
# NAND of the relayed reset and the inverted next state, which gives 1 in
# reset. A NOR of the inverted relayed reset and the same input gives 0, on
# the same footprint and pins, so each gate is swapped in place and its
# reset input moves to the nearest inverted branch of the relay tree.
set nor_master [$db findMaster sg13g2_nor2_1]
foreach register {u_conv_if.ctrl_en u_conv_if.conv_en} {
    set flop [[driver_of [$block findNet $register]] getInst]
    set gate_net [[$flop findITerm D] getNet]
    set gate [[driver_of $gate_net] getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_nand2_1"} {
        error "eco: $register is fed by [[$gate getMaster] getName], not the expected sg13g2_nand2_1"
    }
    set reset_pin NULL
    foreach name {A B} {
        set net [[$gate findITerm $name] getNet]
        if {[dict exists $relay_tree [$net getName]] && [lindex [dict get $relay_tree [$net getName]] 1] == 0} {
            set reset_pin [$gate findITerm $name]
            set other_pin [$gate findITerm [expr {$name eq "A" ? "B" : "A"}]]
        }
    }
    if {$reset_pin eq "NULL"} {
        error "eco: [$gate getName] of $register has no input on the relayed reset"
    }
    set place [microns [center [$gate getBBox]]]
    set inverted [nearest_tree_net $relay_tree 1 $place]
    set old_reset [$reset_pin getNet]
    $gate swapMaster $nor_master
    $reset_pin disconnect
    $reset_pin connect $inverted
    lappend changed_nets $old_reset $inverted $gate_net [$other_pin getNet]
    puts $summary [format "resized %s sg13g2_nand2_1 -> sg13g2_nor2_1 at %.2f %.2f for %s, reset input %s -> %s" \
        [$gate getName] {*}$place $register [$old_reset getName] [$inverted getName]]
}

# Converter enable held low in scan. A NOR with an inverted input passes
# the pin register's chain while scan_mode is low; it stands just ahead of
# the macro pin, after the hold delay cells, and takes scan_mode from the
# nearest net of its tree.
set converter [$block findInst u_conv]
set en_pin [$converter findITerm en]
set en_net [$en_pin getNet]
set gate_master [$db findMaster sg13g2_nor2b_1]
set target [microns [center [$en_pin getBBox]]]
set mode_tree [repeater_tree [port_net scan_mode]]
set mode_net [nearest_tree_net $mode_tree 0 $target]

# A site next to the pin: the database is filled, so the nearest run of
# fill cells as wide as the gate is taken, and only those fill cells go.
set width [$gate_master getWidth]
set best {}
set best_distance Inf
set rows [$block getRows]
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    if {abs(double($y) / $dbu - [lindex $target 1]) > 40.0 || ![dict exists $fills $y]} continue
    set spans [lsort -integer -index 0 [dict get $fills $y]]
    set run_start -1
    set run_end -1
    set run {}
    foreach span [concat $spans [list {Inf Inf NULL}]] {
        lassign $span x0 x1 inst
        if {$x0 ne "Inf" && $x0 == $run_end} {
            set run_end $x1
            lappend run $span
            continue
        }
        if {$run_end - $run_start >= $width} {
            set step [$row getSpacing]
            set origin [lindex [$row getOrigin] 0]
            set wanted [expr {round([lindex $target 0] * $dbu) - $width / 2}]
            set x [expr {max($run_start, min($wanted, $run_end - $width))}]
            set x [expr {$origin + (($x - $origin + $step - 1) / $step) * $step}]
            if {$x + $width <= $run_end} {
                set here [microns [list [expr {$x + $width / 2}] [expr {$y + [$box dy] / 2}]]]
                if {[distance $here $target] < $best_distance} {
                    set best_distance [distance $here $target]
                    set best [list $row $x $y $run]
                }
            }
        }
        set run_start $x0
        set run_end $x1
        set run [list $span]
    }
}
if {![llength $best]} {
    error "eco: no run of fill wide enough for the enable gate near the converter's en pin"
}
lassign $best row x y run
foreach span $run {
    lassign $span x0 x1 inst
    if {$x1 <= $x || $x0 >= $x + $width} continue
    puts $summary [format "removed %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] {*}[microns [list $x0 $y]]]
    odb::dbInst_destroy $inst
}
set gate [odb::dbInst_create $block $gate_master eco1_conv_en_scan_hold]
$gate setOrient [$row getOrient]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
set pin_net [odb::dbNet_create $block eco1_conv_en_pin]
$en_pin disconnect
$en_pin connect $pin_net
[$gate findITerm Y] connect $pin_net
[$gate findITerm B_N] connect $en_net
[$gate findITerm A] connect $mode_net
lappend changed_nets $en_net $pin_net $mode_net
puts $summary [format "added eco1_conv_en_scan_hold sg13g2_nor2b_1 at %.2f %.2f, %.1f um from the en pin, scan_mode from %s" \
    {*}[microns [list $x $y]] $best_distance [$mode_net getName]]

# fill the gaps again, and power the new cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Only the changed nets are routed again.
set changed_nets [lsort -unique $changed_nets]
global_route -start_incremental
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
puts $summary "route_violations [drt::detailed_route_num_drvs]"
foreach net $changed_nets {
    puts $summary "rerouted [$net getName]"
}
close $summary

write_db $build/8_route.odb
write_def $build/8_route.def
