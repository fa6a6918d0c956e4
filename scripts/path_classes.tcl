# Every timed endpoint of one level, mode and corner whose worst path has
# less than a given slack, as a table of slack, startpoint and endpoint, for
# the grouping by class (scripts/path_classes.py). One corner a session.
# Inputs from the environment: PATHS_LEVEL (lane or top), PATHS_BUILD (the
# level's build folder, holding final.v and final.spef), PATHS_SDC,
# PATHS_CORNER (slow, typ or fast), PATHS_CHECK (setup or hold),
# PATHS_LIMIT (slack in ns below which an endpoint is listed), PATHS_OUT,
# and optionally PATHS_SPEF, a corner's parasitics as they are (such as a
# sign-off run's), in place of the flow's extraction scaled to the corner.
foreach name {PATHS_LEVEL PATHS_BUILD PATHS_SDC PATHS_CORNER PATHS_CHECK PATHS_LIMIT PATHS_OUT} {
    if {![info exists ::env($name)]} {
        error "path classes: $name is not set"
    }
}
set level $::env(PATHS_LEVEL)
set build $::env(PATHS_BUILD)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set limit $::env(PATHS_LIMIT)

if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) $build
}
source flow/common.tcl
source flow/$level/settings.tcl
if {$level eq "top"} {
    set lane_build [expr {[info exists ::env(PATHS_LANE_BUILD)] ? $::env(PATHS_LANE_BUILD) : "build/aphid_lane"}]
    set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    read_kit $corner $macros
    read_lef $lane_build/aphid_lane.lef
    read_lef views/rx_converter.lef
    read_liberty $lane_build/aphid_lane_${corner_name}.lib
    read_liberty views/rx_converter_${corner_name}.lib
    set design aphid_ssp
} else {
    read_kit $corner $macros
    set design aphid_lane
}
read_verilog $build/final.v
link_design $design
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} else {
    read_spef [corner_spef $build/final.spef $corner $::env(PATHS_OUT)/spef]
}
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
set channel [open $::env(PATHS_OUT)/${corner}_${check}.tsv w]
puts $channel "slack\tstartpoint\tendpoint"
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $channel [format "%.4f\t%s\t%s" [get_property $path_end slack] $start $end]
}
close $channel
puts "path classes: [llength $ends] endpoints below $limit ns ($level, $corner, $check)"
