set failures 0
proc result {ok name detail} {
    puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc give_up {name detail} {
    result 0 $name $detail
    puts "check_top_layout: stopped"
    exit 1
}

foreach name {TOP_DEF LANE_DEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        give_up inputs "$name is not set or names no file"
    }
}
set top_def $::env(TOP_DEF)
set lane_def $::env(LANE_DEF)
set accept_placed [expr {[info exists ::env(ACCEPT_PLACED)] && $::env(ACCEPT_PLACED) eq "1"}]
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname $top_def]
}
source flow/common.tcl
source flow/top/settings.tcl

# targets of the requirements
set utilization_target 0.54
set utilization_tolerance 0.02
set channel_limit 40.0
set keepout_limit 30.0
# The converter's AVDD current is 8 mA at 7.19 MS/s. At 8.125 MS/s it is
# not known, and 8 mA scaled by the conversion rate (9.04 mA) stands as an
# estimate.
set analog_currents {0.008 {} 0.00904 {estimate, 8 mA scaled to 8.125 MS/s}}
set analog_supply 1.2
set analog_drop_limit 0.02
set converter_supplies {AVDD AVSS VDD VSS}

# A signal wire may enter the converter's outline only to reach one of its
# pins, and then no farther than this from the pin's shape.
set pin_access_margin 0.5

read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs $macros] {
    read_lef $lef
}
read_lef $converter_lef
read_lef $lane_lef
read_def $top_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_top_layout: $top_def, lane $lane_def"

proc box {object} {
    lmap value [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]] {
        expr {double($value) / $::dbu}
    }
}

# common part of two boxes, edges included, or an empty list
proc intersection {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    expr {$x0 <= $x1 && $y0 <= $y1 ? [list $x0 $y0 $x1 $y1] : {}}
}

proc overlaps {a b} {
    lassign [intersection $a $b] x0 y0 x1 y1
    expr {$x0 ne "" && $x0 < $x1 && $y0 < $y1}
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    expr {($x1 - $x0) * ($y1 - $y0)}
}

# lanes west to east, and the converter
set lanes {}
set converters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $lane_master} {
        lappend lanes $inst
    } elseif {$master eq $converter_master} {
        lappend converters $inst
    }
}
if {[llength $lanes] != 4 || [llength $converters] != 1} {
    give_up instances "[llength $lanes] instances of $lane_master and [llength $converters] of $converter_master"
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set converter [lindex $converters 0]
set core [box [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top

# partition utilization, from the lane's own layout
set channel [open $lane_def]
set section ""
set record ""
set declared -1
set parsed 0
set unparsed {}
set unknown {}
set lane_design ""
set lane_die {}
set rows {}
set cell_area 0.0
set macro_area 0.0
while {[gets $channel line] >= 0} {
    if {$section eq ""} {
        regexp {^DESIGN (\S+) ;} $line -> lane_design
        regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> lane_dbu
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
            set lane_die [list $x0 $y0 $x1 $y1]
        }
        if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;} $line \
                -> x y columns lines step_x step_y]} {
            lappend rows [list $x $y [expr {$x + $columns * $step_x}] [expr {$y + ($lines - 1) * $step_y}]]
        }
        regexp {^(COMPONENTS) (\d+) ;} $line -> section declared
        continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    append record " " [string trim $line]
    if {[string index $record end] ne ";"} continue
    if {![regexp {^ - (\S+) (\S+) .*;$} $record -> name master_name]} {
        lappend unparsed [string range $record 0 80]
    } elseif {[set master [$db findMaster $master_name]] eq "NULL"} {
        lappend unknown $master_name
    } elseif {![$master isFiller]} {
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } else {
            set cell_area [expr {$cell_area + $size}]
        }
    }
    incr parsed
    set record ""
}
close $channel

