source flow/common.tcl
source flow/top/settings.tcl
source flow/top/clocks.tcl

read_top_views
read_db $build/6_stitch.odb
read_sdc $sdc_func
set_wire_values
set_extraction_rules_file $kit_platform/rcx_patterns.rules
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lanes west to east, and the clock spine: the port, then each lane's
# feedthrough output
set lanes [lanes_west_to_east]
set spine [list [[$block findBTerm clk] getNet]]
foreach lane $lanes {
    lappend spine [[$lane findITerm clk_thru_out] getNet]
}

# The spine runs at the height of the lanes' feedthrough pins, from the
# clock port or a lane's feedthrough output.
proc spine_driver {tap} {
    if {$tap == 0} {
        return [microns [center [[$::block findBTerm clk] getBBox]]]
    }
    microns [center [[[lindex $::lanes $tap-1] findITerm clk_thru_out] getBBox]]
}

proc on_spine {tap x} {
    set lane [lindex $::lanes [expr {min($tap, [llength $::lanes] - 1)}]]
    set y [lindex [microns [center [[$lane findITerm clk_thru_in] getBBox]]] 1]
    list [expr {max($x, [lindex [spine_driver $tap] 0] + $::lane_feed_offset)}] $y
}

# The SRAM clock pins stay off the tree while it is built, and join it
# afterwards about 0.6 ns ahead of the registers, because the SRAMs' input
# hold at the slow corner exceeds a register's clock-to-output.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach name $sram_clock_pins {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL"} continue
        if {[$pin getNet] ni $spine} {
            error "cts: [pin_name $pin] is not on the clock spine"
        }
        lappend sram_clocks [list $pin [lsearch $spine [$pin getNet]]]
        $pin disconnect
    }
}

# The registers that drive the centre's output ports take an early tap
# that does not wait for the lanes, to give the range lines' output budget
# the clock's latency. A register behind a clock gate gets a copy of the
# gate on the early tap. An empty list of ports leaves them balanced.
set early_pins {}
if {[llength $early_port_outputs]} {
    set early_pins [lmap pin [get_fanin -to [get_ports $early_port_outputs] -startpoints_only -flat] {
        sta::sta_to_db_pin $pin
    }]
}
set early_tap -1
set early_direct {}
set early_gated {}
foreach pin $early_pins {
    set net [$pin getNet]
    set tap [lsearch $spine $net]
    if {$tap < 0} {
        set gate [[driver_pin $net] getInst]
        if {![is_clock_gate $gate]} {
            error "cts: [pin_name $pin] is behind [$gate getName], not a clock gate"
        }
        set tap [lsearch $spine [[$gate findITerm CLK] getNet]]
        dict lappend early_gated [$gate getName] $pin
    } else {
        lappend early_direct $pin
    }
    if {$tap < 0 || ($early_tap >= 0 && $tap != $early_tap)} {
        error "cts: the port register [pin_name $pin] is not clocked from one tap with the others"
    }
    set early_tap $tap
}

set early_loads $early_direct
foreach {name pins} $early_gated {
    set gate [$block findInst $name]
    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_early"]
    foreach input {GATE SCE} {
        [$copy findITerm $input] connect [[$gate findITerm $input] getNet]
    }
    [$copy findITerm CLK] connect [lindex $spine $early_tap]
    set gated [odb::dbNet_create $block "${name}_early_clk"]
    [$copy findITerm GCLK] connect $gated
    foreach pin $pins {
        $pin disconnect
        $pin connect $gated
    }
    lassign [centroid $pins] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    lappend early_loads [$copy findITerm CLK]
    puts "cts: [llength $pins] port registers behind $name take its copy [$copy getName]"
}
set early_root ""
if {[llength $early_loads]} {
    set early_root [add_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins $early_loads] \
        -location [on_spine $early_tap [lindex [centroid $early_loads] 0]] -buffer_name clk_ports_root -net_name clk_ports]
    puts "cts: [llength $early_pins] port registers on the early tap of [lindex $tap_regions $early_tap]"
}

