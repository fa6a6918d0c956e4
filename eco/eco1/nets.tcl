source flow/common.tcl
source flow/top/settings.tcl
source flow/backend.tcl
source flow/top/clocks.tcl

read_top_views
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the nets that the change rerouted, as its report lists them
set names {}
set channel [open $build/eco.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^rerouted (\S+)$} $line -> name]} {
        lappend names $name
    }
}
close $channel
if {![llength $names]} {
    error "eco nets: $build/eco.rpt lists no rerouted net"
}

proc slack_through {net corner side} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return "untimed"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set out [open $build/eco_nets.rpt w]
puts $out [format "%-26s %6s %9s  %-12s %-12s %-12s %-12s" net pins length_um slow_setup slow_hold fast_setup fast_hold]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco nets: no net $name"
    }
    set length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {double([$wire getLength]) / $dbu}]
    }
    set figures {}
    foreach corner {slow fast} {
        foreach side {max min} {
            lappend figures [slack_through $name $corner $side]
        }
    }
    puts $out [format "%-26s %6d %9.1f  %-12s %-12s %-12s %-12s" $name [llength [$net getITerms]] $length {*}$figures]
}
close $out
