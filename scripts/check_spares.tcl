set failures 0
proc result {ok name detail} {
    puts [format "%-4s %-13s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# the first few of a list of misses, for a result's detail
proc listed {label items} {
    if {![llength $items]} {
        return ""
    }
    set more [expr {[llength $items] > 4 ? ", and [expr {[llength $items] - 4}] more" : ""}]
    return "; $label: [join [lrange $items 0 3] {, }]$more"
}

proc give_up {name detail} {
    result 0 $name $detail
    puts "check_spares: stopped"
    exit 1
}

foreach name {LEVEL SPARE_DB SCAN_CHAINS SPARE_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up inputs "$name is not set"
    }
}
set level $::env(LEVEL)
set database $::env(SPARE_DB)

# spare cells that a metal-only change has taken into use
set used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : {}}]
if {$level ni {lane top}} {
    give_up inputs "LEVEL is $level, not lane or top"
}
if {![file exists $database]} {
    give_up inputs "no database $database"
}
set ::env(BUILD_DIR) [file dirname $database]
source flow/common.tcl
source flow/$level/settings.tcl
source flow/spares.tcl

# a group's outline: two rows, and at most this wide
set outline_width_limit 40.0

read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs $macros] {
    read_lef $lef
}
if {$level eq "top"} {
    read_lef $converter_lef
    read_lef $lane_lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc pin_centre {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc outside_distance {x y box} {
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# spare cells by group
set groups {}
set misnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare* $name]} continue
    if {![regexp {^spare_g(\d+)_(\w+)$} $name -> group member]} {
        lappend misnamed $name
        continue
    }
    dict set groups $group $member $inst
}
set spare_count [tcl::mathop::+ 0 {*}[lmap group [dict keys $groups] { dict size [dict get $groups $group] }]]
puts "check_spares: $database, [dict size $groups] groups, $spare_count cells"
if {![dict size $groups]} {
    give_up groups "no spare cell in $database"
}

# mix: every member once with its master, nothing else
set wrong {}
dict for {group members} $groups {
    foreach {member master} $spare_members {
        if {![dict exists $members $member]} {
            lappend wrong "g$group lacks $member"
        } elseif {[[[dict get $members $member] getMaster] getName] ne $master} {
            lappend wrong "g$group $member is [[[dict get $members $member] getMaster] getName]"
        }
    }
    dict for {member inst} $members {
        if {![dict exists $spare_members $member]} {
            lappend wrong "g$group has $member"
        }
    }
}
result [expr {![llength $wrong] && ![llength $misnamed]}] mix \
    "[dict size $spare_members] members in each group[listed wrong $wrong][listed misnamed $misnamed]"

