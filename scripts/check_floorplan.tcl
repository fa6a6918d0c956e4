#!/usr/bin/env tclsh
# usage: tclsh scripts/check_floorplan.tcl PLACED.def

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/check_floorplan.tcl PLACED.def"
    exit 2
}
set def_file [lindex $argv 0]
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname $def_file]
}
source flow/common.tcl
source flow/lane/settings.tcl

set failures 0
proc result {ok name detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# cell sizes from the kit's LEF
set sizes [dict create]
foreach lef [list $cell_lef {*}[macro_lefs $macros]] {
    set channel [open $lef]
    set master ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {$master ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $master [list $width $height]
            set master ""
        }
    }
    close $channel
}

# placed design, one record of each section at a time
set channel [open $def_file]
set section ""
set record ""
set components [dict create]
set pins [dict create]
set connected [dict create]
set wire_layers [dict create]
while {[gets $channel line] >= 0} {
    if {$section eq ""} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
        regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1
        regexp {^(COMPONENTS|PINS|NETS) \d+ ;} $line -> section
        continue
    }
    if {[string match "END $section*" $line]} {
        set section ""
        continue
    }
    append record " " [string trim $line]
    if {[string index $record end] ne ";"} continue
    switch $section {
        COMPONENTS {
            if {[regexp {^ - (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $record -> name master x y orient]} {
                dict set components $name [list $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
            } elseif {[regexp {^ - (\S+) (\S+)} $record -> name master]} {
                dict set components $name [list $master {} {} {}]
            }
        }
        PINS {
            if {[regexp {^ - (\S+) } $record -> name] && ![regexp {\+ USE (POWER|GROUND)} $record]} {
                set layer ""
                regexp {\+ LAYER (\S+)} $record -> layer
                if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $record -> x y]} {
                    dict set pins $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $layer]
                } else {
                    dict set pins $name [list {} {} $layer]
                }
            }
        }
        NETS {
            foreach {-> instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $record] {
                dict set connected "$instance/$pin" 1
            }
            foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $record] {
                dict set wire_layers $layer 1
            }
        }
    }
    set record ""
}
close $channel

set die_width [expr {double($die_x1 - $die_x0) / $dbu}]
set die_height [expr {double($die_y1 - $die_y0) / $dbu}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]

