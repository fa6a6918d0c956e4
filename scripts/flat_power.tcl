if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build/aphid_ssp
}
source flow/common.tcl
source flow/top/settings.tcl

set started [clock milliseconds]

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat power: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [input $name]
    if {![file isfile $file]} {
        error "flat power: $file ($name) is missing"
    }
    return $file
}

set out [input FLAT_POWER_OUT]
set top_netlist [input_file FLAT_POWER_TOP_NETLIST]
set lane_netlist [input_file FLAT_POWER_LANE_NETLIST]
set top_parasitics [input_file FLAT_POWER_TOP_SPEF]
set activity [input_file FLAT_POWER_SAIF]
set activity_scope [input FLAT_POWER_SCOPE]
set constraints [input_file FLAT_POWER_SDC]
set least_activity_share [input FLAT_POWER_LEAST_ACTIVITY]
set most_unannotated_share [input FLAT_POWER_MOST_UNANNOTATED]
file mkdir $out

# One SPEF for each lane, west to east. A lane given as "none" is read
# without parasitics, which the check below must refuse.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_parasitics [input FLAT_POWER_LANE_SPEFS]
if {[llength $lane_parasitics] == 1} {
    set lane_parasitics [lrepeat [llength $lanes] $lane_parasitics]
}
if {[llength $lane_parasitics] != [llength $lanes]} {
    error "flat power: FLAT_POWER_LANE_SPEFS names [llength $lane_parasitics] files for [llength $lanes] lanes"
}
foreach file $lane_parasitics {
    if {$file ne "none" && ![file isfile $file]} {
        error "flat power: $file (FLAT_POWER_LANE_SPEFS) is missing"
    }
}

# typical corner, as the sign-off's power check
foreach lib [corner_libs typ $macros] {
    read_liberty $lib
}
read_liberty [file dirname $converter_lib]/${converter_master}_[dict get $corners typ stdcell].lib

read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier $design

foreach lane $lanes {
    set instance [get_cells $lane]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
        error "flat power: $lane is not linked to the lane's netlist"
    }
}

# Only the loads and drivers of the functional constraints are taken, as in
# the sign-off's power check. Clocks and case analysis stay out, so that
# every pin keeps the activity of the run.
set channel [open $constraints]
set applied 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(set_load|set_driving_cell)\s} $line]} {
        eval $line
        puts "flat power: $line"
        incr applied
    }
}
close $channel
if {!$applied} {
    error "flat power: $constraints sets no load and no driving cell"
}

foreach lane $lanes file $lane_parasitics {
    if {$file ne "none"} {
        read_spef -path $lane $file
    }
}
read_spef $top_parasitics

read_saif -scope $activity_scope $activity

proc region {name} {
    set first [lindex [split $name /] 0]
    return [expr {$first in $::lanes ? $first : "top"}]
}

set regions [concat top $lanes]
set failures {}
set summary [open $out/power.rpt w]

proc figure {name value {note ""}} {
    set text [format "%-40s %s" $name $value]
    if {$note ne ""} {
        append text "  $note"
    }
    puts $::summary $text
    puts "flat power: $text"
}

# An output with no load has no wire to annotate, such as a spare cell's or
# an unused SRAM output, so only loaded drivers count.
proc loaded {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

# parasitics by region, counted over the drivers that the report lists
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat power: the parasitic annotation report was not read"
}
set channel [open $out/unannotated_drivers.txt w]
puts $channel $text
close $channel
set listed {}
set unloaded {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\S+/\S+$} $line] || [regexp {^[A-Za-z_]\S*$} $line]} {
        set pin [get_pins -quiet [string map {\\ {}} $line]]
        if {![llength $pin]} {
            set pin [get_ports -quiet $line]
        }
        if {[llength $pin] && ([get_ports -quiet $line] ne "" || [loaded $pin])} {
            dict incr listed [region $line]
        } elseif {[llength $pin]} {
            dict incr unloaded [region $line]
        }
    }
}
if {[tcl::mathop::+ 0 {*}[dict values $listed] {*}[dict values $unloaded]] != $unannotated + $partial} {
    error "flat power: [expr {$unannotated + $partial}] drivers lack parasitics, but the report names [tcl::mathop::+ 0 {*}[dict values $listed]]"
}

# every leaf cell with a Liberty view: its drivers and its pins with activity
set drivers {}
set pins {}
set active {}
set instances {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        error "flat power: [get_full_name $instance] ([get_property $instance ref_name]) has no Liberty view"
    }
    set where [region [get_full_name $instance]]
    set connected 0
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr connected
        dict incr pins $where
        if {[get_property $pin direction] eq "output" && [loaded $pin]} {
            dict incr drivers $where
        }
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            dict incr active $where
        }
    }
    if {$connected} {
        lappend instances $instance
    }
}

