# Spare groups for metal-only changes. Every group holds the same mix and
# ties its inputs with tie cells of its own. The cells take the name
# spare_g<group>_<member> (spare_pattern in flow/common.tcl).

# members and their masters
set spare_members {
    nand2_0 sg13g2_nand2_2
    nand2_1 sg13g2_nand2_2
    nor2_0  sg13g2_nor2_2
    nor2_1  sg13g2_nor2_2
    and2    sg13g2_and2_2
    or2     sg13g2_or2_2
    xor2    sg13g2_xor2_1
    mux2    sg13g2_mux2_2
    inv_0   sg13g2_inv_2
    inv_1   sg13g2_inv_2
    buf     sg13g2_buf_2
    flop    sg13g2_sdfrbp_1
    tielo_0 sg13g2_tielo
    tielo_1 sg13g2_tielo
    tielo_2 sg13g2_tielo
    tielo_3 sg13g2_tielo
    tiehi   sg13g2_tiehi
}
set spare_tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# Every input is tied low but the flop's reset, which is tied high so that
# the flop is out of reset. The flop gets no dont_touch, because the clock
# tree builder stops on a dont_touch flop.
set spare_high_pins {RESET_B}
set spare_free_members {flop}

# two rows a group, west to east, each tie among its loads
set spare_rows {
    {nand2_0 nor2_0 tielo_0 and2 or2 xor2 tielo_1 mux2 inv_0 inv_1 buf}
    {nand2_1 nor2_1 tielo_2 tiehi flop tielo_3}
}

# Every logic cell lies within spare_reach of a group, measured as the
# Manhattan distance from the cell's centre to the group's outline, and one
# group of the top within spare_converter_reach of every control pin of the
# converter.
set spare_reach 150.0
set spare_converter_reach 100.0

# Placement covers the places where a cell can go and not only the cells
# of the moment, because the scan ports, the clock tree and the repairs add
# cells later, beside the logic and the pins that they serve and along the
# nets from the ports. It samples the centre lines of the rows every
# spare_sample um, within spare_near of a cell, of a signal pin of a port or
# macro, or of the line from a port to the nearest pin of its net, and
# brings each sample within spare_place_reach of a group, so that the
# centre of any cell there lies within 145 um of one.
set spare_sample 10.0
set spare_near 40.0
set spare_place_reach 140.0

# grid: a whole checkerboard of this pitch puts every point within 121 um
# of a group's outline, the pitch less half the outline's width and height.
# The groups that fill the gaps beside macros and in narrow strips each take
# the best of spare_candidates free outlines.
set spare_pitch 140.0
set spare_search 40.0
set spare_candidates 16

# Groups keep this far from every signal pin of a port or a macro, which
# keeps them off the port buffers, the lane pins and the rows in front of
# the SRAM pins. It still lets a group into the 40 um gap between two
# stacked SRAMs, beside the lower one's pinless edge, since the logic in
# that gap can reach no other.
set spare_pin_clearance 20.0

# The converter's control pins are its inputs that the converter interface
# drives: its clock and the analog inputs from the ports are none.
proc converter_control_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::converter_master} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]
                || "[$inst getName]/[[$pin getMTerm] getName]" eq $::converter_clock_pin} continue
            lappend pins $pin
        }
    }
    return $pins
}

namespace eval spares {
    variable tile 0
    variable blocked {}
    variable hard {}
    variable rows {}
    variable row_ys {}
    variable row_height 0
    variable width 0
    variable groups {}
    variable samples {}
    variable distances {}
    variable by_tile {}
    variable reach 0
}

proc spares::tile_keys {x0 y0 x1 y1} {
    variable tile
    set keys {}
    for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
        for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

proc spares::block_box {x0 y0 x1 y1} {
    variable blocked
    foreach key [tile_keys $x0 $y0 $x1 $y1] {
        dict lappend blocked $key [list $x0 $y0 $x1 $y1]
    }
}

proc spares::is_free {x0 y0 x1 y1} {
    variable blocked
    foreach key [tile_keys $x0 $y0 $x1 $y1] {
        if {![dict exists $blocked $key]} continue
        foreach box [dict get $blocked $key] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                return 0
            }
        }
    }
    return 1
}

