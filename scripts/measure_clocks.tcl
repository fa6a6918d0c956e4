foreach name {CORNER LEVEL} {
    if {![info exists ::env($name)]} {
        puts "measure_clocks: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set level $::env(LEVEL)
set required [dict get {
    lane {LANE_DB LANE_CLOCKS}
    flat {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF FLAT_CLOCKS}
    top {TOP_DB LANE_CLOCKS FLAT_CLOCKS CLOCK_REPORT}
} $level]
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "measure_clocks: $name is not set"
        exit 1
    }
}
set database $::env([dict get {lane LANE_DB flat TOP_NETLIST top TOP_DB} $level])
if {![file exists $database]} {
    puts "measure_clocks: no database $database"
    exit 1
}
set ::env(BUILD_DIR) [file dirname $database]
source flow/common.tcl
source flow/[expr {$level eq "lane" ? "lane" : "top"}]/settings.tcl
set parasitic_folder [file join [file dirname $::env([lindex $required end])] parasitics]

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    list [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc is_flop {master} {
    expr {[dict exists $::scan_twins $master] || $master in [dict values $::scan_twins]}
}

# late arrival of the rising edge of clk at every flop's clock pin, by
# instance; SRAM clock pins apart
proc register_arrivals {} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "measure_clocks: no clk arrival at [get_full_name $pin]"
        }
        if {[is_flop [[$inst getMaster] getName]]} {
            lappend flops [list $inst $arrival [get_full_name $pin]]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend srams [list $inst $arrival [get_full_name $pin]]
        }
    }
    if {![llength $flops]} {
        error "measure_clocks: clk reaches no register"
    }
    list $flops $srams
}

# parasitics of the routed database where given, else placement estimates
proc read_parasitics {variable} {
    set_wire_values
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        if {![file exists $::env($variable)]} {
            error "measure_clocks: no parasitics $::env($variable)"
        }
        read_spef [corner_spef $::env($variable) $::corner $::parasitic_folder/[file tail [file dirname $::env($variable)]]]
        return "extracted ($::env($variable), $::corner capacitance)"
    }
    estimate_parasitics -placement
    return "placement estimates"
}

# lane: insertion delay and skew of its own registers, for the top session
if {$level eq "lane"} {
    read_kit $corner $macros
    read_db $database
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    set parasitics [read_parasitics LANE_SPEF]
    lassign [register_arrivals] flops srams
    lassign [spread [lmap flop $flops { lindex $flop 1 }]] count least average most
    set channel [open $::env(LANE_CLOCKS) w]
    puts $channel [list corner $corner database $database parasitics $parasitics registers $count \
        least $least mean $average most $most sram_mean [mean [lmap sram $srams { lindex $sram 1 }]]]
    close $channel
    puts [format "measure_clocks: lane %s, %d registers from %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $corner $count $least $most $average [expr {$most - $least}]]
    exit 0
}

# both levels flat, each lane from its netlist and parasitics: the lanes'
# registers as the top clocks them, late-derated as the constraints say,
# and the latest of them without derates, as the lanes' views count it
if {$level eq "flat"} {
    foreach lib [corner_libs $corner $macros] {
        read_liberty $lib
    }
    read_liberty [file dirname $converter_lib]/${converter_master}_[dict get $corners $corner stdcell].lib
    read_verilog $::env(LANE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier $design
    set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
    set lane_spef [corner_spef $::env(LANE_SPEF) $corner $parasitic_folder/lane]
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
    read_spef [corner_spef $::env(TOP_SPEF) $corner $parasitic_folder/top]
    set parasitics "extracted ($::env(TOP_SPEF), $corner capacitance), lanes flat from $::env(LANE_SPEF)"
    set ::clock_tree_built 1
    source $sdc_func
    set_propagated_clock [all_clocks]

    proc arrival {pin} {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            error "measure_clocks: no clk arrival at [get_full_name $pin]"
        }
        return $value
    }

    set figures {}
    foreach lane $lanes {
        set flops {}
        foreach pin [all_registers -clock clk -clock_pins] {
            set name [get_full_name $pin]
            if {[string first $lane/ $name] != 0 || [get_property $pin lib_pin_name] ne "CLK"} continue
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend flops $pin
        }
        if {![llength $flops]} {
            error "measure_clocks: clk reaches no register of $lane"
        }
        dict set figures $lane registers [spread [lmap pin $flops { arrival $pin }]]
        dict set figures $lane pins $flops

        # the clock pin itself has no arrival flat, so the first loads
        # inside the lane stand for it
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
            if {[get_property $pin is_hierarchical]} continue
            if {[string first $lane/ [get_full_name $pin]] == 0 && [get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        if {![llength $loads]} {
            error "measure_clocks: $lane/clk reaches no cell"
        }
        dict set figures $lane loads $loads
        dict set figures $lane pin [tcl::mathfunc::min {*}[lmap pin $loads { arrival $pin }]]
        dict set figures $lane slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max_rise }]]
    }
    # The top's own regions where FLAT_REGIONS lists them, for the clock
    # trim: each region's registers by their clock pins, late-derated as
    # the lanes' registers above.
    set regions {}
    if {[info exists ::env(FLAT_REGIONS)] && $::env(FLAT_REGIONS) ne ""} {
        set channel [open $::env(FLAT_REGIONS)]
        set wanted [read $channel]
        close $channel
        set clock_pins {}
        foreach pin [all_registers -clock clk -clock_pins] {
            dict set clock_pins [string map {\\ {}} [get_full_name $pin]] $pin
        }
        dict for {region names} $wanted {
            set values {}
            foreach name $names {
                set key [string map {\\ {}} $name]
                if {![dict exists $clock_pins $key]} {
                    error "measure_clocks: no register clock pin $name of region $region in the flat design"
                }
                lappend values [arrival [dict get $clock_pins $key]]
            }
            if {![llength $values]} {
                error "measure_clocks: region $region lists no register"
            }
            dict set regions $region [spread $values]
        }
    }
    set_timing_derate -early -cell_delay -net_delay 1.0
    set_timing_derate -late -cell_delay -net_delay 1.0
    foreach lane $lanes {
        dict set figures $lane plain [spread [lmap pin [dict get $figures $lane pins] { arrival $pin }]]
        dict set figures $lane plain_pin [tcl::mathfunc::min {*}[lmap pin [dict get $figures $lane loads] { arrival $pin }]]
        dict unset figures $lane pins
        dict unset figures $lane loads
    }
    set channel [open $::env(FLAT_CLOCKS) w]
    puts $channel [list corner $corner parasitics $parasitics lanes $figures regions $regions]
    close $channel
    dict for {lane entry} $figures {
        puts [format "measure_clocks: flat %s %s, %d registers, mean %.3f, derated; latest %.3f without derates" \
            $corner $lane [lindex [dict get $entry registers] 0] [lindex [dict get $entry registers] 2] \
            [lindex [dict get $entry plain] 3]]
    }
    exit 0
}

