source flow/common.tcl
source flow/top/settings.tcl
source flow/backend.tcl

read_kit slow $macros
read_lef $converter_lef
read_lef $lane_lef
read_liberty $converter_lib
read_liberty $lane_lib
read_db $build/5_place.odb
read_sdc $sdc_func
set_wire_values
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc lane_pin {lane name} {
    set pin [[$::block findInst $lane] findITerm $name]
    if {$pin eq "NULL"} {
        error "stitch: $lane has no pin $name"
    }
    return $pin
}

# The port or clock that a clock pin traces back to, through buffers, clock
# gates and the lanes' clock feedthroughs.
proc clock_source {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            set input [$inst findITerm clk_thru_in]
            if {[[$driver getMTerm] getName] ne "clk_thru_out"} break
        } else {
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "stitch: the clock of [[$pin getInst] getName] comes from no clock port"
}

# Takes out the cells that drove a cut-off scan net and now drive nothing.
# A port's own input buffer stays.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set dead [$driver getInst]
        if {[[$dead getMaster] isBlock]} break
        set next NULL
        foreach pin [$dead getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set next [$pin getNet]
            }
        }
        if {$next ne "NULL" && [llength [$next getBTerms]]} break
        puts "stitch: removed [$dead getName] ([[$dead getMaster] getName]), which drove only a cut scan path"
        odb::dbInst_destroy $dead
        odb::dbNet_destroy $net
        set net $next
    }
}

# the net that a segment starts from: a lane's scan output, or an input
# port behind its buffer
proc segment_start {kind name} {
    if {$kind eq "lane"} {
        lassign $name lane pin
        return [[lane_pin $lane $pin] getNet]
    }
    set net [port_net $name]
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# the load pin that ends a segment: a lane's scan input, or the buffer of
# an output port
proc segment_end {kind name} {
    if {$kind eq "lane"} {
        lassign $name lane pin
        return [lane_pin $lane $pin]
    }
    set buffer [[driver_of [port_net $name]] getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
        error "stitch: $name is driven by [[$buffer getMaster] getName], not a buffer"
    }
    return $input
}

proc pin_place {kind name} {
    if {$kind eq "lane"} {
        lassign $name lane pin
        return [center [[lane_pin $lane $pin] getBBox]]
    }
    center [[$::block findBTerm $name] getBBox]
}

# The cell that drives a clock pin's net: a clock gate, a buffer of the
# spine, or the port. Flops of one such net share their clock path down to
# it once the tree is built, so a scan hop between two of them carries only
# the on-chip variation of their leaves into its hold check.
proc clock_group {pin} {
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "stitch: the clock of [[$pin getInst] getName] has no driver"
    }
    [$driver getInst] getName
}

# A chain's order through its flops: the flops of one clock group one after
# another, each group by chain_order from where the chain stands towards the
# chain's end, and the next group the one whose flop lies nearest.
proc grouped_order {start end points} {
    set groups {}
    dict for {name place} $points {
        dict set groups [dict get $::group_of $name] $name $place
    }
    set here $start
    set order {}
    while {[dict size $groups]} {
        lassign $here here_x here_y
        set best {}
        set best_distance Inf
        dict for {group members} $groups {
            dict for {name place} $members {
                lassign $place x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $group
                }
            }
        }
        set part [chain_order $here $end [dict get $groups $best]]
        lappend order {*}$part
        set here [dict get $points [lindex $part end]]
        dict unset groups $best
    }
    return $order
}

# scan flops, their clocks and clock groups, the spares aside
set flops {}
set clock_of {}
set group_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins] && ![string match $spare_pattern [$inst getName]]} {
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            error "stitch: [$inst getName] already has a scan input"
        }
        lappend flops $inst
        dict set clock_of [$inst getName] [clock_source [$inst findITerm CLK]]
        dict set group_of [$inst getName] [clock_group [$inst findITerm CLK]]
    }
}
set clocks [lsort -unique [dict values $clock_of]]
if {$clocks ne [lsort [list $scan_clock $scan_ring_clock]]} {
    error "stitch: scan flops on the clocks $clocks"
}

# segments west to east between the lanes' chain pins
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $lane_master ? $inst : [continue]} }]]
set lane_names [lmap lane $lanes { $lane getName }]
set edges [list [$core xMin]]
foreach lane $lanes {
    lappend edges [[$lane getBBox] xMin] [[$lane getBBox] xMax]
}
lappend edges [$core xMax]

