source flow/common.tcl
source flow/lane/settings.tcl
source flow/spares.tcl

read_kit slow $macros
read_db $build/4_scan.odb
read_sdc $sdc_func
set_wire_values
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ports
buffer_ports

# The SRAM outputs may drive only 64 fF, so the register behind each read
# data pin is placed at that pin, on the pin side beyond the halo, and held
# there through global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set read_registers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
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

# global placement, then repair and legalize
global_placement -timing_driven -density $place_density

# The feedthrough's port buffer, now straight behind its input, keeps its
# size, and no repair buffers its input.
set feed_net [[[ord::get_db_block] findBTerm clk_thru_out] getNet]
foreach pin [$feed_net getITerms] {
    if {[$pin isOutputSignal]} {
        set feed [$pin getInst]
        replace_cell [$feed getName] $feedthrough_buffer
        set_dont_touch [$feed getName]
        set_dont_touch [get_nets [[[$feed findITerm A] getNet] getName]]
    }
}
foreach register $read_registers {
    $register setPlacementStatus PLACED
}

# Spare groups go in after global placement, so that they find the logic
# they serve, and are held in place while the repairs and legalization
# move the other cells around them.
place_spare_groups $block {}

estimate_parasitics -placement
repair_design
repair_timing -setup

# The repair gives every constant input of a macro a tie cell of its own,
# which is over 550 ties for the SRAMs' test and mask pins.
share_macro_ties $block

detailed_placement
check_placement -verbose

# timing and area at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_place_electrical.rpt

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Every endpoint is timed but the scan data pins, which the chains drive
# once they are stitched. Every cell reaches both supplies.
check_setup -verbose -unconstrained_endpoints > $build/5_place_unconstrained.rpt
set report [open $build/5_place_unconstrained.rpt]
set untimed {}
foreach line [split [read $report] \n] {
    set pin [string trim $line]
    if {$pin ne "" && ![string match Warning:* $pin] && ![string match */SCD $pin]} {
        lappend untimed $pin
    }
}
close $report
if {[llength $untimed]} {
    error "place: [llength $untimed] endpoints are not timed, such as [lrange $untimed 0 4]"
}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/5_place.odb
write_def $build/5_place.def

# routing estimate on the placed design
global_route -allow_congestion -congestion_report_file $build/5_place_congestion.rpt -verbose
set overflow 0
if {[file exists $build/5_place_congestion.rpt]} {
    set report [open $build/5_place_congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $report]]
    close $report
}

set summary [open $build/5_place.rpt w]
puts $summary [format "setup_wns_ns      %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns       %.3f" [sta::worst_slack -min]]
puts $summary [format "cell_area_um2     %.0f" $cell_area]
puts $summary [format "macro_area_um2    %.0f" $macro_area]
puts $summary [format "core_area_um2     %.0f" $core_area]
puts $summary [format "utilization_pct   %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "instances         %d" [llength [$block getInsts]]]
puts $summary [format "congested_gcells  %d" $overflow]
close $summary