# Each tap of the spine feeds the next lane's clock pin through its own
# buffer, and the registers of its region through a root buffer on the
# spine. The spine buffer at each tap's driver keeps the load on a lane's
# feedthrough output small, which drives 0.1 pF with a slew of 0.86 ns at
# the slow corner. A tap that runs far gets repeaters along the way. The
# spine segments are kept with the x of their drivers.
set roots {}
set feeds {}
set segments {}
for {set tap 0} {$tap < [llength $spine]} {incr tap} {
    set net [lindex $spine $tap]
    set region [lindex $tap_regions $tap]
    set next [lindex $lanes $tap]
    set region_loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [$pin getInst] ne $next && [$pin getInst] ne $early_root} {
            lappend region_loads $pin
        }
    }
    if {[llength $region_loads]} {
        set root [add_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins $region_loads] \
            -location [on_spine $tap [lindex [centroid $region_loads] 0]] -buffer_name clk_${region}_root -net_name clk_$region]
        dict set roots $region $root
    }
    if {$next ne ""} {
        lassign [microns [center [[$next findITerm clk] getBBox]]] x y
        set feed [add_buffer -buffer_cell $lane_feed_buffer -load_pins [get_pins [$next getName]/clk] \
            -location [list [expr {$x - $lane_feed_offset}] $y] -buffer_name clk_[$next getName]_feed \
            -net_name clk_[$next getName]]
        dict set feeds [$next getName] $feed
    }

    lassign [spine_driver $tap] x y
    set reach 0.0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            set reach [expr {max($reach, [lindex [microns [center [$pin getBBox]]] 0] - $x)}]
        }
    }
    set buffer [add_buffer -buffer_cell $spine_buffer -net [$net getName] \
        -location [list [expr {$x + $lane_feed_offset}] [lindex [on_spine $tap $x] 1]] \
        -buffer_name clk_spine_$tap -net_name clk_spine_$tap]
    set net [output_of $buffer]
    dict set segments $tap [list [list $x $net]]
    while {$reach > $spine_repeater_pitch} {
        set x [expr {$x + $spine_repeater_pitch}]
        set beyond {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [lindex [microns [center [$pin getBBox]]] 0] > $x - $spine_repeater_pitch / 2} {
                lappend beyond $pin
            }
        }
        if {![llength $beyond]} break
        set buffer [add_buffer -buffer_cell $spine_buffer -load_pins [sta_pins $beyond] \
            -location [on_spine $tap $x] -buffer_name clk_spine_$tap -net_name clk_spine_$tap]
        set net [output_of $buffer]
        dict lappend segments $tap [list $x $net]
        set reach [expr {$reach - $spine_repeater_pitch}]
    }
}
puts "cts: [llength [get_cells clk_spine_*]] spine buffers"

# Trees are built below the region roots and the early tap, and on the
# ring clock. A tree takes in the delay behind the clock gates that it
# drives only if their own trees stand, so the gated nets are built first,
# the deepest first. The spine and the lane feeds keep the cells given here.
proc gated_nets {net depth} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_clock_gate $inst] && [[$pin getMTerm] getName] eq "CLK"} {
            lappend found [list [output_of $inst] [expr {$depth + 1}]]
            lappend found {*}[gated_nets [output_of $inst] [expr {$depth + 1}]]
        } elseif {[is_repeater $inst]} {
            lappend found {*}[gated_nets [output_of $inst] $depth]
        }
    }
    return $found
}

set tops [concat [lmap root [concat [dict values $roots] $early_root] { output_of $root }] \
    [list [[$block findBTerm $ring_clock_port] getNet]]]
set levels {}
foreach net $tops {
    foreach entry [gated_nets $net 0] {
        dict lappend levels [lindex $entry 1] [lindex $entry 0]
    }
}
set_dont_touch [get_cells clk_*]
set_dont_use $tree_dont_use
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    clock_tree_synthesis -clk_nets [lmap net [dict get $levels $depth] { get_nets [$net getName] }] \
        -sink_clustering_size $tree_cluster_size -buf_list $tree_buffers \
        -sink_clustering_buffer $tree_leaf_buffer -tree_buf $tree_branch_buffer
}
clock_tree_synthesis -clk_nets [lmap net $tops { get_nets [$net getName] }] -sink_clustering_size $tree_cluster_size \
    -buf_list $tree_buffers -sink_clustering_buffer $tree_leaf_buffer -tree_buf $tree_branch_buffer
unset_dont_use $tree_dont_use
detailed_placement
estimate_parasitics -placement

# The tree builder hangs up to a dozen branches on a root buffer that it
# is given, over the fanout limit of 8, so they are split under buffers of
# their own, west to east.
foreach root [concat [dict values $roots] $early_root] {
    set loads [lmap pin [[output_of $root] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] <= $tree_cluster_size} continue
    set groups [expr {int(ceil(double([llength $loads]) / $tree_cluster_size))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads [lmap entry [lsort -real -index 1 [lmap pin $loads { list $pin [lindex [center [$pin getBBox]] 0] }]] {
        lindex $entry 0
    }]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        add_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins $group] -location [centroid $group] \
            -buffer_name clk_split -net_name clk_split
    }
}
detailed_placement
estimate_parasitics -placement

set region_sinks {}
dict for {region root} $roots {
    dict set region_sinks $region [lindex [tree_below [output_of $root]] 0]
}
set early_sinks [expr {$early_root eq "" ? {} : [lindex [tree_below [output_of $early_root]] 0]}]
puts "cts: [join [lmap {region sinks} $region_sinks { format "%d registers %s" [llength $sinks] $region }] ", "],\
    [llength $early_sinks] on the early tap"

# SRAM clocks branch off their tap through one buffer at their middle
set sram_pins {}
foreach entry $sram_clocks {
    lassign $entry pin tap
    set at [lindex [microns [center [$pin getBBox]]] 0]
    set segment [lindex [dict get $segments $tap] 0 1]
    foreach entry [dict get $segments $tap] {
        if {[lindex $entry 0] <= $at} {
            set segment [lindex $entry 1]
        }
    }
    $pin connect $segment
    lappend sram_pins $pin
}
add_buffer -buffer_cell $sram_clock_branch -load_pins [sta_pins $sram_pins] \
    -location [centroid $sram_pins] -buffer_name sram_clock_branch -net_name sram_clock_branch]

