source flow/common.tcl
source flow/top/settings.tcl
source flow/spares.tcl

read_kit slow $macros
read_lef $converter_lef
read_lef $lane_lef
read_liberty $converter_lib
read_liberty $lane_lib
read_db $build/4_scan.odb
read_sdc $sdc_func
set_wire_values
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The analog inputs run straight from their ports to the converter, so no
# buffer may be put on them.
set_dont_touch [get_nets -of_objects [get_ports ain_*]]

# ports
# The reset inputs' buffers are held, because setup repair takes one out
# for no gain and leaves the port on the synchronizer's flops.
buffer_ports
foreach port {rst_n ring_rst_n} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
        set_dont_touch [get_cells -of_objects $pin]
    }
}

# The SRAM outputs may drive only 64 fF, so the register behind each read
# data pin is placed at that pin, on the pin side beyond the halo, and held
# there through global placement. Left to the placer, some went to the far
# side of their memory, 150 um and more from the pin.
set halo [expr {round($sram_halo * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set read_registers {}
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set outline [$macro getBBox]
    foreach pin [$macro getITerms] {
        if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} continue
        set shape [$pin getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {[$shape yMin] - [$outline yMin] < [$outline yMax] - [$shape yMax]} {
            set y [expr {[$outline yMin] - $halo - $row}]
        } else {
            set y [expr {[$outline yMax] + $halo}]
        }
        foreach sink [[$pin getNet] getITerms] {
            set register [$sink getInst]
            if {[dict exists $scan_twins [[$register getMaster] getName]]
                || [[$register getMaster] getName] in [dict values $scan_twins]} {
                $register setLocation $x $y
                $register setPlacementStatus FIRM
                lappend read_registers $register
            }
        }
    }
}
puts "place: [llength $read_registers] read registers at their SRAM pins"

# columns and channels, west to east
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lanes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
}
set lanes [lsort -integer -index 0 $lanes]
set spans [list \
    west [$core xMin] [lindex $lanes 0 0] \
    west_channel [lindex $lanes 0 1] [lindex $lanes 1 0] \
    centre [lindex $lanes 1 1] [lindex $lanes 2 0] \
    east_channel [lindex $lanes 2 1] [lindex $lanes 3 0] \
    east [lindex $lanes 3 1] [$core xMax]]

proc unit_column {name} {
    dict for {column patterns} $::region_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $column
            }
        }
    }
    return ""
}

proc nearest_span {x} {
    set best {}
    set distance Inf
    foreach {name left right} $::spans {
        set gap [expr {$x < $left ? $left - $x : $x > $right ? $x - $right : 0}]
        if {$gap < $distance} {
            set best $name
            set distance $gap
        }
    }
    return $best
}

# The placer would spread surplus cells through a lane into the next free
# rows, where no wire reaches them across the lane. Each column's logic is
# therefore fenced in its column while the cells are spread, and the fences
# are removed before repair and legalization. A cell belongs to the column
# of the named cells that it reaches first over nets of at most
# fence_net_pins pins, so that clock, reset and enable nets join nothing.
set column [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [unit_column [$inst getName]]
    if {$name ne "" && ![[$inst getMaster] isBlock]} {
        dict set column $inst $name
        lappend queue $inst
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    set name [dict get $column $inst]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fence_net_pins} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $column $neighbour] || [[$neighbour getMaster] isBlock]} continue
            dict set column $neighbour $name
            lappend queue $neighbour
        }
    }
}

# Cells that reach no named cell, such as ties and port buffers, go with
# the ports and macro pins that they serve, a channel included.
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $column $inst]} continue
    set sum 0.0
    set count 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set fixed [$net getBTerms]
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                lappend fixed $other
            }
        }
        foreach terminal $fixed {
            set box [$terminal getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
    }
    dict set column $inst [expr {$count ? [nearest_span [expr {$sum / $count}]] : "centre"}]
    incr loose
}
puts "place: $loose cells reach no named cell and go with their ports and macro pins"

set groups {}
foreach {name left right} $spans {
    if {![dict exists $region_units $name]} continue
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left [$core yMin] $right [$core yMax]
    dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {inst name} $column {
    if {[dict exists $groups $name]} {
        [dict get $groups $name] addInst $inst
    }
}
dict for {name group} $groups {
    puts [format "place: %d cells fenced in the %s column" [llength [$group getInsts]] $name]
}

# A cell that the placer adds while the fences stand belongs to no column,
# so it can only go to the channels, and the scan-enable trees of the centre
# and east columns would end up there. The placer therefore weights nets by
# timing but leaves the netlist alone, and repair buffers after the fences
# are removed. Room for routes clears the crowding at the kernel memory and
# at the lane pins east of u_lane1.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density

foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
foreach register $read_registers {
    $register setPlacementStatus PLACED
}

# Spare groups go in once the fences are gone, one of them at the
# converter's control pins.
set converter_pins [converter_control_pins $block]
if {![llength $converter_pins]} {
    error "place: the converter has no control pins driven by logic"
}
place_spare_groups $block [list $converter_pins]

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup

# The floorplan gives every constant input a tie cell of its own, and the
# repair joins them again only on the flops' resets. The SRAMs' test and
# mask pins and the lanes' unused chain inputs would keep over 1,400 ties.
share_macro_ties $block

detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_place_electrical.rpt

write_db $build/5_place.odb
write_def $build/5_place.def

# utilization of every column and channel, and the converter's keep-out
set summary [open $build/5_place.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns       %.3f" [sta::worst_slack -min]]
foreach {name left right} $spans {
    set free [expr {double($right - $left) * [$core dy]}]
    set used 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $left || $x >= $right} continue
        set area [expr {double([$box dx]) * [$box dy]}]
        if {[[$inst getMaster] isBlock]} {
            set free [expr {$free - $area}]
        } else {
            set used [expr {$used + $area}]
            incr cells
        }
    }
    puts $summary [format "%-17s %d cells, %.1f%% of %.0f um2 beside its macros" $name $cells \
        [expr {100 * $used / $free}] [expr {$free / $dbu / $dbu}]]
}

set grow [expr {round($converter_keepout * $dbu)}]
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $converter_master} {
        set keepout [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] - $grow && [$box xMin] < [$keepout xMax] + $grow
        && [$box yMax] > [$keepout yMin] - $grow && [$box yMin] < [$keepout yMax] + $grow} {
        incr inside
    }
}
puts $summary [format "keepout_cells     %d" $inside]

# A net with terminals on both sides of a lane has no way past it but the
# core margins at its ends, because a top wire can only enter a lane at the
# lane's own pins.
set reach [expr {round(5.0 * $dbu)}]
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set xs {}
    foreach terminal [concat [$net getITerms] [$net getBTerms]] {
        set box [$terminal getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    foreach lane $lanes {
        if {$west < [lindex $lane 0] + $reach && $east > [lindex $lane 1] - $reach} {
            lappend crossing [list [$net getName] [lindex $lane 2]]
            break
        }
    }
}
puts $summary [format "lane_crossing_nets %d" [llength $crossing]]
close $summary
foreach net_lane [lrange $crossing 0 19] {
    puts "place: net [lindex $net_lane 0] crosses [lindex $net_lane 1]"
}

if {$inside} {
    error "place: $inside cells lie in the converter's keep-out"
}
if {[llength $crossing]} {
    error "place: [llength $crossing] nets cross a lane"
}

# routing estimate on the placed design
global_route -allow_congestion -congestion_report_file $build/5_place_congestion.rpt
