if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build/aphid_ssp
}
source flow/common.tcl
source flow/top/settings.tcl

set started [clock milliseconds]

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [input $name]
    if {![file isfile $file]} {
        error "flat timing: $file ($name) is missing"
    }
    return $file
}

set corner [input FLAT_CORNER]
set out [input FLAT_OUT]
set top_netlist [input_file FLAT_TOP_NETLIST]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_parasitics [input_file FLAT_TOP_SPEF]

# one SPEF for each lane, west to east
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_parasitics [input FLAT_LANE_SPEFS]
if {[llength $lane_parasitics] == 1} {
    set lane_parasitics [lrepeat [llength $lanes] $lane_parasitics]
}
if {[llength $lane_parasitics] != [llength $lanes]} {
    error "flat timing: FLAT_LANE_SPEFS names [llength $lane_parasitics] files for [llength $lanes] lanes"
}
foreach file $lane_parasitics {
    if {![file isfile $file]} {
        error "flat timing: $file (FLAT_LANE_SPEFS) is missing"
    }
}
file mkdir $out $out/parasitics

# Both levels are extracted with the kit's nominal rules, which have no
# other corner. As in sign-off, the capacitance unit of each file is scaled
# 12% up at the slow corner and 12% down at the fast one, the spread of the
# kit's other rule sets.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $capacitance_scale $corner]} {
    error "flat timing: no capacitance scale for the corner $corner"
}