# top, with the lane's and the converter's timing views at this corner.
# A lane's view may be off its latency in the top by 0.02 ns.
set view_latency_tolerance 0.02
if {![file exists $::env(LANE_CLOCKS)]} {
    puts "measure_clocks: no lane figures $::env(LANE_CLOCKS)"
    exit 1
}
set channel [open $::env(LANE_CLOCKS)]
set lane_figures [read $channel]
close $channel
if {[dict get $lane_figures corner] ne $corner} {
    puts "measure_clocks: the lane figures are of the [dict get $lane_figures corner] corner"
    exit 1
}
if {![file exists $::env(FLAT_CLOCKS)]} {
    puts "measure_clocks: no flat figures $::env(FLAT_CLOCKS)"
    exit 1
}
set channel [open $::env(FLAT_CLOCKS)]
set flat_figures [read $channel]
close $channel
if {[dict get $flat_figures corner] ne $corner} {
    puts "measure_clocks: the flat figures are of the [dict get $flat_figures corner] corner"
    exit 1
}

set suffix [dict get $corners $corner stdcell]
read_kit $corner $macros
read_lef $converter_lef
read_lef $lane_lef
set lane_view $lane_views/${lane_master}_$suffix.lib
read_liberty $lane_view
read_liberty [file dirname $converter_lib]/${converter_master}_$suffix.lib
read_db $database
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set parasitics [read_parasitics TOP_SPEF]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock-to-register latency that the lane's timing view gives at a slew
proc view_latency {file slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set start [string first max_clock_tree_path $text $start]
    if {$start < 0 || ($end > 0 && $start > $end)
            || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "measure_clocks: $file gives no clock latency for clk"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> slews
    set slews [split $slews ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    lassign [lrange $slews $i-1 $i] x0 x1
    lassign [lrange $values $i-1 $i] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# regions between the lanes, west to east, each named after its tap
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $lane_master ? $inst : [continue]} }]]
if {[llength $lanes] != 4} {
    puts "measure_clocks: [llength $lanes] instances of $lane_master, not 4"
    exit 1
}
set edges [lmap lane $lanes { [$lane getBBox] xMin }]

# The port registers of the centre run on an early tap, so they are kept
# out of the centre's figures.
set port_pins [lmap pin [get_fanin -to [get_ports $early_port_outputs] -startpoints_only -flat] {
    get_full_name $pin
}]

lassign [register_arrivals] flops srams
set groups {}
foreach flop $flops {
    lassign $flop inst arrival name
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set region [lindex $tap_regions [llength [lmap edge $edges { expr {$x > $edge ? 1 : [continue]} }]]]
    if {$name in $port_pins} {
        set region centre_ports
    }
    dict lappend groups $region $arrival
}
puts "measure_clocks: [llength $flops] top registers, [llength $port_pins] of them on the early port tap"

