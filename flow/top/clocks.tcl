# both corners in one session, the lane and the converter by their views
proc read_top_views {} {
    define_corners slow fast
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [macro_lefs $::macros] {
        read_lef $lef
    }
    read_lef $::converter_lef
    read_lef $::lane_lef
    foreach corner {slow fast} {
        set suffix [dict get $::corners $corner stdcell]
        foreach lib [corner_libs $corner $::macros] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::lane_views/${::lane_master}_$suffix.lib
        read_liberty -corner $corner [file dirname $::converter_lib]/${::converter_master}_$suffix.lib
    }
}

proc lanes_west_to_east {} {
    set lanes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::lane_master} {
            lappend lanes $inst
        }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
    lmap value $point { expr {double($value) / $::dbu} }
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [center [$pin getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    microns [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc sta_pins {pins} {
    lmap pin $pins { get_pins [pin_name $pin] }
}

# late arrival of the rising clock edge at a pin
proc rise_arrival {pin_name corner {clock clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin_name] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clocks: no rising $clock arrival at $pin_name"
    }
    return $late
}

proc rise_slew {pin_name corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 4 [get_pins $pin_name] }
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least most]} {
        error "clocks: no rising slew at $pin_name"
    }
    return $most
}

# The lane's registers are clocked later than its clock pin by the latency
# that its timing view gives for the slew at the pin. A view written with
# ideal clocks gives none, and the top cannot be balanced on it.
proc lane_latency {corner slew} {
    if {![info exists ::lane_latency_tables] || ![dict exists $::lane_latency_tables $corner]} {
        set file [open $::lane_views/${::lane_master}_[dict get $::corners $corner stdcell].lib]
        set text [read $file]
        close $file
        set start [string first max_clock_tree_path $text [string first {pin("clk")} $text]]
        if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "clocks: the lane's $corner view gives no clock latency"
        }
        set slews 0
        if {$template ne "scalar"} {
            regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> slews
        }
        set values [split $values ,]
        if {[tcl::mathfunc::max {*}$values] <= 0} {
            error "clocks: the lane's $corner view gives no clock latency; it was written with ideal clocks"
        }
        dict set ::lane_latency_tables $corner [list [split $slews ,] $values]
    }
    lassign [dict get $::lane_latency_tables $corner] slews values
    if {[llength $slews] == 1} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set x0 [lindex $slews $i-1]
    set x1 [lindex $slews $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc is_flop {inst} {
    set master [[$inst getMaster] getName]
    expr {[dict exists $::scan_twins $master] || $master in [dict values $::scan_twins]}
}

proc is_clock_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::clock_gate_cell}
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc driver_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

# register clock pins and gated nets below a net, through buffers and
# clock gates
proc tree_below {net} {
    set sinks {}
    set gated {}
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[is_flop $inst] && [[$pin getMTerm] getName] eq "CLK"} {
                lappend sinks $pin
            } elseif {[is_clock_gate $inst] && [[$pin getMTerm] getName] eq "CLK"} {
                lappend gated [output_of $inst]
                lappend front [output_of $inst]
            } elseif {[is_repeater $inst]} {
                lappend front [output_of $inst]
            }
        }
    }
    list $sinks $gated
}

# insert_buffer, giving the new buffer as a database instance
proc add_buffer {args} {
    $::block findInst [get_full_name [insert_buffer {*}$args]]
}

proc mean_arrival {pins corner} {
    mean [lmap pin $pins { rise_arrival [pin_name $pin] $corner }]
}


# The view's latency is the lane's latest register, without derates. The
# top's own arrivals are late-derated means, so the lane's figure is taken
# to its mean, by the spread that the view step measured at the same slew,
# and derated alike.
proc lane_mean_latency {corner slew} {
    if {![info exists ::lane_clock_figures] || ![dict exists $::lane_clock_figures $corner]} {
        set file $::lane_views/${::lane_master}_clock_[dict get $::corners $corner stdcell].txt
        if {![file exists $file]} {
            error "clocks: no lane clock figures $file"
        }
        set channel [open $file]
        dict set ::lane_clock_figures $corner [read $channel]
        close $channel
    }
    set figures [dict get $::lane_clock_figures $corner]
    expr {$::clock_late_derate * ([lane_latency $corner $slew] - [dict get $figures most] + [dict get $figures mean])}
}

proc lane_register_arrival {lane corner} {
    set pin [$lane getName]/clk
    expr {[rise_arrival $pin $corner] + [lane_mean_latency $corner [rise_slew $pin $corner]]}
}