if {![info exists lane_dbu] || [llength $lane_die] != 4 || ![llength $rows] || $parsed != $declared
        || [llength $unparsed] || [llength $unknown]} {
    give_up "lane layout" "$parsed of $declared components read, [llength $rows] rows;\
        unparsed: [lrange $unparsed 0 2]; no view: [lsort -unique $unknown]"
}
set lane_die [lmap value $lane_die { expr {double($value) / $lane_dbu} }]
set lane_width [expr {[lindex $lane_die 2] - [lindex $lane_die 0]}]
set lane_height [expr {[lindex $lane_die 3] - [lindex $lane_die 1]}]
set abstract [$db findMaster $lane_master]
set same_outline [expr {$lane_design eq $lane_master
    && abs($lane_width - [$abstract getWidth] / double($dbu)) < 0.001
    && abs($lane_height - [$abstract getHeight] / double($dbu)) < 0.001}]
result $same_outline "lane outline" [format "%s %.2f x %.2f um, abstract %.2f x %.2f um" $lane_design \
    $lane_width $lane_height [expr {[$abstract getWidth] / double($dbu)}] [expr {[$abstract getHeight] / double($dbu)}]]

set lane_core_left [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set lane_core_bottom [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
set lane_core_right [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set lane_core_top [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]] + $row_height * $lane_dbu}]
set lane_core [expr {($lane_core_right - $lane_core_left) * ($lane_core_top - $lane_core_bottom) / $lane_dbu / $lane_dbu}]
set lane_utilization [expr {($cell_area + $macro_area) / $lane_core}]
puts [format "     lane cells %.0f um2 and macros %.0f um2 over a core of %.0f um2, fill left out" \
    $cell_area $macro_area $lane_core]
foreach lane $lanes {
    result [expr {abs($lane_utilization - $utilization_target) <= $utilization_tolerance}] \
        "utilization [$lane getName]" [format "%.1f%%, target %.0f%% +- %.0f" [expr {100 * $lane_utilization}] \
            [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}

# top regions, between the lanes, over the core's height
set edges [list $core_left]
foreach lane $lanes {
    lassign [box [$lane getBBox]] x0 y0 x1 y1
    lappend edges $x0 $x1
}
lappend edges $core_right
set regions {}
foreach name $tap_regions {left right} $edges {
    dict set regions $name [list $left $core_bottom $right $core_top]
    dict set region_cells $name 0.0
    dict set region_macros $name 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getName] eq $lane_master} continue
    set inst_box [box [$inst getBBox]]
    dict for {name region} $regions {
        set part [intersection $inst_box $region]
        if {![llength $part]} continue
        if {[$master isBlock]} {
            dict set region_macros $name [expr {[dict get $region_macros $name] + [area $part]}]
        } else {
            dict set region_cells $name [expr {[dict get $region_cells $name] + [area $part]}]
        }
    }
}
dict for {name region} $regions {
    set cells [dict get $region_cells $name]
    set macro [dict get $region_macros $name]
    puts [format "     %-12s %8.2f um wide, cells %9.0f um2, macros %9.0f um2, %5.1f%% used" $name \
        [expr {[lindex $region 2] - [lindex $region 0]}] $cells $macro [expr {100 * ($cells + $macro) / [area $region]}]]
}

# channels, lane order and orientation
set names [lmap lane $lanes { $lane getName }]
result [expr {$names eq {u_lane0 u_lane1 u_lane2 u_lane3}}] "lane order" "west to east: $names"
set orientations [lmap lane $lanes { $lane getOrient }]
result [expr {[lsort -unique $orientations] eq "R0"}] "lane orientation" "$orientations, all R0 wanted"
foreach name {west_channel east_channel} {
    lassign [dict get $regions $name] left - right
    set width [expr {$right - $left}]
    result [expr {$width >= 0 && $width <= $channel_limit + 0.001}] [string map {_ " "} $name] \
        [format "%.2f um, at most %.0f" $width $channel_limit]
}