proc spares::outside_distance {x y box} {
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# the row segment at row index k that holds x0 to x1, or an empty list
proc spares::segment {k x0 x1} {
    variable rows
    variable row_ys
    foreach segment [dict get $rows [lindex $row_ys $k]] {
        lassign $segment left right
        if {$left <= $x0 && $x1 <= $right} {
            return $segment
        }
    }
    return {}
}

# The group's outline with its west edge near x on rows k and k+1, snapped
# to the sites, or an empty list where it does not fit.
proc spares::fit {x k} {
    variable row_ys
    variable row_height
    variable width
    if {$k < 0 || $k + 1 >= [llength $row_ys]
        || [lindex $row_ys $k+1] - [lindex $row_ys $k] != $row_height} {
        return {}
    }
    set lower [segment $k $x [expr {$x + $width}]]
    if {![llength $lower]} {
        return {}
    }
    lassign $lower left - - site
    set x [expr {$left + (($x - $left) / $site) * $site}]
    if {![llength [segment $k $x [expr {$x + $width}]]] || ![llength [segment [expr {$k + 1}] $x [expr {$x + $width}]]]} {
        return {}
    }
    set y [lindex $row_ys $k]
    set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
    if {![is_free {*}$box]} {
        return {}
    }
    return [list $x $k $box]
}

# Free outlines around a point, nearest first by the distance from their
# centre. accept, if given, is called with the outline and must be true.
proc spares::nearest_fit {target_x target_y radius {accept {}}} {
    variable row_ys
    variable row_height
    variable width
    set step [expr {10 * [lindex [dict get $spares::rows [lindex $row_ys 0]] 0 3]}]
    set candidates {}
    set middle [expr {$target_y - $row_height}]
    set first [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [expr {$middle - $radius}]])}]
    for {set k $first} {$k < [llength $row_ys] - 1 && [lindex $row_ys $k] <= $middle + $radius} {incr k} {
        set dy [expr {abs([lindex $row_ys $k] - $middle)}]
        for {set dx [expr {-($radius - $dy)}]} {$dx <= $radius - $dy} {incr dx $step} {
            lappend candidates [list [expr {abs($dx) + $dy}] [expr {$target_x + $dx - $width / 2}] $k]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - x k
        set spot [fit $x $k]
        if {[llength $spot] && ($accept eq {} || [{*}$accept [lindex $spot 2]])} {
            return $spot
        }
    }
    return {}
}

proc spares::within_reach {pins reach box} {
    foreach pin $pins {
        set shape [$pin getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[outside_distance $x $y $box] > $reach} {
            return 0
        }
    }
    return 1
}

