source flow/common.tcl
source flow/lane/settings.tcl
source flow/backend.tcl

# both corners in one session, so that repair sees setup at slow and hold at fast
read_corners {slow fast} $macros
read_db $build/6_stitch.odb
read_sdc $sdc_func
set_wire_values
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# late arrival of the rising clock edge at a pin
proc rise_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin_name] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at $pin_name"
    }
    return $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The SRAM clock pins stay off the tree while it is built. They join it
# afterwards about 0.6 ns ahead of the registers, because the SRAMs' input
# hold at the slow corner exceeds a register's clock-to-output.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm A_CLK]
    if {$pin ne "NULL"} {
        if {[$pin getNet] ne $clock_net} {
            error "cts: [$inst getName]/A_CLK is not on clk"
        }
        $pin disconnect
        lappend sram_clocks $pin
    }
}

# register tree, gated branches included
clock_tree_synthesis -sink_clustering_size $tree_cluster_size
detailed_placement
estimate_parasitics -placement

# The SRAM clocks branch off at the clock pin through a buffer beside the
# root of the tree, which carries their long wires so that the registers'
# tree keeps its own delays. Buffers at each SRAM pin make up the rest.
set root [lindex [lmap pin [$clock_net getITerms] { expr {[$pin isInputSignal] ? [$pin getInst] : [continue]} }] 0]
lassign [center [$root getBBox]] root_x root_y
foreach pin $sram_clocks {
    $pin connect $clock_net
}
insert_buffer -buffer_cell $sram_clock_branch -load_pins [lmap pin $sram_clocks { get_pins "[[$pin getInst] getName]/A_CLK" }] \
    -buffer_name sram_clock_branch -net_name sram_clock_branch \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
detailed_placement
estimate_parasitics -placement

# mean register latency at the slow corner, and the aim of the SRAM clocks;
# the spare flops have their clock pins tied
set register_pins [lmap pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    expr {[string match */A_CLK $name] || [string match $spare_pattern $name] ? [continue] : $name}
}]
set register_latency [mean [lmap pin $register_pins { rise_arrival $pin slow }]]
set sram_target [expr {$register_latency - $sram_clock_lead}]
puts [format "cts: registers at %.3f ns on average at the slow corner, SRAM clocks aimed at %.3f ns" \
    $register_latency $sram_target]

# Pads at one SRAM unload the shared branch and speed up the others, so
# they are added in rounds until every SRAM is within 50 ps of its aim.
set pads 0
for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach pin $sram_clocks {
        set inst [$pin getInst]
        set pin_name "[$inst getName]/A_CLK"
        if {[rise_arrival $pin_name slow] >= $sram_target - 0.05} continue
        lassign [center [$pin getBBox]] pin_x pin_y
        set pad_y [expr {double($pin_y) / $dbu}]
        if {$pin_y < [lindex [center [$inst getBBox]] 1]} {
            set pad_y [expr {$pad_y - $macro_halo - $row_height}]
        } else {
            set pad_y [expr {$pad_y + $macro_halo}]
        }
        insert_buffer -buffer_cell $sram_clock_pad -load_pins [get_pins $pin_name] \
            -buffer_name sram_clock_pad -net_name sram_clock_pad \
            -location [list [expr {double($pin_x) / $dbu}] $pad_y]
        incr added
    }
    if {!$added} break
    incr pads $added
    detailed_placement
    estimate_parasitics -placement
}
foreach pin $sram_clocks {
    set pin_name "[[$pin getInst] getName]/A_CLK"
    puts [format "cts: %s at %.3f ns at the slow corner" $pin_name [rise_arrival $pin_name slow]]
    if {abs([rise_arrival $pin_name slow] - $sram_target) > 0.1} {
        error "cts: $pin_name misses its aim by over 0.1 ns"
    }
}
puts "cts: $pads pad buffers on the SRAM clocks"
set_dont_touch [get_cells {sram_clock_branch* sram_clock_pad*}]

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Timing and clock figures at both corners. The skew is that of the
# registers alone, since the SRAMs and the clock gates are early on purpose.
estimate_parasitics -placement
set summary [open $build/7_cts.rpt w]
foreach scene [sta::scenes] {
    set corner [$scene name]
    report_clock_skew -scenes $corner > $build/7_cts_skew_$corner.rpt
    report_clock_latency -scenes $corner > $build/7_cts_latency_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded > $build/7_cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $build/7_cts_hold_$corner.rpt
    set latencies [lmap pin $register_pins { rise_arrival $pin $corner }]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    puts $summary [format "%s_setup_wns_ns        %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%s_hold_wns_ns         %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $summary [format "%s_insertion_delay_ns  %.3f mean, %.3f to %.3f" $corner [mean $latencies] $earliest $latest]
    puts $summary [format "%s_register_skew_ns    %.3f" $corner [expr {$latest - $earliest}]]
    foreach pin $sram_clocks {
        set pin_name "[[$pin getInst] getName]/A_CLK"
        set arrival [rise_arrival $pin_name $corner]
        puts $summary [format "%s_sram_clock_ns       %.3f, %.3f ahead, %s" $corner $arrival [expr {[mean $latencies] - $arrival}] $pin_name]
    }
}
foreach side {max min} kind {setup hold} {
    with_output_to_variable text { report_tns -$side -digits 3 }
    regexp {([-0-9.]+)\s*$} [string trim $text] -> total
    puts $summary [format "%-21s %.3f" ${kind}_tns_ns $total]
}
puts $summary "clock_buffers         [llength [get_cells clkbuf_*]]"
puts $summary "hold_buffers          [llength [get_cells hold*]]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_cts_electrical.rpt

global_connect
write_db $build/7_cts.odb
write_def $build/7_cts.def
