source flow/common.tcl
source flow/lane/settings.tcl
source flow/backend.tcl

read_kit slow $macros
read_db $build/5_place.odb
read_sdc $sdc_func
set_wire_values
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]

# scan flops, the spares aside
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins] && ![string match $spare_pattern [$inst getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "stitch: no scan flops"
}
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        error "stitch: [$inst getName] already has a scan input"
    }
}

# Each chain takes a band of flops of equal count, north to south in the
# order of the chains' pins, and runs from its west pin to its east pin.
set by_height [lsort -integer -decreasing -index 1 \
    [lmap inst $flops { list $inst [lindex [center [$inst getBBox]] 1] }]]
set total [llength $by_height]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set next [expr {($chain + 1) * $total / $scan_chain_count}]
    set points {}
    foreach entry [lrange $by_height $first $next-1] {
        set inst [lindex $entry 0]
        dict set points [$inst getName] [center [$inst getBBox]]
    }
    set start [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
    set end [center [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
    lappend chains [chain_order $start $end $points]
}

# stitching: SCD of each flop from Q of the one before it
set order_file [open $build/scan_chains.txt w]
puts $order_file "chain position instance"
set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $output connect $previous
        }
        puts $order_file "$chain $position $name"
        incr position
    }

    # The scan output is tied low until now. Its port buffer takes the last
    # flop, and the tie and the buffers behind it go once nothing reads them.
    set buffer [[driver_of [port_net "scan_out\[$chain\]"]] getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
        error "stitch: scan_out\[$chain\] is driven by [[$buffer getMaster] getName], not a buffer"
    }
    set old [$input getNet]
    $input connect $previous
    while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
        set dead [[lindex [$old getITerms] 0] getInst]
        set next NULL
        foreach pin [$dead getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set next [$pin getNet]
            }
        }
        puts "stitch: removed [$dead getName] ([[$dead getMaster] getName]), which drove only the tied scan outputs"
        odb::dbInst_destroy $dead
        odb::dbNet_destroy $old
        set old $next
    }
    incr chain
}
close $order_file

# port buffers on the scan inputs
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set pin_y [lindex [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]] 1]
    insert_buffer -buffer_cell $scan_port_buffer -net "scan_in\[$chain\]" \
        -buffer_name scan_input -net_name scan_input \
        -location [list [expr {$core_margin_x + 2.0}] [expr {double($pin_y) / $dbu}]]
}

# The chains add a load to every flop output, which can break the fanout
# limit of 8, so the limits are repaired before legalizing.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# scan enable tree: buffers and inverters from scan_en_in to every SCE pin,
# and to the scan_en_out feedthrough, with no inversion left at the end
set enable_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && ![string match $spare_pattern [$inst getName]]} {
        incr enable_pins
    }
}
set reached 0
set inverted 0
set tree_nets 0
set widest 0
set passed_on 0
set front [list [list [port_net scan_en_in] 0]]
while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net inversions
    incr tree_nets
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        incr loads
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[[$pin getMTerm] getName] eq "SCE"} {
            incr reached
            incr inverted [expr {$inversions % 2}]
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend front [list [[$inst findITerm X] getNet] $inversions]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend front [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        } else {
            error "stitch: scan enable reaches [$inst getName] ([$master])"
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_en_out" && $inversions % 2 == 0} {
            set passed_on 1
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "stitch: scan enable reaches $reached of $enable_pins SCE pins through $tree_nets nets, at most $widest loads a net"
if {$reached != $enable_pins || $inverted || !$passed_on || $widest > 8} {
    error "stitch: scan enable tree is wrong: $reached of $enable_pins pins, $inverted inverted, feedthrough [expr {$passed_on ? "kept" : "lost"}], $widest loads on one net"
}

# scan mode only passes through, by buffers or pairs of inverters that
# timing repair may have put in
set net [port_net scan_mode_out]
set inversions 0
set stages 0
while {$net ne [port_net scan_mode_in]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [incr stages] > 8} {
        error "stitch: scan_mode_out no longer follows scan_mode_in"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
        incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
        error "stitch: scan_mode_out is driven through [[$driver getInst] getName] ($master)"
    }
    set net [[[$driver getInst] findITerm A] getNet]
}
if {$inversions % 2} {
    error "stitch: scan_mode_out is scan_mode_in inverted"
}

# chains: every scan flop once, lengths within one, no chain ending on a
# synchronizer's first stage
set seen {}
set lengths {}
set chain 0
foreach order $chains {
    lappend lengths [llength $order]
    foreach name $order {
        dict incr seen $name
    }
    if {[string match $synchronizer_first_stage [lindex $order end]]} {
        error "stitch: chain $chain ends on the synchronizer stage [lindex $order end]"
    }
    incr chain
}
set twice [dict keys [dict filter $seen value {[2-9]*}]]
if {[dict size $seen] != [llength $flops] || [llength $twice]
    || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "stitch: chains hold [dict size $seen] of [llength $flops] flops, lengths $lengths, [llength $twice] flops twice"
}

require_timed_endpoints $build/6_stitch_unconstrained.rpt

# chain lengths and wire estimate
estimate_parasitics -placement
set summary [open $build/6_stitch.rpt w]
set chain 0
foreach order $chains {
    set here [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
    set length 0
    foreach name [concat $order [list "scan_out\[$chain\]"]] {
        set inst [$block findInst $name]
        set box [expr {$inst eq "NULL" ? [[$block findBTerm $name] getBBox] : [$inst getBBox]}]
        set next [center $box]
        set length [expr {$length + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
        set here $next
    }
    puts $summary [format "chain%d_flops        %d" $chain [llength $order]]
    puts $summary [format "chain%d_length_um    %.0f" $chain [expr {double($length) / $dbu}]]
    incr chain
}
puts $summary [format "scan_enable_nets    %d" $tree_nets]
puts $summary [format "setup_wns_ns        %.3f" [sta::worst_slack -max]]
puts $summary [format "hold_wns_ns         %.3f" [sta::worst_slack -min]]
close $summary

global_connect
write_db $build/6_stitch.odb
write_def $build/6_stitch.def