proc segment_of {x} {
    set index 0
    foreach {left right} $::edges {
        if {$x >= $left && $x < $right} {
            return $index
        }
        incr index
    }
    error "stitch: x $x lies in a lane"
}

set ring_points {}
set segment_flops {}
for {set segment 0} {$segment <= [llength $lanes]} {incr segment} {
    dict set segment_flops $segment {}
}
foreach inst $flops {
    set place [center [$inst getBBox]]
    if {[dict get $clock_of [$inst getName]] eq $scan_ring_clock} {
        dict set ring_points [$inst getName] $place
    } else {
        dict lappend segment_flops [segment_of [lindex $place 0]] [list [$inst getName] {*}$place]
    }
}

# Each segment gives every chain an equal share of its flops, the odd ones
# to the chains that are shortest so far. The shares are bands from north
# to south, in the order of the chains' pins, taken in whole clock groups
# by the mean height of each group's flops in the segment, so that a group
# is cut only where a band ends.
proc clock_group_bands {members} {
    set sums {}
    foreach member $members {
        lassign $member name x y
        dict lappend sums [dict get $::group_of $name] $y
    }
    set keyed [lmap member $members {
        lassign $member name x y
        set heights [dict get $sums [dict get $::group_of $name]]
        list {*}$member [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}] [dict get $::group_of $name]
    }]
    set keyed [lsort -integer -decreasing -index 2 $keyed]
    set keyed [lsort -dictionary -index 4 $keyed]
    set keyed [lsort -real -decreasing -index 3 $keyed]
    lmap member $keyed { lrange $member 0 2 }
}

set totals [lrepeat $scan_chain_count 0]
set chains [lrepeat $scan_chain_count {}]
for {set segment 0} {$segment <= [llength $lanes]} {incr segment} {
    set members [clock_group_bands [dict get $segment_flops $segment]]
    set count [llength $members]
    set shares [lrepeat $scan_chain_count [expr {$count / $scan_chain_count}]]
    set ranked [lsort -integer -indices $totals]
    foreach chain [lrange $ranked 0 [expr {$count % $scan_chain_count - 1}]] {
        lset shares $chain [expr {[lindex $shares $chain] + 1}]
    }
    set first 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set share [lindex $shares $chain]
        set points {}
        foreach member [lrange $members $first [expr {$first + $share - 1}]] {
            lassign $member name x y
            dict set points $name [list $x $y]
        }
        incr first $share
        lset totals $chain [expr {[lindex $totals $chain] + $share}]

        if {$segment == 0} {
            set from [list port "scan_in\[$chain\]"]
        } else {
            set from [list lane [list [lindex $lane_names $segment-1] "scan_out\[$chain\]"]]
        }
        if {$segment == [llength $lanes]} {
            set to [list port "scan_out\[$chain\]"]
        } else {
            set to [list lane [list [lindex $lane_names $segment] "scan_in\[$chain\]"]]
        }
        set order [grouped_order [pin_place {*}$from] [pin_place {*}$to] $points]
        lset chains $chain [concat [lindex $chains $chain] [list [list $from $to $order]]]
    }
}
lappend chains [list [list [list port $scan_ring_in] [list port $scan_ring_out] \
    [grouped_order [pin_place port $scan_ring_in] [pin_place port $scan_ring_out] $ring_points]]]

# stitching: SCD of each flop from Q of the one before it, segment by
# segment, the old path between the segment's ends taken out
set created 0
foreach segments $chains {
    foreach segment $segments {
        lassign $segment from to order
        if {![llength $order]} continue
        set end [segment_end {*}$to]
        set old [$end getNet]
        $end disconnect
        remove_dead_drivers $old
        set previous [segment_start {*}$from]
        foreach name $order {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_path_$created"]
                $output connect $previous
                incr created
            }
        }
        $end connect $previous
    }
}

# port buffers on the scan ports that synthesis left without one: the ring
# chain's input, and the enable and mode, which are constant in both modes
foreach name [list $scan_ring_in scan_en scan_mode] {
    set net [port_net $name]
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lassign [center [[$block findBTerm $name] getBBox]] pin_x pin_y
    set x [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMin] + 2 * $dbu : [$core xMax] - 4 * $dbu}]
    insert_buffer -buffer_cell $scan_port_buffer -net $name -buffer_name scan_port -net_name scan_port \
        -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}