# Balance at the slow corner. Every region's registers and every lane's
# registers are brought to the latest of them by pad buffers, at the
# region's root and at the lane's clock pin, and the SRAM clocks to their
# lead ahead of that.
proc balance_figures {corner} {
    set figures {}
    dict for {region sinks} $::region_sinks {
        dict set figures $region [mean_arrival $sinks $corner]
    }
    foreach lane $::lanes {
        dict set figures [$lane getName] [lane_register_arrival $lane $corner]
    }
    return $figures
}

set figures [balance_figures slow]
set target [tcl::mathfunc::max {*}[dict values $figures]]
puts [format "cts: registers aimed at %.3f ns at the slow corner" $target]
dict for {name value} $figures {
    puts [format "cts: before balance %-8s %.3f ns" $name $value]
}

unset_dont_touch [get_cells clk_*]
set pads 0
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set added 0
    dict for {name value} [balance_figures slow] {
        if {$value >= $target - $clock_balance_tolerance} continue
        if {[dict exists $roots $name]} {
            set after [dict get $roots $name]
            lassign [microns [center [$after getBBox]]] x y
            add_buffer -buffer_cell $clock_pad_buffer -net [[output_of $after] getName] -location [list $x $y] \
                -buffer_name clk_pad -net_name clk_pad
        } else {
            # a lane's pads go ahead of its feed, which keeps the pin's slew
            set feed [dict get $feeds $name]
            lassign [microns [center [$feed getBBox]]] x y
            add_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins [$feed getName]/A] \
                -location [list [expr {$x - $lane_feed_offset}] $y] -buffer_name clk_pad -net_name clk_pad
        }
        incr added
    }
    foreach pin $sram_pins {
        if {[rise_arrival [pin_name $pin] slow] >= $target - $sram_clock_lead - $clock_balance_tolerance} continue
        lassign [microns [center [$pin getBBox]]] x y
        set inst [$pin getInst]
        set y [expr {$y < [lindex [microns [center [$inst getBBox]]] 1] ? $y - $sram_halo - $row_height : $y + $sram_halo}]
        add_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins [pin_name $pin]] -location [list $x $y] \
            -buffer_name sram_clock_pad -net_name sram_clock_pad
        incr added
    }
    if {!$added} break
    incr pads $added
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $pads pad buffers in $round rounds"
foreach lane $lanes {
    foreach corner {slow fast} {
        set error [lane_pin_slew_error $lane $corner]
        puts [format "cts: %s clock pin slew at %s %+.3f ns from its views'" [$lane getName] $corner $error]
        if {abs($error) > $lane_pin_slew_tolerance} {
            error "cts: [$lane getName]'s clock pin slew at $corner is off its views' by over $lane_pin_slew_tolerance ns"
        }
    }
}
dict for {name value} [balance_figures slow] {
    puts [format "cts: after balance %-8s %.3f ns" $name $value]
    if {abs($value - $target) > $clock_balance_limit} {
        error [format "cts: %s at %.3f ns misses the aim of %.3f by over %.2f ns" $name $value $target $clock_balance_limit]
    }
}
foreach pin $sram_pins {
    set arrival [rise_arrival [pin_name $pin] slow]
    puts [format "cts: %s at %.3f ns" [pin_name $pin] $arrival]
    if {abs($arrival - ($target - $sram_clock_lead)) > $clock_balance_limit} {
        error "cts: [pin_name $pin] misses its aim by over $clock_balance_limit ns"
    }
}
# The tree keeps the cells it was built with. Left free, the repair below
# sized most of its buffers up to sg13g2_buf_16.
set_dont_touch [get_cells {clk_* sram_clock_* clkbuf_*}]

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
apply_lane_output_budgets
estimate_parasitics -placement

# repair at both corners: the converter's control pins and the SRAM
# inputs take most of the hold buffers
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# timing and clock figures at both corners
estimate_parasitics -placement
set summary [open $build/7_cts.rpt w]
foreach scene [sta::scenes] {
    set corner [$scene name]
    report_clock_skew -scenes $corner > $build/7_cts_skew_$corner.rpt
    report_clock_latency -scenes $corner -include_internal_latency > $build/7_cts_latency_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded > $build/7_cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $build/7_cts_hold_$corner.rpt
    puts $summary [format "%s_setup_wns_ns          %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%s_hold_wns_ns           %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_clock_balance $summary
foreach side {max min} kind {setup hold} {
    with_output_to_variable text { report_tns -$side -digits 3 }
    regexp {([-0-9.]+)\s*$} [string trim $text] -> total
    puts $summary [format "%-24s %.3f" ${kind}_tns_ns $total]
}
puts $summary "clock_buffers            [llength [get_cells {clkbuf_* clk_*}]]"
puts $summary "clock_pads               [llength [get_cells {clk_pad* sram_clock_pad*}]]"
puts $summary "hold_buffers             [llength [get_cells hold*]]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_cts_electrical.rpt

global_connect
write_db $build/7_cts.odb
write_def $build/7_cts.def
