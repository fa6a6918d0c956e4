set ::env(BUILD_DIR) build/aphid_ssp
source flow/common.tcl
source flow/top/settings.tcl

set abstract $::env(READ_BACK_LEF)
set models [split $::env(READ_BACK_LIBS)]
set layout $::env(READ_BACK_DEF)
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "ok   $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

read_lef $tech_lef
read_lef $converter_lef
read_lef $abstract
set master [[ord::get_db] findMaster $design]
verdict [expr {$master ne "NULL" && [$master isBlock]}] "the abstract holds the block $design"

# die, converter and pin shapes as the routed layout places them, in nm
set channel [open $layout]
set section ""
set layout_pins {}
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
    } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
        set section ""
    } elseif {$section eq "COMPONENTS" &&
              [regexp "^\\s*- (\\S+) $converter_master \\+ (?:FIXED|PLACED) \\( (\\d+) (\\d+) \\) (\\S+)" $line -> name x y orient]} {
        set converter [list $x $y $orient]
    } elseif {$section eq "PINS" && [regexp {^\s*- (\S+)} $line -> pin_name]} {
        set pin_shapes {}
    } elseif {$section eq "PINS" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend pin_shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {$section eq "PINS" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        if {$orient ne "N"} {
            error "read_back_views: pin $pin_name is placed $orient, and only N is read"
        }
        foreach shape $pin_shapes {
            lassign $shape layer x0 y0 x1 y1
            dict lappend layout_pins $pin_name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        set pin_shapes {}
    }
}
close $channel

set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set die_width [expr {([lindex $die 2] - [lindex $die 0]) / 1000.0}]
set die_height [expr {([lindex $die 3] - [lindex $die 1]) / 1000.0}]
verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    "outline $width x $height um, the die is $die_width x $die_height um"

# pins against the timing models' ports
set pins {}
foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    dict set pins [$term getName] [list [$term getSigType] [dict keys $layers]]
}
foreach model $models {
    read_liberty $model
    set cell [get_lib_cells [file rootname [file tail $model]]/$design]
    set names [lmap port [get_lib_pins -of_objects $cell] { get_name $port }]
    set ports [lmap name $names { if {[lsearch -glob $names "$name\\\[*"] >= 0} continue; set name }]
    set signal_pins [lmap {name value} $pins { if {[lindex $value 0] in {POWER GROUND}} continue; set name }]
    set missing [lmap port $ports { if {$port in $signal_pins} continue; set port }]
    set extra [lmap pin $signal_pins { if {$pin in $ports} continue; set pin }]
    verdict [expr {![llength $missing] && ![llength $extra]}] \
        "[file tail $model]: [llength $ports] ports, as the abstract's signal pins[expr {[llength $missing] ? ", missing there: [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", not in the model: [lrange $extra 0 4]" : ""}]"
}

# every pin of the layout with exactly its layers and shapes
set differing {}
foreach term [$master getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round([microns $value] * 1000)} }]]
        }
    }
    set name [$term getName]
    if {![dict exists $layout_pins $name] || [lsort $shapes] ne [lsort [dict get $layout_pins $name]]} {
        lappend differing $name
    }
}
foreach name [dict keys $layout_pins] {
    if {[$master findMTerm $name] eq "NULL"} {
        lappend differing $name
    }
}
verdict [expr {![llength $differing]}] \
    "[dict size $layout_pins] pins with the layers and shapes of the layout[expr {[llength $differing] ? ", not [lrange $differing 0 4]" : ""}]"

set empty [lmap {name value} $pins { if {[llength [lindex $value 1]]} continue; set name }]
verdict [expr {![llength $empty]}] "every pin has a shape[expr {[llength $empty] ? ", not [lrange $empty 0 4]" : ""}]"
set by_layer {}
dict for {name value} $pins {
    foreach layer [lindex $value 1] {
        dict lappend by_layer $layer $name
    }
}
dict for {layer names} $by_layer {
    puts "     [llength $names] pins on $layer"
}
foreach supply {VDD VSS} {
    verdict [expr {[dict exists $pins $supply] && "TopMetal2" in [lindex [dict get $pins $supply] 1]}] "$supply has pins on TopMetal2"
}
foreach supply {AVDD AVSS} {
    verdict [dict exists $pins $supply] "$supply is a pin"
}

# nothing of the SoC over the converter and its keep-out, on any layer
lassign $converter x y orient
set converter_master_db [[ord::get_db] findMaster $converter_master]
set converter_width [microns [$converter_master_db getWidth]]
set converter_height [microns [$converter_master_db getHeight]]
if {$orient in {E W FE FW}} {
    lassign [list $converter_height $converter_width] converter_width converter_height
}
set region [list [expr {max(0.0, $x / 1000.0 - $converter_keepout)}] [expr {max(0.0, $y / 1000.0 - $converter_keepout)}] \
    [expr {min($die_width, $x / 1000.0 + $converter_width + $converter_keepout)}] \
    [expr {min($die_height, $y / 1000.0 + $converter_height + $converter_keepout)}]]

set covered {}
set obstructed_area {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[lindex $corners 0] <= [lindex $region 0] + 0.001 && [lindex $corners 1] <= [lindex $region 1] + 0.001 &&
        [lindex $corners 2] >= [lindex $region 2] - 0.001 && [lindex $corners 3] >= [lindex $region 3] - 0.001} {
        dict set covered $layer 1
    }
    set area [expr {([lindex $corners 2] - [lindex $corners 0]) * ([lindex $corners 3] - [lindex $corners 1])}]
    if {[dict exists $obstructed_area $layer]} {
        set area [expr {$area + [dict get $obstructed_area $layer]}]
    }
    dict set obstructed_area $layer $area
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    verdict [dict exists $covered $name] [format "%s is closed over the converter and its keep-out (%.2f %.2f %.2f %.2f)" $name {*}$region]
    if {[dict exists $obstructed_area $name]} {
        puts [format "     %s obstructed over %.1f%% of the outline" $name [expr {100.0 * [dict get $obstructed_area $name] / ($width * $height)}]]
    }
}

if {$failures} {
    puts "read_back_views: $failures failed"
    exit 1
}
puts "read_back_views: all passed"