set report [open $::env(CLOCK_REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}

line "Clock clk at the $corner corner, late rising edge, in ns"
line "top: $database, $parasitics"
line "lane: [dict get $lane_figures database], [dict get $lane_figures parasitics]"
line "lanes in the top: [dict get $flat_figures parasitics]"
line ""
line [format "%-22s %4s %6s %8s %8s %8s" "sinks" tap count first mean last]

proc row {label tap figures} {
    lassign $figures count least average most
    line [format "%-22s %4s %6d %8.3f %8.3f %8.3f" $label $tap $count $least $average $most]
}

set lane_rows {}
set chain {}
for {set tap 0} {$tap < [llength $tap_regions]} {incr tap} {
    set region [lindex $tap_regions $tap]
    if {[dict exists $groups $region]} {
        set figures [spread [dict get $groups $region]]
        row "$region registers" $tap $figures
        lappend chain $region $figures
    }
    if {$region eq "centre"} {
        if {[dict exists $groups centre_ports]} {
            row "centre port registers" early [spread [dict get $groups centre_ports]]
        }
        if {[llength $srams]} {
            row "centre SRAM clocks" $tap [spread [lmap sram $srams { lindex $sram 1 }]]
        }
    }
    if {$tap >= [llength $lanes]} continue

    set lane [lindex $lanes $tap]
    set pin [get_pins [$lane getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
        error "measure_clocks: no clk arrival or slew at [$lane getName]/clk"
    }
    row "[$lane getName] clk pin" $tap [list 1 $arrival $arrival $arrival]
    set figures [dict get $flat_figures lanes [$lane getName] registers]
    row "[$lane getName] registers" $tap $figures
    lappend chain [$lane getName] $figures
    lappend lane_rows [list [$lane getName] $tap $region $arrival $slew [view_latency $lane_view $slew]]
}


line ""
line [format "Inside the lane: insertion delay %.3f mean, %.3f to %.3f, skew %.3f, SRAM clocks at %.3f" \
    [dict get $lane_figures mean] [dict get $lane_figures least] [dict get $lane_figures most] \
    [expr {[dict get $lane_figures most] - [dict get $lane_figures least]}] [dict get $lane_figures sram_mean]]
line "Lanes flat in the top: the latest register less the clock pin, without derates, against the view at the pin's slew:"
line [format "%-10s %4s %-14s %10s %10s %12s %12s %10s" lane tap "tap registers" "pin" "pin slew" \
    "in the top" "view" "view error"]
set misses {}
foreach entry $lane_rows {
    lassign $entry name tap region arrival slew latency
    set top [expr {[dict exists $groups $region] ? [format %.3f [mean [dict get $groups $region]]] : "none"}]
    set flat [dict get $flat_figures lanes $name]
    set own [expr {[lindex [dict get $flat plain] 3] - [dict get $flat plain_pin]}]
    set latency [view_latency $lane_view [dict get $flat slew]]
    set error [expr {$latency - $own}]
    line [format "%-10s %4d %-14s %10.3f %10.3f %12.3f %12.3f %+10.3f" $name $tap $top [dict get $flat pin] \
        [dict get $flat slew] $own $latency $error]
    if {abs($error) > $view_latency_tolerance} {
        lappend misses [format "%s's view latency is %+.3f ns off its latency in the top" $name $error]
    }
}
set means [lmap entry $lane_rows { lindex [dict get $chain [lindex $entry 0]] 2 }]
set lane_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
line [format "Lane register means %.3f to %.3f, %.3f apart (the clock tree's balance limit %.3f)" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $lane_spread $clock_balance_limit]
if {$lane_spread > $clock_balance_limit} {
    lappend misses [format "the lanes' register means lie %.3f ns apart" $lane_spread]
}

# skew of neighbours along the data flow, each against the one west of it
line ""
line [format "%-34s %10s %10s" "neighbours, west to east" "mean skew" "worst skew"]
foreach {west west_figures} [lrange $chain 0 end-2] {east east_figures} [lrange $chain 2 end] {
    lassign $west_figures - west_least west_mean west_most
    lassign $east_figures - east_least east_mean east_most
    set worst [expr {abs($east_most - $west_least) > abs($east_least - $west_most)
        ? $east_most - $west_least : $east_least - $west_most}]
    line [format "%-34s %+10.3f %+10.3f" "$west to $east" [expr {$east_mean - $west_mean}] $worst]
}

# skew at each tap: the lane's registers against the top registers it feeds beside
line ""
line [format "%-34s %10s" "tap, lane registers less top" "mean skew"]
foreach entry $lane_rows {
    lassign $entry name tap region
    if {![dict exists $groups $region]} {
        line [format "%-34s %10s" "$tap $region, $name" "no top registers"]
        continue
    }
    set lane_mean [lindex [dict get $chain $name] 2]
    line [format "%-34s %+10.3f" "$tap $region, $name" [expr {$lane_mean - [mean [dict get $groups $region]]}]]
}
close $report
foreach miss $misses {
    puts "measure_clocks: MISS $miss"
}
exit [expr {[llength $misses] ? 1 : 0}]