foreach where $regions {
    set count [expr {[dict exists $drivers $where] ? [dict get $drivers $where] : 0}]
    set missing [expr {[dict exists $listed $where] ? [dict get $listed $where] : 0}]
    set share [expr {$count ? double($missing) / $count : 1.0}]
    figure ${where}_drivers_without_parasitics "$missing of $count" [format "%.2f%%" [expr {100 * $share}]]
    if {$share > $most_unannotated_share} {
        lappend failures "$where: [format %.2f%% [expr {100 * $share}]] of its drivers lack parasitics"
    }
}
foreach where $regions {
    set count [expr {[dict exists $pins $where] ? [dict get $pins $where] : 0}]
    set seen [expr {[dict exists $active $where] ? [dict get $active $where] : 0}]
    set share [expr {$count ? double($seen) / $count : 0.0}]
    figure ${where}_pins_with_activity "$seen of $count" [format "%.2f%%" [expr {100 * $share}]]
    if {$share < $least_activity_share} {
        lappend failures "$where: only [format %.2f%% [expr {100 * $share}]] of its pins have activity from the run"
    }
}

# power of every leaf cell
proc watts {instance} {
    return [sta::instance_power $instance [sta::cmd_scene]]
}

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total {0.0 0.0 0.0 0.0}
foreach instance $instances {
    set power [watts $instance]
    set total [lmap sum $total value $power { expr {$sum + $value} }]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$power] \t]
}
close $table
lassign $total internal switching leakage all
figure power_mw [format %.3f [expr {1e3 * $all}]]
figure internal_power_mw [format %.3f [expr {1e3 * $internal}]]
figure switching_power_mw [format %.3f [expr {1e3 * $switching}]]
figure leakage_power_mw [format %.4f [expr {1e3 * $leakage}]]

with_output_to_variable text { report_power -digits 6 }
set channel [open $out/report_power.txt w]
puts $channel $text
close $channel
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> - - - reported]} {
    error "flat power: the total of the power report was not read"
}
figure reported_power_mw [format %.3f [expr {1e3 * $reported}]] "the timer's own total"

# Liberty views of the cells in use: pin directions and clock pins
set masters [open $out/masters.tsv w]
set written {}
foreach instance $instances {
    set cell [get_property $instance ref_name]
    if {[dict exists $written $cell]} continue
    dict set written $cell 1
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    set kinds [lmap property {is_buffer is_inverter is_clock_gate is_sequential is_memory} {
        get_property $lib_cell $property
    }]
    foreach port [get_lib_pins -of_objects $lib_cell] {
        puts $masters [join [list $cell [get_property $port name] [get_property $port direction] \
            [get_property $port is_register_clock] [get_property $port is_clock] {*}$kinds] \t]
    }
}
close $masters

# Clock-pin share of each flop: its internal power again with every pin but
# the clock still, which leaves the internal power that Liberty gives the
# clock pin at the clock's toggle rate. The duty of each pin stays as the run
# gave it, since the tables depend on the state. The still pins are read as
# a second activity file, because setting them one by one takes far longer.
proc saif_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
}

set duration 1000000
set flops [all_registers -edge_triggered -cells]
set by_level {}
foreach flop $flops {
    set name [string map {\\ {}} [get_full_name $flop]]
    set level [region $name]
    set local [expr {$level eq "top" ? $name : [string range $name [string length $level/] end]}]
    set entries {}
    foreach pin [get_pins -of_objects $flop] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [$pin liberty_port]
        if {[get_property $port is_register_clock]} continue
        set high [expr {round([lindex [get_property $pin activity] 1] * $duration)}]
        lappend entries "([saif_name [get_property $port name]] (T0 [expr {$duration - $high}]) (T1 $high) (TC 0))"
    }
    dict lappend by_level $level "(INSTANCE [saif_name $local] (NET [join $entries]))"
}
set channel [open $out/flops_still.saif w]
puts $channel "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ns)\n(DURATION $duration)"
set scopes [split $activity_scope /]
foreach scope $scopes {
    puts $channel "(INSTANCE [saif_name $scope]"
}
dict for {level lines} $by_level {
    if {$level ne "top"} {
        puts $channel "(INSTANCE [saif_name $level]"
    }
    puts $channel [join $lines \n]
    if {$level ne "top"} {
        puts $channel ")"
    }
}
puts $channel [string repeat ")\n" [expr {[llength $scopes] + 1}]]
close $channel
read_saif -scope $activity_scope $out/flops_still.saif

set table [open $out/flop_clock_pins.tsv w]
puts $table "instance\tclock_pin_internal_w"
foreach flop $flops {
    puts $table "[string map {\\ {}} [get_full_name $flop]]\t[lindex [watts $flop] 0]"
}
close $table
figure flops [llength $flops]

puts [format "flat power: took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

if {[llength $failures]} {
    puts $summary "fails: [join $failures {; }]"
    close $summary
    error "flat power: [join $failures {; }]"
}
puts $summary "inputs accepted"
close $summary