# A later repair removed the ring chain's port buffer once, so it is held.
foreach pin [[port_net $scan_ring_in] getITerms] {
    if {[$pin isInputSignal]} {
        set_dont_touch [get_cells [[$pin getInst] getName]]
    }
}

# Scan enable and mode reach registers in the lanes, which the clock can
# reach up to 0.06 ns after the top's mean at the fast corner, so a control
# that the SoC switches on that clock would arrive first. Both enter
# through a delay cell.
foreach name {scan_en scan_mode} {
    lassign [center [[$block findBTerm $name] getBBox]] pin_x pin_y
    set x [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMin] + 6 * $dbu : [$core xMax] - 8 * $dbu}]
    set delay [insert_buffer -buffer_cell $scan_head_delay -net $name -buffer_name scan_control_delay \
        -net_name scan_control_delay -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]]
    # left free, the repairs sized it down to a buf_1, which left 0.066 ns
    # of hold in shift, where scan_en is timed
    set_dont_touch $delay
}

# The lanes' timing views set no fanout limit, so repair would leave the
# scan enable behind a lane unbuffered. Each lane's enable output gets a
# buffer at its pin.
foreach lane $lane_names {
    set pin [lane_pin $lane scan_en_out]
    if {[$pin getNet] eq "NULL" || [llength [[$pin getNet] getITerms]] <= 2} continue
    lassign [center [$pin getBBox]] pin_x pin_y
    insert_buffer -buffer_cell $scan_port_buffer -net [[$pin getNet] getName] -buffer_name scan_enable_root \
        -net_name scan_enable_root -location [list [expr {double($pin_x) / $dbu + 2.0}] [expr {double($pin_y) / $dbu}]]
}

# Only the shift mode times a scan input port into the first flop of its
# chain, and the repairs see the functional mode alone, so each of these
# flops takes its scan input through delay cells for hold.
foreach segments $chains {
    lassign [lindex $segments 0] from to order
    if {[lindex $from 0] ne "port" || ![llength $order]} continue
    set head [lindex $order 0]
    lassign [center [[$block findInst $head] getBBox]] x y
    for {set cell 0} {$cell < $scan_head_delays} {incr cell} {
        set delay [insert_buffer -buffer_cell $scan_head_delay -load_pins [get_pins $head/SCD] -buffer_name scan_head_delay \
            -net_name scan_head_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        # the repairs after the tree took these out, as buffers that the
        # functional mode does not need
        set_dont_touch $delay
    }
}

# The scan enable and mode nets are constant under case analysis in both
# modes, so repair would leave them unbuffered. The constants are lifted
# for the repair, and the SDC is read again after it.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins {u_lane*/scan_en_out u_lane*/scan_mode_out}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
read_sdc $sdc_func

# scan enable trees: buffers and inverters from each source to every SCE
# pin and to the next lane's scan_en_in, with no inversion left at the end
set enable_pins {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && ![string match $spare_pattern [$inst getName]]} {
        lappend enable_pins [$inst getName]
    }
}
set reached {}
set inverted 0
set tree_nets 0
set widest 0
set widest_net ""
set lane_inputs {}
set sources [concat [list [port_net scan_en]] [lmap lane $lane_names { [lane_pin $lane scan_en_out] getNet }]]
foreach source $sources {
    if {$source eq "NULL"} continue
    set front [list [list $source 0]]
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
                dict incr reached [$inst getName]
                incr inverted [expr {$inversions % 2}]
            } elseif {$master eq $lane_master && [[$pin getMTerm] getName] eq "scan_en_in"} {
                lappend lane_inputs [list [$inst getName] [$source getName] [expr {$inversions % 2}]]
            } elseif {[string match sg13g2_buf_* $master] || $master eq $scan_head_delay} {
                lappend front [list [[$inst findITerm X] getNet] $inversions]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend front [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            } else {
                error "stitch: scan enable reaches [$inst getName] ($master)"
            }
        }
        if {$loads > $widest} {
            set widest $loads
            set widest_net [$net getName]
        }
    }
}
puts "stitch: scan enable reaches [dict size $reached] of [llength $enable_pins] SCE pins through $tree_nets nets, at most $widest loads a net"
set twice [dict keys [dict filter $reached value {[2-9]*}]]
set lane_inverted [llength [lsearch -all -index 2 $lane_inputs 1]]
if {[dict size $reached] != [llength $enable_pins] || [llength $twice] || $inverted || $widest > 8
    || [llength $lane_inputs] != [llength $lane_names] || $lane_inverted} {
    error "stitch: scan enable tree is wrong: [dict size $reached] of [llength $enable_pins] pins,\
        [llength $twice] twice, $inverted inverted, [llength $lane_inputs] lane inputs ($lane_inverted inverted),\
        $widest loads on $widest_net"
}