# places and outlines
set outlines {}
set unplaced {}
set loose {}
dict for {group members} $groups {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    dict for {member inst} $members {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
            lappend unplaced [$inst getName]
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set outlines $group [list $x0 $y0 $x1 $y1]
    if {[microns [expr {$x1 - $x0}]] > $outline_width_limit || abs([microns [expr {$y1 - $y0}]] - 2 * $row_height) > 0.001} {
        lappend loose [format "g%s %.2f x %.2f um" $group [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    }
}
result [expr {![llength $unplaced] && ![llength $loose]}] placement \
    "every group placed in two rows, at most $outline_width_limit um wide[listed unplaced $unplaced][listed loose $loose]"

# A pin of a used cell is taken when its net has a driver and no tie
# drives it.
proc is_taken {net} {
    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    foreach driver $drivers {
        if {[dict exists $::spare_tie_outputs [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    expr {[llength $drivers] > 0 || [llength [$net getBTerms]] > 0}
}

# ties: each input on a net driven by a tie of its own group with the
# value it needs, and loaded by spare inputs of that group alone; the pins
# that a change has taken are left to the used item
set tie_outputs [dict values $spare_tie_outputs]
set taken {}
set untied {}
set crowded {}
set spread {}
set span [expr {round($tie_span * $dbu)}]
set inputs 0
dict for {group members} $groups {
    dict for {member inst} $members {
        set master [[$inst getMaster] getName]
        if {[dict exists $spare_tie_outputs $master]} {
            set output [$inst findITerm [dict get $spare_tie_outputs $master]]
            set net [$output getNet]
            if {$net eq "NULL"} continue
            set loads [lmap pin [$net getITerms] { expr {$pin eq $output ? [continue] : $pin} }]
            if {[llength $loads] > $tie_loads} {
                lappend crowded "[$net getName] [llength $loads]"
            }
            lassign [pin_centre $output] tie_x tie_y
            foreach pin $loads {
                lassign [pin_centre $pin] x y
                if {abs($x - $tie_x) > $span || abs($y - $tie_y) > $span} {
                    lappend spread [pin_name $pin]
                }
            }
            continue
        }
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set want [expr {[[$pin getMTerm] getName] in $spare_high_pins ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                incr inputs
                lappend untied "[pin_name $pin] open"
                continue
            }
            set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
            if {[$inst getName] in $used && [is_taken $net]} {
                dict lappend taken [$inst getName] [pin_name $pin]
                continue
            }
            incr inputs
            set strangers [lmap other [$net getITerms] {
                expr {[string match "spare_g${group}_*" [[$other getInst] getName]] ? [continue] : [pin_name $other]}
            }]
            if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] getName] ne $want
                || ![string match "spare_g${group}_*" [[[lindex $drivers 0] getInst] getName]]
                || [llength $strangers] || [llength [$net getBTerms]]} {
                lappend untied "[pin_name $pin] on [$net getName]"
            }
        }
    }
}
result [expr {![llength $untied] && ![llength $crowded] && ![llength $spread]}] ties \
    "$inputs inputs on their group's ties, at most $tie_loads a tie within $tie_span um[listed {not tied} $untied][listed crowded $crowded][listed far $spread]"

# outputs: nothing but the spare itself on the net
set loaded {}
dict for {group members} $groups {
    dict for {member inst} $members {
        if {[dict exists $spare_tie_outputs [[$inst getMaster] getName]] || [$inst getName] in $used} continue
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            set net [$pin getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                lappend loaded "[pin_name $pin] on [$net getName]"
            }
        }
    }
}
result [expr {![llength $loaded]}] outputs "[llength [dict keys $groups]] groups, every output unloaded but those of used cells[listed loaded $loaded]"

# dont_touch: every cell and tie net but the flop
set touchable {}
set held {}
dict for {group members} $groups {
    dict for {member inst} $members {
        set free [expr {$member in $spare_free_members}]
        if {$free && [$inst isDoNotTouch]} {
            lappend held [$inst getName]
        } elseif {!$free && ![$inst isDoNotTouch]} {
            lappend touchable [$inst getName]
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $spare_tie_outputs $master]} {
            set net [[$inst findITerm [dict get $spare_tie_outputs $master]] getNet]
            if {$net ne "NULL" && ![$net isDoNotTouch]} {
                lappend touchable [$net getName]
            }
        }
    }
}
result [expr {![llength $touchable] && ![llength $held]}] dont_touch \
    "every cell but the flop, and every tie net[listed missing $touchable][listed {flops held} $held]"

# scan chains: no spare in the stitched order
set chain_file $::env(SCAN_CHAINS)
if {![file exists $chain_file]} {
    result 0 scan "no chain order $chain_file"
} else {
    set channel [open $chain_file]
    set header [gets $channel]
    set positions 0
    set on_chain {}
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 3} {
            lappend on_chain "unread line: $line"
            continue
        }
        incr positions
        if {[string match $spare_pattern [lindex $line 2]]} {
            lappend on_chain [lindex $line 2]
        }
    }
    close $channel
    result [expr {$header eq "chain position instance" && $positions > 0 && ![llength $on_chain]}] scan \
        "no spare among $positions chain positions of $chain_file[listed {on a chain} $on_chain]"
}

# clocks: a flop's clock pin on its tie is on no clock tree
set clocked {}
set flops 0
set used_flops 0
dict for {group members} $groups {
    dict for {member inst} $members {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} continue
        incr flops
        if {[$inst getName] in $used} {
            incr used_flops
            continue
        }
        set net [$pin getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]}]
        if {$driver eq "" || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
            lappend clocked [pin_name $pin]
        }
    }
}
result [expr {$flops == [dict size $groups] && ![llength $clocked]}] clock \
    "[expr {$flops - $used_flops}] flop clock pins on their ties[listed {not tied} $clocked]"

# used: each cell that a change took is a spare, reads logic on at least
# one input and drives a load; a used flop is clocked by a leaf of the clock
# tree and keeps its other inputs on their ties (the ties item)
if {[llength $used]} {
    set wrong {}
    foreach name $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_g(\d+)_(\w+)$} $name -> group member]
            || ![dict exists $groups $group $member]} {
            lappend wrong "$name is no spare"
            continue
        }
        if {![dict exists $taken $name]} {
            lappend wrong "$name reads no logic"
        }
        set driving 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"
                && [llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] > 1} {
                set driving 1
            }
        }
        if {!$driving} {
            lappend wrong "$name drives nothing"
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
            set sinks [expr {$net eq "NULL" ? {} : [$net getITerms]}]
            set leaf [expr {[llength $sinks] > 1}]
            foreach other $sinks {
                if {[$other isOutputSignal]} {
                    if {[dict exists $spare_tie_outputs [[[$other getInst] getMaster] getName]]} {
                        set leaf 0
                    }
                } elseif {[[$other getMTerm] getName] ne "CLK"} {
                    set leaf 0
                }
            }
            if {!$leaf} {
                lappend wrong "$name is not clocked by a leaf of the clock tree"
            }
        }
    }
    set pins [tcl::mathop::+ 0 {*}[lmap name [dict keys $taken] { llength [dict get $taken $name] }]]
    result [expr {![llength $wrong]}] used \
        "[llength $used] cells in use ([join $used {, }]), $pins pins on logic[listed wrong $wrong]"
}