# utilization: cells and macros over the core
set area 0.0
set missing {}
dict for {name component} $components {
    set master [lindex $component 0]
    if {![dict exists $sizes $master]} {
        lappend missing $master
        continue
    }
    lassign [dict get $sizes $master] width height
    set area [expr {$area + $width * $height}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used [expr {$area / $core_area}]
result [expr {![llength $missing] && abs($used - $utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of the core, target %.0f%% +- %.0f" [expr {100 * $used}] [expr {100 * $utilization}] \
        [expr {100 * $utilization_tolerance}]]
if {[llength $missing]} {
    puts "     no size for [lsort -unique $missing]"
}

# macros inside the core with their halos
proc placed_box {name} {
    lassign [dict get $::components $name] master x y orient
    lassign [dict get $::sizes $master] width height
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    list $x $y [expr {$x + $width}] [expr {$y + $height}]
}

set tolerance 0.001
set banks [dict create]
dict for {name component} $components {
    set master [lindex $component 0]
    if {$master ni $macros} continue
    if {[lindex $component 1] eq ""} {
        result 0 "macro $name" "is not placed"
        continue
    }
    lassign [placed_box $name] x0 y0 x1 y1
    set inside [expr {$x0 - $macro_halo >= $core_left - $tolerance && $y0 - $macro_halo >= $core_bottom - $tolerance
        && $x1 + $macro_halo <= $core_right + $tolerance && $y1 + $macro_halo <= $core_top + $tolerance}]
    result $inside "macro halo" [format "%s (%.2f %.2f) to (%.2f %.2f) with %.1f um" $name $x0 $y0 $x1 $y1 $macro_halo]
    if {[string match *512x64* $master] && [string match *even* $name]} {
        dict set banks even $name
    } elseif {[string match *512x64* $master] && [string match *odd* $name]} {
        dict set banks odd $name
    } elseif {[string match *512x32* $master]} {
        dict set banks replica $name
    }
}
foreach role {even odd replica} {
    if {![dict exists $banks $role]} {
        result 0 "$role macro" "not found"
        dict set banks $role {}
    }
}

# pins: sides, equal heights of each pair, and the band at mid-height
set west_patterns {clk clk_thru_in rst_in_n lane_id* smp_in_* cfgw_out_* cfge_in_* rese_in_* resw_out_* scan_in*
    scan_en_in scan_mode_in}
set pairs {smp_in_ smp_out_ cfgw_out_ cfgw_in_ cfge_in_ cfge_out_ rese_in_ rese_out_ resw_out_ resw_in_
    clk_thru_in clk_thru_out rst_in_n rst_out_n scan_in scan_out scan_en_in scan_en_out scan_mode_in scan_mode_out}

set wrong_side {}
set wrong_layer {}
set unplaced {}
set lowest $die_height
set highest 0.0
dict for {name pin} $pins {
    lassign $pin x y layer
    if {$x eq ""} {
        lappend unplaced $name
        continue
    }
    set west 0
    foreach pattern $west_patterns {
        if {[string match $pattern $name]} {
            set west 1
        }
    }
    set edge [expr {$west ? 0.0 : $die_width}]
    if {abs($x - $edge) > 1.0} {
        lappend wrong_side $name
    }
    if {$layer ne $pin_layer} {
        lappend wrong_layer "$name:$layer"
    }
    set lowest [expr {min($lowest, $y)}]
    set highest [expr {max($highest, $y)}]
}
result [expr {![llength $wrong_side] && ![llength $unplaced]}] "pin sides" \
    "[dict size $pins] pins; wrong side: [lrange $wrong_side 0 5]; unplaced: [lrange $unplaced 0 5]"
result [expr {![llength $wrong_layer]}] "pin layer" "$pin_layer; others: [lrange $wrong_layer 0 5]"

set unequal {}
set paired 0
foreach {west_stem east_stem} $pairs {
    dict for {name pin} $pins {
        if {$name ne $west_stem && ![string match "${west_stem}\\\[*" $name]
            && !([string index $west_stem end] eq "_" && [string match "${west_stem}*" $name])} continue
        set partner [string map [list $west_stem $east_stem] $name]
        if {![dict exists $pins $partner] || abs([lindex $pin 1] - [lindex [dict get $pins $partner] 1]) > $tolerance} {
            lappend unequal "$name/$partner"
        } else {
            incr paired
        }
    }
}
result [expr {$paired > 0 && ![llength $unequal]}] "pin pairs" "$paired at equal heights; unequal: [lrange $unequal 0 5]"

set band_middle [expr {($lowest + $highest) / 2}]
set band_ok [expr {abs($band_middle - $die_height / 2) <= 2 * $pin_step + $tolerance
    && $highest - $lowest <= 0.2 * $die_height}]
result $band_ok "pin band" [format "%.2f to %.2f um, die middle %.2f um" $lowest $highest [expr {$die_height / 2}]]

# bank orientation and edges
if {[set name [dict get $banks even]] ne ""} {
    lassign [placed_box $name] x0 y0 x1 y1
    set orient [lindex [dict get $components $name] 3]
    set ok [expr {$orient eq "N" && $core_top - $y1 - $macro_halo < $row_height}]
    result $ok "even bank" [format "%s %s, %.2f um below the core's north edge" $name $orient [expr {$core_top - $y1}]]
}
if {[set name [dict get $banks odd]] ne ""} {
    lassign [placed_box $name] x0 y0 x1 y1
    set orient [lindex [dict get $components $name] 3]
    set ok [expr {$orient eq "FS" && $y0 - $core_bottom - $macro_halo < $row_height}]
    result $ok "odd bank" [format "%s %s, %.2f um above the core's south edge" $name $orient [expr {$y0 - $core_bottom}]]
}
if {[set name [dict get $banks replica]] ne ""} {
    lassign [placed_box $name] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set gap [expr {min(abs($y0 - $highest), abs($lowest - $y1))}]
    set ok [expr {abs($middle - $die_height / 2) <= $die_height / 6 && $gap <= $macro_halo + 2 * $row_height}]
    result $ok "replica" [format "%s centre at %.2f um, %.2f um from the pin band" $name $middle $gap]
}

# routing layers of signals
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_layer [lindex $signal_layers end]
set limit [lsearch $layer_order Metal5]
set above {}
foreach layer [list $top_layer $pin_layer {*}[dict keys $wire_layers]] {
    if {[lsearch $layer_order $layer] > $limit} {
        lappend above $layer
    }
}
result [expr {![llength $above] && [lsearch $layer_order $top_layer] >= 0}] "signal layers" \
    "$signal_layers, routed on [lsort [dict keys $wire_layers]]; above Metal5: [lsort -unique $above]"

# scan flops, the spare flops apart
set plain {}
set scan 0
set spare_flops 0
set open_enable {}
set twins [dict values $scan_twins]
dict for {name component} $components {
    set master [lindex $component 0]
    if {[string match $spare_pattern $name]} {
        incr spare_flops [expr {$master in $twins}]
    } elseif {[dict exists $scan_twins $master] && ![string match $synchronizer_first_stage $name]} {
        lappend plain $name
    } elseif {$master in $twins} {
        incr scan
        if {![dict exists $connected "$name/SCE"]} {
            lappend open_enable $name
        }
    }
}
result [expr {$scan > 0 && ![llength $plain] && ![llength $open_enable]}] "scan flops" \
    "$scan scan flops and $spare_flops spare flops; plain: [lrange $plain 0 5]; scan enable open: [lrange $open_enable 0 5]"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