# one group on the outline box, its ties wired to the nearest loads
proc spares::make_group {block index box} {
    variable groups
    lassign $box x y
    set db [ord::get_db]
    set span [expr {round($::tie_span * [$block getDbUnitsPerMicron])}]
    set name spare_g$index
    set members {}
    foreach row $::spare_rows level {0 1} {
        set row_y [expr {$y + $level * $spares::row_height}]
        set k [lsearch -sorted -integer $spares::row_ys $row_y]
        set orient [lindex [segment $k $x $x] 2]
        set cursor $x
        foreach member $row {
            set master [$db findMaster [dict get $::spare_members $member]]
            set inst [odb::dbInst_create $block $master ${name}_$member]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            dict set members $member $inst
        }
    }

    set ties {}
    dict for {member inst} $members {
        set master [[$inst getMaster] getName]
        if {![dict exists $::spare_tie_outputs $master]} continue
        set pin [$inst findITerm [dict get $::spare_tie_outputs $master]]
        set net [odb::dbNet_create $block ${name}_[string map {tielo low tiehi high} $member]]
        $pin connect $net
        set shape [$pin getBBox]
        lappend ties [list [expr {$master eq "sg13g2_tiehi"}] [expr {([$shape xMin] + [$shape xMax]) / 2}] \
            [expr {([$shape yMin] + [$shape yMax]) / 2}] $net 0]
    }

    dict for {member inst} $members {
        if {[dict exists $::spare_tie_outputs [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set high [expr {[[$pin getMTerm] getName] in $::spare_high_pins}]
            set shape [$pin getBBox]
            set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set best -1
            set best_distance Inf
            for {set index 0} {$index < [llength $ties]} {incr index} {
                lassign [lindex $ties $index] tie_high tie_x tie_y net loads
                set distance [expr {max(abs($tie_x - $pin_x), abs($tie_y - $pin_y))}]
                if {$tie_high == $high && $loads < $::tie_loads && $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            if {$best < 0 || $best_distance > $span} {
                error "spares: no tie within $::tie_span um for ${name}_$member/[[$pin getMTerm] getName]"
            }
            $pin connect [lindex $ties $best 3]
            lset ties $best 4 [expr {[lindex $ties $best 4] + 1}]
        }
    }

    # kept from the repairs once wired, since a dont_touch net takes no
    # new pin
    dict for {member inst} $members {
        if {$member ni $::spare_free_members} {
            $inst setDoNotTouch 1
        }
    }
    foreach tie $ties {
        [lindex $tie 3] setDoNotTouch 1
    }
    lappend groups [list $name $box]
}

# distances of the samples to a new group, for those within reach
proc spares::update_distances {box} {
    variable samples
    variable distances
    variable by_tile
    variable reach
    lassign $box x0 y0 x1 y1
    for {set tx [expr {$x0 / $reach - 1}]} {$tx <= $x1 / $reach + 1} {incr tx} {
        for {set ty [expr {$y0 / $reach - 1}]} {$ty <= $y1 / $reach + 1} {incr ty} {
            if {![dict exists $by_tile $tx,$ty]} continue
            foreach sample [dict get $by_tile $tx,$ty] {
                lassign [lindex $samples $sample] x y
                set distance [outside_distance $x $y $box]
                if {$distance < [lindex $distances $sample]} {
                    lset distances $sample $distance
                }
            }
        }
    }
}

# true if a sample lies within reach of the point
proc spares::needed {x y} {
    variable samples
    variable by_tile
    variable reach
    for {set tx [expr {$x / $reach - 1}]} {$tx <= $x / $reach + 1} {incr tx} {
        for {set ty [expr {$y / $reach - 1}]} {$ty <= $y / $reach + 1} {incr ty} {
            if {![dict exists $by_tile $tx,$ty]} continue
            foreach sample [dict get $by_tile $tx,$ty] {
                lassign [lindex $samples $sample] sample_x sample_y
                if {abs($sample_x - $x) + abs($sample_y - $y) <= $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The outline for a group that covers the seed sample: of the free outlines
# nearest to some of the samples out of reach around the seed, the one that
# brings the most of them within reach.
proc spares::best_spot {seed_x seed_y} {
    variable samples
    variable distances
    variable by_tile
    variable reach
    set pool {}
    for {set tx [expr {$seed_x / $reach - 2}]} {$tx <= $seed_x / $reach + 2} {incr tx} {
        for {set ty [expr {$seed_y / $reach - 2}]} {$ty <= $seed_y / $reach + 2} {incr ty} {
            if {![dict exists $by_tile $tx,$ty]} continue
            foreach sample [dict get $by_tile $tx,$ty] {
                if {[lindex $distances $sample] <= $reach} continue
                lassign [lindex $samples $sample] x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= 2 * $reach} {
                    lappend pool [list $x $y]
                }
            }
        }
    }
    set candidates [lmap point $pool {
        lassign $point x y
        expr {abs($x - $seed_x) + abs($y - $seed_y) <= $reach ? $point : [continue]}
    }]
    set step [expr {max(1, [llength $candidates] / $::spare_candidates)}]
    set accept [list apply {{x y reach box} { expr {[spares::outside_distance $x $y $box] <= $reach} }} $seed_x $seed_y $reach]
    set best {}
    set best_count 0
    for {set index 0} {$index < [llength $candidates]} {incr index $step} {
        set spot [nearest_fit {*}[lindex $candidates $index] $reach $accept]
        if {![llength $spot]} continue
        set box [lindex $spot 2]
        set count 0
        foreach point $pool {
            if {[outside_distance {*}$point $box] <= $reach} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best $spot
        }
    }
    if {![llength $best]} {
        set best [nearest_fit $seed_x $seed_y $reach $accept]
    }
    return $best
}

proc spares::add {block box} {
    variable groups
    make_group $block [llength $groups] $box
    block_box {*}$box
    update_distances $box
}

# Places the groups: first one at each set of anchor pins (a list of pin
# lists), within spare_converter_reach of all of them, then one at each
# point of the grid that has samples within reach and a free outline near
# it, and last one at every sample still out of reach, west to east.
proc place_spare_groups {block anchors} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clearance [expr {round($::spare_pin_clearance * $dbu)}]
    set spares::reach [expr {round($::spare_place_reach * $dbu)}]
    set spares::tile [expr {round(40.0 * $dbu)}]
    set spares::blocked {}
    set spares::hard {}
    set spares::groups {}

    # rows and the group's outline
    set spares::rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spares::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set spares::row_ys [lsort -integer [dict keys $spares::rows]]
    set spares::row_height [expr {round($::row_height * $dbu)}]
    set db [ord::get_db]
    set spares::width 0
    foreach row $::spare_rows {
        set width 0
        foreach member $row {
            incr width [[$db findMaster [dict get $::spare_members $member]] getWidth]
        }
        set spares::width [expr {max($spares::width, $width)}]
    }

    # macros, blockages, fixed cells and the pins of ports and macros
    set pins {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] isBlock]} {
            lappend spares::hard $outline
            spares::block_box {*}$outline
            foreach pin [$inst getITerms] {
                if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
                    lappend pins [$pin getBBox]
                }
            }
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
            spares::block_box {*}$outline
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend spares::hard $outline
        spares::block_box {*}$outline
    }
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND}} {
            lappend pins [$port getBBox]
        }
    }
    foreach shape $pins {
        spares::block_box [expr {[$shape xMin] - $clearance}] [expr {[$shape yMin] - $clearance}] \
            [expr {[$shape xMax] + $clearance}] [expr {[$shape yMax] + $clearance}]
    }

    # cells, pins and port nets that the samples must lie near
    set near [expr {round($::spare_near * $dbu)}]
    set near_points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match $::spare_pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend near_points [expr {$x / $near}],[expr {$y / $near}] [list $x $y]
    }
    foreach shape $pins {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        dict lappend near_points [expr {$x / $near}],[expr {$y / $near}] [list $x $y]
    }
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getSigType] in {POWER GROUND} || $net eq "NULL" || ![llength [$net getITerms]]} continue
        set shape [$port getBBox]
        set port_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set port_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set nearest {}
        set nearest_distance Inf
        foreach pin [$net getITerms] {
            set shape [$pin getBBox]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {abs($x - $port_x) + abs($y - $port_y) < $nearest_distance} {
                set nearest_distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
                set nearest [list $x $y]
            }
        }
        lassign $nearest pin_x pin_y
        set points [expr {int($nearest_distance / ($near / 2)) + 1}]
        for {set point 0} {$point <= $points} {incr point} {
            set x [expr {$port_x + ($pin_x - $port_x) * $point / $points}]
            set y [expr {$port_y + ($pin_y - $port_y) * $point / $points}]
            dict lappend near_points [expr {$x / $near}],[expr {$y / $near}] [list $x $y]
        }
    }

    # samples of the rows, clear of macros and blockages
    set step [expr {round($::spare_sample * $dbu)}]
    set spares::samples {}
    set spares::by_tile {}
    dict for {y segments} $spares::rows {
        set middle [expr {$y + $spares::row_height / 2}]
        foreach segment $segments {
            lassign $segment left right
            for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
                set inside 0
                foreach box $spares::hard {
                    lassign $box x0 y0 x1 y1
                    if {$x > $x0 && $x < $x1 && $middle > $y0 && $middle < $y1} {
                        set inside 1
                        break
                    }
                }
                if {$inside} continue
                set used 0
                for {set tx [expr {$x / $near - 1}]} {$tx <= $x / $near + 1 && !$used} {incr tx} {
                    for {set ty [expr {$middle / $near - 1}]} {$ty <= $middle / $near + 1 && !$used} {incr ty} {
                        if {![dict exists $near_points $tx,$ty]} continue
                        foreach point [dict get $near_points $tx,$ty] {
                            lassign $point point_x point_y
                            if {abs($point_x - $x) + abs($point_y - $middle) <= $near} {
                                set used 1
                                break
                            }
                        }
                    }
                }
                if {!$used} continue
                dict lappend spares::by_tile [expr {$x / $spares::reach}],[expr {$middle / $spares::reach}] [llength $spares::samples]
                lappend spares::samples [list $x $middle]
            }
        }
    }
    set spares::distances [lrepeat [llength $spares::samples] Inf]

    set anchor_reach [expr {round($::spare_converter_reach * $dbu)}]
    foreach pins $anchors {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set shape [$pin getBBox]
            incr sum_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            incr sum_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
        set spot [spares::nearest_fit [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] \
            $anchor_reach [list spares::within_reach $pins $anchor_reach]]
        if {![llength $spot]} {
            error "spares: no free spot within $::spare_converter_reach um of [lmap pin $pins { $pin getName }]"
        }
        spares::add $block [lindex $spot 2]
    }
    set anchored [llength $spares::groups]

    # checkerboard over the core, without the points over macros and
    # blockages, beside an anchored group or that no logic needs
    set pitch [expr {round($::spare_pitch * $dbu)}]
    set search [expr {round($::spare_search * $dbu)}]
    for {set j 0} {[$core yMin] + $pitch / 2 + $j * $pitch < [$core yMax]} {incr j} {
        set y [expr {[$core yMin] + $pitch / 2 + $j * $pitch}]
        for {set i [expr {$j % 2}]} {[$core xMin] + $pitch / 2 + $i * $pitch < [$core xMax]} {incr i 2} {
            set x [expr {[$core xMin] + $pitch / 2 + $i * $pitch}]
            set covered 0
            foreach box $spares::hard {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set covered 1
                    break
                }
            }
            foreach group $spares::groups {
                if {[spares::outside_distance $x $y [lindex $group 1]] <= $search} {
                    set covered 1
                }
            }
            if {$covered || ![spares::needed $x $y]} continue
            set spot [spares::nearest_fit $x $y $search]
            if {[llength $spot]} {
                spares::add $block [lindex $spot 2]
            }
        }
    }
    set gridded [expr {[llength $spares::groups] - $anchored}]

    # the samples still out of reach, west to east
    set unreached 0
    set positions {}
    set position 0
    foreach sample $spares::samples {
        lappend positions [list $position [lindex $sample 0]]
        incr position
    }
    foreach entry [lsort -integer -index 1 $positions] {
        set sample [lindex $entry 0]
        if {[lindex $spares::distances $sample] <= $spares::reach} continue
        set spot [spares::best_spot {*}[lindex $spares::samples $sample]]
        if {[llength $spot]} {
            spares::add $block [lindex $spot 2]
        } else {
            incr unreached
        }
    }
    set filled [expr {[llength $spares::groups] - $anchored - $gridded}]
    global_connect
    puts [format "spares: %d groups, %d at anchors, %d on the grid, %d where the rows were still out of reach; %d cells" \
        [llength $spares::groups] $anchored $gridded $filled [expr {[llength $spares::groups] * [dict size $::spare_members]}]]

    set worst 0
    set position 0
    foreach distance $spares::distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_sample [lmap value [lindex $spares::samples $position] { expr {double($value) / $dbu} }]
        }
        incr position
    }
    puts [format "spares: %d row samples, the farthest at (%.1f %.1f) %s from a group; %d with no free outline in reach" \
        [llength $spares::samples] {*}$worst_sample [expr {$worst eq "Inf" ? "out of reach" : [format "%.1f um" [expr {double($worst) / $dbu}]]}] \
        $unreached]

    # the cells so far, which global placement has left off the rows
    set farthest 0
    set farthest_cell ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match $::spare_pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest Inf
        foreach group $spares::groups {
            set nearest [expr {min($nearest, [spares::outside_distance $x $y [lindex $group 1]])}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    puts [format "spares: farthest cell %s at %.1f um, before legalization" $farthest_cell [expr {double($farthest) / $dbu}]]
}