# keep-out around the converter
set outline [box [$converter getBBox]]
lassign $outline outline_left outline_bottom outline_right outline_top
set intruders {}
set nearest ""
set nearest_gap Inf
foreach inst [$block getInsts] {
    if {$inst eq $converter} continue
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set gap [expr {max(0.0, $x0 - $outline_right, $outline_left - $x1, $y0 - $outline_top, $outline_bottom - $y1)}]
    if {$gap < $keepout_limit - 0.001} {
        lappend intruders [$inst getName]
    }
    if {$gap < $nearest_gap} {
        set nearest_gap $gap
        set nearest [$inst getName]
    }
}
result [expr {![llength $intruders]}] keep-out [format "nearest cell %s at %.2f um of %s, %.0f um wanted; %d inside %s" \
    $nearest $nearest_gap [$converter getName] $keepout_limit [llength $intruders] [lrange $intruders 0 5]]

# signal wires and vias over the converter
set wired 0
set open_nets {}
set crossing {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open_nets [$net getName]
        }
        continue
    }
    incr wired
    set access {}
    foreach pin [$net getITerms] {
        if {[$pin getInst] eq $converter} {
            lappend access [grow [box [$pin getBBox]] $pin_access_margin]
        }
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set shape_box [box $shape]
        if {![overlaps $shape_box $outline]} continue
        set inner [intersection $shape_box $outline]
        set reaches_pin 0
        foreach pin_box $access {
            if {[intersection $inner $pin_box] eq $inner} {
                set reaches_pin 1
            }
        }
        if {!$reaches_pin} {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
            lappend crossing "[$net getName]:$layer"
        }
    }
}
if {!$wired} {
    result $accept_placed "signal wiring" [expr {$accept_placed
        ? "none, a placed design, so wires over the converter are not checked"
        : "none, so wires over the converter cannot be checked; a placed design needs ACCEPT_PLACED=1"}]
} else {
    result [expr {$accept_placed || ![llength $open_nets]}] "signal wiring" \
        "$wired nets wired, [llength $open_nets] with pins and no wire: [lrange $open_nets 0 4]"
    result [expr {![llength $crossing]}] "over converter" \
        "[llength $crossing] signal shapes over [$converter getName]: [lrange $crossing 0 5]"
}

set touching [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[llength [intersection [box $sbox] $outline]]} {
                dict incr touching [$net getName]
            }
        }
    }
}
set others [lmap name [dict keys $touching] { expr {$name in $converter_supplies ? [continue] : $name} }]
result [expr {![llength $others]}] "supply wires" "special wires on [$converter getName]: $touching; others: $others"

# Drop on the analog supplies: the least-resistance path through the net's
# wires and vias, from a feed point on the west die edge to the converter's
# pin, with the technology LEF's sheet and cut resistances. Parallel paths
# can only lower it, so it bounds the drop from above.
proc wire_resistance {element a b} {
    lassign $element kind layers element_box value
    if {$kind eq "via"} {
        return $value
    }
    lassign $element_box x0 y0 x1 y1
    lassign $a ax ay
    lassign $b bx by
    expr {$value * (abs($ax - $bx) / ($y1 - $y0) + abs($ay - $by) / ($x1 - $x0))}
}

proc centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

