source flow/common.tcl
source flow/lane/settings.tcl

read_kit slow $macros
read_verilog $build/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# areas: cells as they will be once every flop has its scan twin
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_twins [$master getName]]} {
        incr flops
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}

# core and die
set placed_area [expr {($cell_area + $scan_growth) * (1 + $repair_growth)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set rows [expr {round(($die_height_target - 2 * $core_margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width_sized [expr {ceil($core_area / $core_height / $track_pitch_x) * $track_pitch_x}]
if {$core_width_sized > $core_width_frozen} {
    error [format "floorplan: the cells need a core %.2f um wide, over the frozen %.2f" $core_width_sized $core_width_frozen]
}
set core_width $core_width_frozen
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2, plus %.0f um2 for %d scan flops" $cell_area $scan_growth $flops]
puts [format "floorplan: macros %.0f um2" $macro_area]
puts [format "floorplan: placed cells (%.0f + %.0f) x %.2f = %.0f um2" \
    $cell_area $scan_growth [expr {1 + $repair_growth}] $placed_area]
puts [format "floorplan: core (%.0f + %.0f) / %.2f = %.0f um2" $placed_area $macro_area $utilization $core_area]
puts [format "floorplan: core height %d rows of %.2f = %.2f um, width %.0f / %.2f = %.2f um, frozen at %.2f um" \
    $rows $row_height $core_height $core_area $core_height $core_width_sized $core_width]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_signal_tracks

# pin band: west and east pins of each bus at the same heights, north to south
set pin_groups {
    {rese_in_      rese_out_}
    {cfgw_out_     cfgw_in_}
    {scan_in       scan_out}
    {scan_en_in    scan_en_out}
    {scan_mode_in  scan_mode_out}
    {rst_in_n      rst_out_n}
    {clk           {}}
    {clk_thru_in   clk_thru_out}
    {smp_in_       smp_out_}
    {cfge_in_      cfge_out_}
    {lane_id       {}}
    {resw_out_     resw_in_}
}

proc ports_of_stem {stem} {
    set names {}
    foreach port [$::block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} continue
        if {$name eq $stem || [string match "${stem}\\\[*" $name]
            || ([string index $stem end] eq "_" && [string match "${stem}*" $name])} {
            lappend names $name
        }
    }
    lsort -dictionary $names
}

set slots {}
foreach group $pin_groups {
    lassign $group west_stem east_stem
    set west [ports_of_stem $west_stem]
    if {![llength $west]} {
        error "floorplan: no port matches $west_stem"
    }
    foreach name $west {
        set partner {}
        if {$east_stem ne {}} {
            set partner [string map [list $west_stem $east_stem] $name]
            if {[$block findBTerm $partner] eq "NULL"} {
                error "floorplan: $name has no partner $partner"
            }
        }
        lappend slots [list $name $partner]
    }
}

set band_height [expr {([llength $slots] - 1) * $pin_step}]
set band_top [expr {round(($die_height + $band_height) / 2 / $track_pitch_y) * $track_pitch_y}]
set band_bottom [expr {$band_top - $band_height}]
puts [format "floorplan: %d pin slots from y %.2f to %.2f um" [llength $slots] $band_bottom $band_top]

set y $band_top
foreach slot $slots {
    lassign $slot west east
    place_pin -pin_name $west -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    if {$east ne {}} {
        place_pin -pin_name $east -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
    }
    set y [expr {$y - $pin_step}]
}

foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$port getName] has no place in the pin band"
    }
}

# macros
proc find_macro {master_pattern name_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]
            && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $master_pattern at $name_pattern"
    }
    return [lindex $found 0]
}

proc grid_below {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc grid_above {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc place_bank {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
set middle_x [expr {$die_width / 2}]

# The banks keep their halo from the east edge of the core. The rows west of
# them are then wide enough to reach a supply strap of either net.

# even bank on the north edge, pins facing south
set even [find_macro RM_IHPSG13_1P_512x64* *even*]
set width [expr {double([[$even getMaster] getWidth]) / $dbu}]
set height [expr {double([[$even getMaster] getHeight]) / $dbu}]
set bank_x [grid_below [expr {$core_right - $macro_halo - $width}] $track_pitch_x]
place_bank $even $bank_x \
    [grid_below [expr {$core_top - $macro_halo - $height}] $track_pitch_y] R0

# odd bank on the south edge, mirrored so that its pins face north
set odd [find_macro RM_IHPSG13_1P_512x64* *odd*]
place_bank $odd $bank_x \
    [grid_above [expr {$core_bottom + $macro_halo}] $track_pitch_y] MX

# replica just north of the pin band, pins facing the band
set replica [find_macro RM_IHPSG13_1P_512x32* *]
set width [expr {double([[$replica getMaster] getWidth]) / $dbu}]
place_bank $replica [grid_below [expr {$middle_x - $width / 2}] $track_pitch_x] \
    [grid_above [expr {$band_top + $macro_halo}] $track_pitch_y] R0

# every macro with its halo inside the core and clear of the others
set banks [list $even $odd $replica]
foreach inst $banks {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$box xMin] - $halo < [$core xMin] || [$box yMin] - $halo < [$core yMin]
        || [$box xMax] + $halo > [$core xMax] || [$box yMax] + $halo > [$core yMax]} {
        error "floorplan: [$inst getName] and its halo leave the core"
    }
    foreach other $banks {
        set far [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$far xMax] + $halo && [$far xMin] < [$box xMax] + $halo
            && [$box yMin] < [$far yMax] + $halo && [$far yMin] < [$box yMax] + $halo} {
            error "floorplan: [$inst getName] lies within the halo of [$other getName]"
        }
    }
}

# halos: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $banks {
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.2f %.2f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
