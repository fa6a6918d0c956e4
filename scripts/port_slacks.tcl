if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build/aphid_ssp
}
source flow/common.tcl
source flow/top/settings.tcl

set corner $::env(CORNER)
set suffix [dict get $corners $corner stdcell]
set out $::env(SLACK_OUT)

# The port budgets count from the clock ports, in both designs, since a
# model has no registers to take a mean clock arrival from. The routed top
# can also be timed as sign-off times it, from the mean arrival.
if {$::env(SLACK_DESIGN) eq "flat"} {
    if {[info exists ::env(SLACK_FROM_MEAN_ARRIVAL)]} {
        set ::clock_tree_built 1
    }
    foreach lib [corner_libs $corner $macros] {
        read_liberty $lib
    }
    read_liberty $lane_views/${lane_master}_$suffix.lib
    read_liberty [file dirname $converter_lib]/${converter_master}_$suffix.lib
    read_verilog $build/final.v
    link_design $design
    set parasitics $::env(SLACK_SPEF)
    read_spef $parasitics
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    read_spef $parasitics
} else {
    read_liberty [kit_file lib sg13g2_stdcell_$suffix.lib]
    read_liberty $::env(SLACK_MODEL)
    read_verilog $::env(SLACK_WRAPPER)
    link_design ${design}_wrapper
    read_sdc $::env(SLACK_SDC)
    set_propagated_clock [all_clocks]
}

# worst path from each input and to each output, setup and hold
proc worst {selection side} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return [get_property $worst slack]
}

set channel [open $out w]
set clocks [lmap clock [all_clocks] { get_name $clock }]

# The budgets of the specification count from the mean clock arrival at the
# registers, which only the routed top can give.
if {$::env(SLACK_DESIGN) eq "flat"} {
    foreach clock {clk ring_clk} {
        puts $channel [format "# %s %.4f" $clock [mean_clock_arrival $clock]]
    }
}

foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
    foreach port [lsort [lmap port $ports { get_full_name $port }]] {
        if {$port in $clocks} continue
        foreach side {max min} {
            set slack [worst [list $direction [get_ports $port]] $side]
            if {$slack ne ""} {
                puts $channel [format "%s %s %.4f" $port $side $slack]
            }
        }
    }
}
close $channel
