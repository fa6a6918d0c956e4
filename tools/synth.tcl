# synthesis of one level, driven by SYNTH_* in the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
set_thread_count [setting SYNTH_THREADS 8]

# libraries, standard cells first for the units
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# registers stay as written, so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
foreach box [setting SYNTH_BLACKBOXES] {
    read_rtl -blackbox $box
}
foreach module [setting SYNTH_KEEP_MODULES] {
    set_keep_hierarchy $module
}
set parameters {}
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}[setting SYNTH_RTL]
link_design
read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

# The layout estimate leaves out the constraints' late derate unless told.
if {[setting SYNTH_DERATE] ne ""} {
    set_layout_estimate -figures [list derate [setting SYNTH_DERATE]]
}

synthesize -effort [setting SYNTH_EFFORT medium]

report_results > $reports/synth_results.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
write_netlist $netlist

# cell counts: standard cells, logic without buffers and ties, flops, areas
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    dict set flops [get_full_name $cell] 1
}
set counts [dict create cells 0 logic 0 flops 0 cell_area 0.0 macros 0 macro_area 0.0]
foreach cell [get_cells *] {
    set area [get_property $cell area]
    set lib_cell [get_lib_cells -quiet */[get_property $cell ref_name]]
    # black boxes without a Liberty view have no area yet
    if {$area eq ""} {
        set area 0.0
    }
    if {![llength $lib_cell] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    set master [get_property $cell ref_name]
    if {[dict exists $flops [get_full_name $cell]]} {
        dict incr counts flops
    } elseif {![get_property [lindex $lib_cell 0] is_buffer] && ![string match *tie* $master]} {
        dict incr counts logic
    }
}
set out [open $reports/synth_counts.rpt w]
puts $out "top $top"
dict for {key value} $counts {
    puts $out [format "%-11s %s" $key $value]
}
close $out