# reach: every logic cell within spare_reach of a group
set cells 0
set worst 0
set worst_cell ""
set beyond {}
set tile [expr {round($spare_reach * $dbu)}]
set by_tile {}
dict for {group outline} $outlines {
    lassign $outline x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            dict lappend by_tile $tx,$ty $outline
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"
        || [string match $spare_pattern [$inst getName]]} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest Inf
    for {set tx [expr {$x / $tile - 1}]} {$tx <= $x / $tile + 1} {incr tx} {
        for {set ty [expr {$y / $tile - 1}]} {$ty <= $y / $tile + 1} {incr ty} {
            if {![dict exists $by_tile $tx,$ty]} continue
            foreach outline [dict get $by_tile $tx,$ty] {
                set nearest [expr {min($nearest, [outside_distance $x $y $outline])}]
            }
        }
    }
    if {$nearest > $tile} {
        lappend beyond [$inst getName]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
set worst_text [expr {$worst eq "Inf" ? "over $spare_reach um" : [format "%.1f um" [microns $worst]]}]
result [expr {$cells > 0 && ![llength $beyond]}] reach \
    "$cells logic cells within $spare_reach um of a group, farthest $worst_cell at $worst_text[listed beyond $beyond]"

# converter: one group within spare_converter_reach of every control pin
set converter_group ""
if {$level eq "top"} {
    set pins [converter_control_pins $block]
    set best Inf
    dict for {group outline} $outlines {
        set farthest 0
        foreach pin $pins {
            set farthest [expr {max($farthest, [outside_distance {*}[pin_centre $pin] $outline])}]
        }
        if {$farthest < $best} {
            set best $farthest
            set converter_group $group
        }
    }
    set reach [expr {round($spare_converter_reach * $dbu)}]
    result [expr {[llength $pins] && $best <= $reach}] converter \
        [format "%s within %.0f um of %s: %s" [expr {$converter_group eq "" ? "no group" : "g$converter_group"}] \
            $spare_converter_reach [join [lmap pin $pins { pin_name $pin }] ", "] \
            [expr {$best eq "Inf" ? "none" : [format "%.1f um" [microns $best]]}]]
}

# table of the groups for the integration notes
set table [open $::env(SPARE_TABLE) w]
set title "Spare groups of [expr {[llength $used] ? [file tail [file dirname $database]] : $design}]"
puts $table $title
puts $table [string repeat = [string length $title]]
puts $table ""
puts $table [format "%d groups of %d cells, %d spare cells, from %s. The farthest logic cell, %s, is %s from a group." \
    [dict size $groups] [dict size $spare_members] $spare_count [file tail $database] $worst_cell $worst_text]
if {[llength $used]} {
    puts $table ""
    puts $table [format "%d of them are in use (%s), and %d spare cells remain." [llength $used] \
        [join [lmap name $used { string cat "``" $name "``" }] ", "] [expr {$spare_count - [llength $used]}]]
}
puts $table ""
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
puts $table "   * - Group"
puts $table "     - West (um)"
puts $table "     - South (um)"
puts $table "     - East (um)"
puts $table "     - North (um)"
puts $table "     - Flop"
if {[llength $used]} {
    puts $table "     - In use"
}
foreach group [lsort -integer [dict keys $outlines]] {
    lassign [dict get $outlines $group] x0 y0 x1 y1
    set label "``spare_g$group``"
    if {$group eq $converter_group} {
        append label ", at the converter's control pins"
    }
    puts $table "   * - $label"
    foreach value [list $x0 $y0 $x1 $y1] {
        puts $table [format "     - %.2f" [microns $value]]
    }
    puts $table "     - ``spare_g${group}_flop``[expr {"spare_g${group}_flop" in $used ? " (in use)" : ""}]"
    if {[llength $used]} {
        set members [lmap name $used { expr {[string match spare_g${group}_* $name] ? [string range $name [string length spare_g${group}_] end] : [continue]} }]
        puts $table "     - [expr {[llength $members] ? [join $members {, }] : {none}}]"
    }
}
close $table
puts "check_spares: table of the groups in $::env(SPARE_TABLE)"

puts [expr {$failures ? "check_spares: $failures failed" : "check_spares: all passed"}]
exit [expr {$failures ? 1 : 0}]