# For repair only, each lane's registered outputs are taken as late as
# their budget allows: the lane's mean register latency and what the
# period leaves inside the lane after the output budget. The top's logic
# behind a lane output is then held to the budget, not to the lane's own
# faster launch. The final timing reads the views as they stand.
proc apply_lane_output_budgets {} {
    lane_mean_latency slow 0.0
    set figures [dict get $::lane_clock_figures slow]
    set inside [expr {$::lane_output_share_inside * $::period - $::setup_uncertainty}]
    set delay [expr {[dict get $figures mean] + $inside / $::clock_late_derate}]
    set count 0
    foreach lane [lanes_west_to_east] {
        foreach pin [get_pins [lmap port $::lane_registered_outputs { string cat [$lane getName]/ $port }]] {
            set_assigned_delay -cell -max -corner slow -from [get_pins [$lane getName]/clk] -to $pin $delay
            incr count
        }
    }
    puts [format "clocks: %d lane outputs taken at %.3f ns after their lane's clock pin, for repair" $count $delay]
}

# slew at a lane's clock pin against the one that its views assume
proc lane_pin_slew_error {lane corner} {
    lane_mean_latency $corner 0.0
    expr {[rise_slew [$lane getName]/clk $corner] - [dict get $::lane_clock_figures $corner slew]}
}


# Clock figures at each corner. Skew and insertion delay are those of the
# balanced registers. Each lane's registers are given by its clock pin and
# the latency of its timing view, the early port registers, the SRAM
# clocks, the converter's clock pin and the ring clock against their mean.
proc report_clock_balance {channel} {
    set regions {}
    foreach region $::tap_regions {
        set root [get_cells -quiet clk_${region}_root*]
        if {[llength $root]} {
            dict set regions $region [lindex [tree_below [output_of [$::block findInst [get_full_name $root]]]] 0]
        }
    }
    set early {}
    set early_root [get_cells -quiet clk_ports_root*]
    if {[llength $early_root]} {
        set early [lindex [tree_below [output_of [$::block findInst [get_full_name $early_root]]]] 0]
    }
    set srams {}
    foreach inst [$::block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach name $::sram_clock_pins {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend srams "[$inst getName]/$name"
            }
        }
    }
    set ring [lindex [tree_below [[$::block findBTerm $::ring_clock_port] getNet]] 0]
    set sinks [concat {*}[dict values $regions]]

    foreach corner {slow fast} {
        set latencies [lmap pin $sinks { rise_arrival [pin_name $pin] $corner }]
        set top [mean $latencies]
        set earliest [tcl::mathfunc::min {*}$latencies]
        set latest [tcl::mathfunc::max {*}$latencies]
        puts $channel [format "%s_insertion_delay_ns    %.3f mean, %.3f to %.3f" $corner $top $earliest $latest]
        puts $channel [format "%s_register_skew_ns      %.3f" $corner [expr {$latest - $earliest}]]
        dict for {region pins} $regions {
            set arrival [mean_arrival $pins $corner]
            puts $channel [format "%s_%s_registers_ns %.3f, %+.3f from the mean" $corner $region $arrival [expr {$arrival - $top}]]
        }
        foreach lane [lanes_west_to_east] {
            set pin [$lane getName]/clk
            set arrival [rise_arrival $pin $corner]
            set slew [rise_slew $pin $corner]
            set latency [lane_mean_latency $corner $slew]
            puts $channel [format "%s_%s_registers_ns  %.3f, pin %.3f + view %.3f, %+.3f from the mean, pin slew %.3f" $corner \
                [$lane getName] [expr {$arrival + $latency}] $arrival $latency [expr {$arrival + $latency - $top}] $slew]
        }
        if {[llength $early]} {
            set arrival [mean_arrival $early $corner]
            puts $channel [format "%s_port_registers_ns     %.3f, %+.3f from the mean" $corner $arrival [expr {$arrival - $top}]]
        }
        foreach pin $srams {
            set arrival [rise_arrival $pin $corner]
            puts $channel [format "%s_sram_clock_ns         %.3f, %.3f ahead, %s" $corner $arrival [expr {$top - $arrival}] $pin]
        }
        puts $channel [format "%s_converter_clock_ns    %.3f" $corner [rise_arrival $::converter_clock_pin $corner conv_clk]]
        set arrivals [lmap pin $ring { rise_arrival [pin_name $pin] $corner ring_clk }]
        puts $channel [format "%s_ring_clock_ns         %.3f mean, %.3f to %.3f" $corner [mean $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