# scan mode passes from the port through each lane, buffered or delayed only
set previous [port_net scan_mode]
foreach lane $lane_names {
    set net [[lane_pin $lane scan_mode_in] getNet]
    while {$net ne $previous} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || !([string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
                || [[[$driver getInst] getMaster] getName] eq $scan_head_delay)} {
            error "stitch: $lane/scan_mode_in does not follow the scan mode of its west neighbour"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set previous [[lane_pin $lane scan_mode_out] getNet]
}

# chains: every scan flop once, clk flops only on the clk chains, lengths
# within one, no chain ending on a synchronizer's first stage
set seen {}
set lengths {}
set chain 0
foreach segments $chains {
    set members [concat {*}[lmap segment $segments { lindex $segment 2 }]]
    set kinds [lsort -unique [lmap name $members { dict get $clock_of $name }]]
    set expected [expr {$chain < $scan_chain_count ? $scan_clock : $scan_ring_clock}]
    if {[llength $members] && $kinds ne $expected} {
        error "stitch: chain $chain mixes the clocks $kinds"
    }
    if {[string match $synchronizer_first_stage [lindex $members end]]} {
        error "stitch: chain $chain ends on the synchronizer stage [lindex $members end]"
    }
    foreach name $members {
        dict incr seen $name
    }
    if {$chain < $scan_chain_count} {
        lappend lengths [llength $members]
    }
    incr chain
}
set twice [dict keys [dict filter $seen value {[2-9]*}]]
if {[dict size $seen] != [llength $flops] || [llength $twice]
    || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "stitch: chains hold [dict size $seen] of [llength $flops] flops, lengths $lengths, [llength $twice] flops twice"
}

# Every endpoint is timed, the scan inputs of the flops now included, but
# for the first flop of each chain. The functional mode declares the scan
# input ports false, and the shift mode times them.
set heads {}
foreach segments $chains {
    lassign [lindex $segments 0] from to order
    if {[lindex $from 0] eq "port" && [llength $order]} {
        lappend heads [string map {\\ ""} "[lindex $order 0]/SCD"]
    }
}
require_timed_endpoints $build/6_stitch_unconstrained.rpt $heads

# chain order, the lanes' own chains standing in by name
set order_file [open $build/scan_chains.txt w]
puts $order_file "chain position instance"
set summary [open $build/6_stitch.rpt w]
set chain 0
foreach segments $chains {
    set label [expr {$chain < $scan_chain_count ? $chain : "ring"}]
    set position 0
    set length 0
    foreach segment $segments {
        lassign $segment from to order
        set here [pin_place {*}$from]
        foreach name $order {
            set next [center [[$block findInst $name] getBBox]]
            set length [expr {$length + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
            set here $next
            puts $order_file "$label $position $name"
            incr position
        }
        set next [pin_place {*}$to]
        set length [expr {$length + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
        if {[lindex $to 0] eq "lane"} {
            puts $order_file "$label $position [lindex $to 1 0]"
            incr position
        }
    }
    set flops_on_chain [expr {$position - ($chain < $scan_chain_count ? [llength $lanes] : 0)}]
    puts $summary [format "chain_%s_top_flops    %d" $label $flops_on_chain]
    puts $summary [format "chain_%s_top_length_um %.0f" $label [expr {double($length) / $dbu}]]
    incr chain
}
close $order_file

estimate_parasitics -placement
puts $summary [format "scan_enable_nets     %d" $tree_nets]
puts $summary [format "setup_wns_ns         %.3f" [sta::worst_slack -max]]
puts $summary [format "hold_wns_ns          %.3f" [sta::worst_slack -min]]
close $summary

global_connect
write_db $build/6_stitch.odb
write_def $build/6_stitch.def