foreach name {AVDD AVSS} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    set pin [$converter findITerm $name]
    if {$net eq "NULL" || $port eq "NULL" || $pin eq "NULL" || [$pin getNet] ne $net} {
        result 0 "$name drop" "no net, port or converter pin $name on one net"
        continue
    }

    set feeds {}
    foreach bpin [$port getBPins] {
        foreach feed_box [$bpin getBoxes] {
            if {[$feed_box xMin] == [[$block getDieArea] xMin]} {
                lappend feeds [list [[$feed_box getTechLayer] getName] [box $feed_box]]
            }
        }
    }
    set pin_layers [lsort -unique [lmap mpin [[$pin getMTerm] getMPins] {
        lmap geometry [$mpin getGeometry] { [$geometry getTechLayer] getName }
    }]]
    set pin_box [box [$pin getBBox]]

    # elements: {kind layers box sheet-or-via-resistance}
    set elements {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set cuts 0
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getType] eq "CUT"} {
                        set cut_layer [$via_box getTechLayer]
                        incr cuts
                    }
                }
                lappend elements [list via [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] \
                    [box $sbox] [expr {[$cut_layer getResistance] / $cuts}]]
            } else {
                lappend elements [list wire [[$sbox getTechLayer] getName] [box $sbox] \
                    [[$sbox getTechLayer] getResistance]]
            }
        }
    }

    # contacts between elements, feeds and the pin: {first second point}
    set contacts {}
    set count [llength $elements]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $elements $i] - layers_i box_i
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $elements $j] - layers_j box_j
            set common_layers [llength [lmap layer $layers_i { expr {$layer in $layers_j ? $layer : [continue]} }]]
            if {$common_layers && [llength [set part [intersection $box_i $box_j]]]} {
                lappend contacts [list $i $j [centre $part]]
            }
        }
        foreach feed $feeds {
            lassign $feed layer feed_box
            if {$layer in $layers_i && [llength [set part [intersection $box_i $feed_box]]]} {
                lappend contacts [list feed $i [centre $part]]
            }
        }
        if {[llength [lmap layer $pin_layers { expr {$layer in $layers_i ? 1 : [continue]} }]]
                && [llength [set part [intersection $box_i $pin_box]]]} {
            lappend contacts [list $i pin [centre $part]]
        }
    }

    # shortest path over the contacts
    set distance {}
    set done {}
    for {set c 0} {$c < [llength $contacts]} {incr c} {
        lappend distance [expr {[lindex $contacts $c 0] eq "feed" ? 0.0 : Inf}]
        lappend done 0
    }
    set resistance Inf
    while 1 {
        set best -1
        for {set c 0} {$c < [llength $contacts]} {incr c} {
            if {![lindex $done $c] && [lindex $distance $c] < Inf
                    && ($best < 0 || [lindex $distance $c] < [lindex $distance $best])} {
                set best $c
            }
        }
        if {$best < 0} break
        lset done $best 1
        lassign [lindex $contacts $best] first second point
        if {$second eq "pin"} {
            set resistance [lindex $distance $best]
            break
        }
        foreach element [list $first $second] {
            if {$element eq "feed"} continue
            for {set c 0} {$c < [llength $contacts]} {incr c} {
                lassign [lindex $contacts $c] other_first other_second other_point
                if {[lindex $done $c] || ($other_first ne $element && $other_second ne $element)} continue
                set step [wire_resistance [lindex $elements $element] $point $other_point]
                if {[lindex $distance $best] + $step < [lindex $distance $c]} {
                    lset distance $c [expr {[lindex $distance $best] + $step}]
                }
            }
        }
    }

    if {$resistance == Inf} {
        result 0 "$name drop" "no path from a feed point on the west edge ([llength $feeds]) to [$converter getName]/$name"
        continue
    }
    foreach {analog_current note} $analog_currents {
        set drop [expr {$analog_current * $resistance}]
        set label [format "%s drop at %.2f mA" $name [expr {1000 * $analog_current}]]
        result [expr {$drop <= $analog_drop_limit * $analog_supply}] $label [format \
            "%.3f mV (%.3f%% of %.1f V) over %.4f ohm from %d feed, layers %s, at most %.0f%%%s" \
            [expr {1000 * $drop}] [expr {100 * $drop / $analog_supply}] $analog_supply \
            $resistance [llength $feeds] [lsort -unique [concat {*}[lmap element $elements { lindex $element 1 }]]] \
            [expr {100 * $analog_drop_limit}] [expr {$note eq "" ? "" : " ($note)"}]]
    }
}

puts [expr {$failures ? "check_top_layout: $failures failed" : "check_top_layout: all passed"}]
exit [expr {$failures ? 1 : 0}]