proc corner_parasitics {file} {
    if {[dict exists $::parasitic_copies $file]} {
        return [dict get $::parasitic_copies $file]
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set header [string range $text 0 [string first *NAME_MAP $text]]
    if {![regexp -indices {\*C_UNIT\s+([0-9.eE+-]+)\s+PF} $header -> unit]} {
        error "flat timing: $file gives no capacitance unit in pF"
    }
    set value [expr {[string range $text {*}$unit] * [dict get $::capacitance_scale $::corner]}]
    set copy $::out/parasitics/${::corner}_[file tail [file dirname $file]]_[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel [string replace $text {*}$unit $value]
    close $channel
    puts "flat timing: $file timed with a capacitance unit of $value pF as $copy"
    dict set ::parasitic_copies $file $copy
    return $copy
}

set parasitic_copies {}
set top_copy [corner_parasitics $top_parasitics]
set lane_copies [lmap file $lane_parasitics { corner_parasitics $file }]

# cells, SRAMs and the converter at this corner
foreach lib [corner_libs $corner $macros] {
    read_liberty $lib
}
read_liberty [file dirname $converter_lib]/${converter_master}_[dict get $corners $corner stdcell].lib

# the top with every lane as its netlist
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier $design

foreach lane $lanes {
    set instance [get_cells $lane]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
        error "flat timing: $lane is not linked to the lane's netlist"
    }
    if {![llength [get_cells $lane/*]]} {
        error "flat timing: $lane holds no cells"
    }
}

proc read_parasitics {} {
    foreach lane $::lanes file $::lane_copies {
        read_spef -path $lane $file
    }
    read_spef $::top_copy
}

# The functional constraints are read as they stand. Their case analysis on
# the lanes' scan enable and mode outputs now lands on hierarchical pins,
# which is harmless, since the constants also reach there through the lanes'
# own buffers. Port budgets count from the mean arrival over the lanes'
# registers as well as the top's.
read_parasitics
set ::clock_tree_built 1

# A run at another period takes a copy of the constraints with that period,
# for the 115 MHz operation of the specification.
if {[info exists ::env(FLAT_PERIOD_NS)] && $::env(FLAT_PERIOD_NS) ne ""} {
    set channel [open $sdc_func]
    set text [read $channel]
    close $channel
    if {![regsub -line {^set period [0-9.]+$} $text "set period $::env(FLAT_PERIOD_NS)" text]} {
        error "flat timing: $sdc_func sets no period"
    }
    set sdc_func $out/func_[string map {. _} $::env(FLAT_PERIOD_NS)].sdc
    set channel [open $sdc_func w]
    puts -nonewline $channel $text
    close $channel
}
source $sdc_func
puts "flat timing: clk period [get_property [get_clocks clk] period] ns"
set_propagated_clock [all_clocks]

# Loads set by the constraints reach the timer only once the parasitics are
# read again after them.
read_parasitics

set failures {}
set summary [open $out/$corner.rpt w]
set paths [open $out/${corner}_paths.rpt w]
set groups [open $out/${corner}_groups.rpt w]

proc figure {name value {note ""}} {
    set text [format "%-36s %s" ${::corner}_$name $value]
    if {$note ne ""} {
        append text "  $note"
    }
    puts $::summary $text
    puts "flat timing: $text"
}

proc time_value {value} {
    format %.3f $value
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# parasitics
with_output_to_variable text { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial
figure unannotated_drivers $unannotated
figure partially_annotated_drivers $partial

# whole design; at the fast corner hold must also reach the release's bar
# (FLAT_HOLD_BAR_NS), which every worst hold at fast must meet flat as at
# both levels
set hold_bar [expr {[info exists ::env(FLAT_HOLD_BAR_NS)] && $::env(FLAT_HOLD_BAR_NS) ne "" ? $::env(FLAT_HOLD_BAR_NS) : 0.0}]
foreach side {max min} kind {setup hold} {
    set worst [worst_slack -$side]
    figure ${kind}_wns_ns [time_value $worst]
    figure ${kind}_tns_ns [time_value [total_negative_slack -$side]]
    if {$worst < 0} {
        lappend failures "$kind WNS [time_value $worst] ns"
    } elseif {$kind eq "hold" && $corner eq "fast" && [time_value $worst] < $hold_bar} {
        lappend failures "hold WNS [time_value $worst] ns under the bar of $hold_bar ns at fast"
    }
}

# worst paths of each path group: ten endpoints, then the worst three in full
foreach side {max min} kind {setup hold} {
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 }
    puts $groups "== worst $kind endpoints of each path group\n$text"
}
foreach side {max min} kind {setup hold} {
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 }
    puts $groups "== worst $kind paths of each path group\n$text"
}
close $groups

# worst path of a selection, in full to the path report and as its slack to
# the summary; an empty selection fails, since every one names real paths
proc worst_path {name side selection} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set found [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
        figure ${name}_${kind}_ns none
        lappend ::failures "no $kind path for $name"
        return
    }
    set worst [lindex $found 0]
    foreach path $found {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    figure ${name}_${kind}_ns [time_value $slack] \
        "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    if {$slack < 0} {
        lappend ::failures "$name $kind [time_value $slack] ns"
    }
    with_output_to_variable text {
        report_checks {*}$selection -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3
    }
    puts $::paths "== $name, worst $kind\n$text"
}

# across the lane boundaries
set lane_cells {}
foreach lane $lanes {
    dict set lane_cells $lane [get_cells $lane/*]
}
set top_cells [get_cells -filter "is_hierarchical == 0" *]
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]

foreach side {max min} {
    dict for {lane cells} $lane_cells {
        set others [concat {*}[dict values [dict remove $lane_cells $lane]]]
        worst_path ${lane}_inside $side [list -from $cells -to $cells]
        worst_path ${lane}_to_lanes $side [list -from $cells -to $others]
        worst_path top_to_$lane $side [list -from $top_starts -to $cells]
        worst_path ${lane}_to_top $side [list -from $cells -to $top_ends]
    }
}

# sample bus from its head in the converter interface into each lane
set sample_head [get_fanin -to [get_pins [lindex $lanes 0]/smp_in_*] -startpoints_only -flat]
foreach side {max min} {
    foreach lane $lanes {
        worst_path samples_to_$lane $side \
            [list -from $sample_head -through [get_pins $lane/smp_in_*] -to [dict get $lane_cells $lane]]
    }
}

# Mean register clock arrival of the top's own registers and of each lane
# instance, midway between early and late and without the SRAMs, as the
# port budgets count it.
set clock_means {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set group [lindex [split [get_full_name $pin] /] 0]
    if {$group ni $lanes} {
        set group top
    }
    dict lappend clock_means $group [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set clock_means [dict map {group values} $clock_means { mean $values }]

# Paths as {slack steps}, where each step of the data path is {region
# arrival pin} and the region is the lane instance that holds the pin, or
# top. The paths are read from the timing report, because the timer's path
# objects give their points only for the first thousand paths found in a
# session.
proc reported_paths {args} {
    with_output_to_variable text { report_checks {*}$args -fields {input_pins} -digits 4 }
    set paths {}
    set steps {}
    set data 0
    foreach line [split $text \n] {
        if {[string match Startpoint:* $line]} {
            set steps {}
            set data 1
        } elseif {[string match "*data arrival time*" $line]} {
            set data 0
        } elseif {$data && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> arrival pin]} {
            set first [lindex [split $pin /] 0]
            lappend steps [list [expr {$first in $::lanes ? $first : "top"}] $arrival $pin]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            lappend paths [list $slack $steps]
        }
    }
    return $paths
}

# Entry and exit of each lane that a path crosses, as {lane entry exit},
# taken at the first and last leaf pin inside the lane.
proc lane_crossings {steps} {
    set crossings {}
    set current ""
    foreach step $steps {
        lassign $step lane arrival
        if {$lane ni $::lanes} {
            set current ""
        } elseif {$lane ne $current} {
            lappend crossings [list $lane $arrival $arrival]
            set current $lane
        } else {
            lset crossings end 2 $arrival
        }
    }
    return $crossings
}

# The longest feedthrough chain is the run to u_lane3. Its worst setup path
# is broken down by lane, against the mean register clock arrival of the
# top, and every lane's own pin-to-pin delay over all bus bits is added.
set samples [open $out/${corner}_samples.rpt w]
set last_lane [lindex $lanes end]
set bus_to_last [list -from $sample_head -through [get_pins $last_lane/smp_in_*] -to [dict get $lane_cells $last_lane]]
set top_register_mean [dict get $clock_means top]
lassign [lindex [reported_paths {*}$bus_to_last -path_delay max] 0] chain_slack chain
puts $samples "worst setup path of the sample bus into $last_lane, slack [time_value $chain_slack] ns"
puts $samples "times from the mean register clock arrival of the top ([time_value $top_register_mean] ns)\n"
puts $samples [format "%-8s %9s %9s %12s %16s" lane entry exit "this path" "worst bit"]
foreach crossing [lane_crossings $chain] {
    lassign $crossing lane entry exit
    set widest 0.0
    foreach path [reported_paths -from $sample_head -through [get_pins $lane/smp_in_*] -through [get_pins $lane/smp_out_*] \
            -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        foreach through [lane_crossings [lindex $path 1]] {
            if {[lindex $through 0] eq $lane} {
                set widest [expr {max($widest, [lindex $through 2] - [lindex $through 1])}]
            }
        }
    }
    puts $samples [format "%-8s %9.3f %9.3f %12.3f %16s" $lane [expr {$entry - $top_register_mean}] \
        [expr {$exit - $top_register_mean}] [expr {$exit - $entry}] \
        [expr {$lane eq $last_lane ? "-" : [format %.3f $widest]}]]
    if {$lane ne $last_lane} {
        figure ${lane}_sample_feedthrough_ns [time_value $widest] "worst bus bit, first to last leaf pin in the lane"
    }
}
figure samples_at_${last_lane}_ns [time_value [expr {[lindex [lindex [lane_crossings $chain] end] 1] - $top_register_mean}]] \
    "entry into $last_lane from the top's mean register clock arrival"
foreach side {max min} {
    with_output_to_variable text { report_checks {*}$bus_to_last -path_delay $side -format full_clock_expanded -digits 3 }
    puts $samples "\n== worst [expr {$side eq "max" ? "setup" : "hold"}] path into $last_lane\n$text"
}
close $samples

# converter interface at the macro pins
set converter [get_full_name [get_cells -filter "ref_name == $converter_master" *]]
foreach side {max min} {
    worst_path converter_data $side [list -through [get_pins "$converter/dout_* $converter/dvalid"]]
    worst_path converter_control $side [list -to [get_pins "$converter/en $converter/gain*"]]
}
close $paths

# The timing model gives data and valid one delay a corner (3.0 ns at slow,
# 0.8 ns at fast), so each corner checks only one side of the interface.
# Both figures are applied here at both corners: the capture registers must
# take data that changes up to 3.0 ns after the macro's clock pin and that
# is held 0.8 ns after it. The control pins carry 2.0 ns setup and 0.5 ns
# hold in every corner's model, so their slacks are the margins.
set data_valid 3.0
set data_held 0.8
set clock_pin [get_pins $converter/clk]
set clock_late [get_property $clock_pin arrival_max_rise]
set clock_early [get_property $clock_pin arrival_min_rise]
set interface [open $out/${corner}_converter.rpt w]
puts $interface "data and valid: latest change the capture takes (valid by) and earliest change it"
puts $interface "allows (held from), in ns after the clock at $converter/clk ($data_valid and $data_held ns at the pins)\n"
puts $interface [format "%-16s %9s %8s %11s %8s" pin "valid by" margin "held from" margin]
set valid_worst {}
set held_worst {}
foreach pin [get_pins "$converter/dout_* $converter/dvalid"] {
    set late [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    set early [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
    set change_late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set change_early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set valid_by [expr {$change_late + [get_property $late slack] - $clock_late}]
    set held_from [expr {$change_early - [get_property $early slack] - $clock_early}]
    set valid_margin [expr {$valid_by - $data_valid}]
    set held_margin [expr {$data_held - $held_from}]
    puts $interface [format "%-16s %9.3f %8.3f %11.3f %8.3f" [get_property $pin lib_pin_name] \
        $valid_by $valid_margin $held_from $held_margin]
    if {$valid_worst eq "" || $valid_margin < [lindex $valid_worst 0]} {
        set valid_worst [list $valid_margin [get_full_name $pin]]
    }
    if {$held_worst eq "" || $held_margin < [lindex $held_worst 0]} {
        set held_worst [list $held_margin [get_full_name $pin]]
    }
}
figure converter_valid_margin_ns [time_value [lindex $valid_worst 0]] "data valid $data_valid ns after the clock, [lindex $valid_worst 1]"
figure converter_held_margin_ns [time_value [lindex $held_worst 0]] "data held $data_held ns after the clock, [lindex $held_worst 1]"
if {[lindex $valid_worst 0] < 0} {
    lappend failures "converter data valid at $data_valid ns misses by [time_value [expr {-[lindex $valid_worst 0]}]] ns"
}
if {[lindex $held_worst 0] < 0} {
    lappend failures "converter data held for $data_held ns misses by [time_value [expr {-[lindex $held_worst 0]}]] ns"
}

puts $interface "\ncontrols: slack against the model's 2.0 ns setup and 0.5 ns hold\n"
puts $interface [format "%-16s %9s %9s" pin setup hold]
foreach pin [get_pins "$converter/en $converter/gain*"] {
    set late [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set early [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    puts $interface [format "%-16s %9.3f %9.3f" [get_property $pin lib_pin_name] [get_property $late slack] [get_property $early slack]]
}
foreach side {max min} kind {setup hold} {
    with_output_to_variable text {
        report_checks -through [get_pins "$converter/dout_* $converter/dvalid"] -path_delay $side -format full_clock_expanded -digits 3
    }
    puts $interface "\n== data, worst $kind\n$text"
    with_output_to_variable text {
        report_checks -to [get_pins "$converter/en $converter/gain*"] -path_delay $side -format full_clock_expanded -digits 3
    }
    puts $interface "\n== controls, worst $kind\n$text"
}
close $interface

# Register clock arrival by spine tap. Tap n feeds lane n and the top
# registers of its region. The late rising arrival is taken, as the clock
# tree is balanced on it.

proc region_of {name} {
    dict for {region patterns} $::region_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $region
            }
        }
    }
    return other
}

set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set group [lindex [split $name /] 0]
    if {$group ni $lanes} {
        set group [region_of $name]
    }
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
}

set top_arrivals [concat {*}[dict values [dict remove $arrivals {*}$lanes]]]
set top_mean [mean $top_arrivals]
figure top_register_clock_ns [time_value $top_mean] "mean of [llength $top_arrivals] registers"
foreach region $tap_regions lane [concat $lanes {{}}] {
    foreach group [list $region $lane] {
        if {$group eq "" || ![dict exists $arrivals $group]} continue
        set values [dict get $arrivals $group]
        figure ${group}_register_clock_ns [time_value [mean $values]] \
            [format "%+.3f from the top, %.3f to %.3f, %d registers, tap %s" [expr {[mean $values] - $top_mean}] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] $region]
    }
    if {$lane ne "" && [dict exists $arrivals $region] && [dict exists $arrivals $lane]} {
        figure ${lane}_against_${region}_ns \
            [time_value [expr {[mean [dict get $arrivals $lane]] - [mean [dict get $arrivals $region]]}]]
    }
}
if {[dict exists $arrivals other]} {
    figure other_register_clock_ns [time_value [mean [dict get $arrivals other]]] \
        "[llength [dict get $arrivals other]] top registers outside the named units"
}

# lane port budgets; this changes the case analysis, so it comes last
source scripts/flat_budgets.tcl

# The run time goes to the log alone, so that the reports of one layout are
# the same bytes on every run.
puts [format "flat timing: %s took %.1f s" $corner [expr {([clock milliseconds] - $started) / 1000.0}]]

if {[llength $failures]} {
    puts $summary "$corner fails: [join $failures {; }]"
    close $summary
    error "flat timing at the $corner corner fails"
}
puts $summary "$corner passes"
close $summary
