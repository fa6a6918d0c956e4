#!/usr/bin/env tclsh
# usage: tclsh scripts/cell_classes.tcl [-out FILE] LEVEL_BUILD_DIR...

set output ""
if {[lindex $argv 0] eq "-out"} {
    set output [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {![llength $argv]} {
    puts stderr "usage: tclsh scripts/cell_classes.tcl \[-out FILE\] LEVEL_BUILD_DIR..."
    exit 2
}

# masters of the spare groups
source [file join [file dirname [info script]] .. flow spares.tcl]
set spare_masters [lsort -unique [dict values $spare_members]]

# stages as the flow names their files
set stages {
    synthesis 1_synth.v
    placed    5_place.def
    cts       7_cts.def
    routed    final.def
}

# Classes in the order of the table. Macros are listed apart and are no
# placed cells. Fill is left out of the placed count, as the sign-off
# command leaves it out.
set classes {
    logic            {label "logic" kind placed}
    synthesis_buffer {label "buffers of synthesis" kind placed}
    flop             {label "flops" kind placed}
    clock_gate       {label "clock gates" kind placed}
    clock_tree       {label "clock-tree buffers" kind placed}
    port             {label "port, lane-pin and scan buffers" kind placed}
    electrical       {label "repair buffers, electrical" kind placed}
    setup            {label "repair buffers, setup" kind placed}
    hold             {label "hold buffers" kind placed}
    tie              {label "tie cells" kind placed}
    spare            {label "spare cells" kind placed}
    antenna          {label "antenna diodes" kind placed}
    tap              {label "tap cells" kind placed}
    fill             {label "fill" kind apart}
    sram             {label "SRAMs" kind apart}
    lane             {label "lanes" kind apart}
    converter        {label "converter" kind apart}
}

# Spare groups first, by the name that the placement gives them and with
# their own ties, then the master, then the names that the flow's steps
# give their cells. A spare name on any other master is refused.
proc classify {name master} {
    if {[string match spare_g* $name]} {
        return [expr {$master in $::spare_masters ? "spare" : "unknown"}]
    }
    switch -glob -- $master {
        RM_IHPSG13_*       { return sram }
        aphid_lane         { return lane }
        rx_converter       { return converter }
        sg13g2_fill_*      -
        sg13g2_decap_*     { return fill }
        sg13g2_antennanp   { return antenna }
        sg13g2_tiehi       -
        sg13g2_tielo       { return tie }
        sg13g2_*lgcp_*     { return clock_gate }
        sg13g2_*df*        -
        sg13g2_dl[hl]*     { return flop }
    }
    switch -glob -- $name {
        TAP*               { return tap }
        clkbuf_*           -
        clkload*           -
        clk_*              -
        sram_clock_*       { return clock_tree }
        hold*              { return hold }
        input*             -
        output*            -
        lane_output*       -
        scan_*             { return port }
        fanout*            -
        max_cap*           -
        max_length*        -
        load_slew*         -
        wire*              { return electrical }
        rebuffer*          -
        split*             { return setup }
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return synthesis_buffer
    }
    if {![string match sg13g2_* $master]} {
        return unknown
    }
    return logic
}

# instances of a flat netlist: "MASTER NAME (" at the start of a line
proc netlist_cells {file} {
    set cells {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\($} $line -> master name]
            && $master ni {module input output inout wire assign}} {
            lappend cells [string trimleft $name \\] $master
        }
    }
    close $channel
    return $cells
}

proc def_cells {file} {
    set cells {}
    set channel [open $file]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp {^COMPONENTS \d+ ;} $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            lappend cells $name $master
        }
    }
    close $channel
    return $cells
}

# counts of every stage of one level whose file exists
proc count_level {build} {
    global stages classes count
    set level [file tail $build]
    set shown {}
    foreach {stage file} $stages {
        set path [file join $build $file]
        if {![file exists $path]} continue
        set cells [expr {[string match *.v $file] ? [netlist_cells $path] : [def_cells $path]}]
        if {![llength $cells]} {
            error "no cells in $path"
        }
        lappend shown $stage
        foreach class [dict keys $classes] {
            set count($level,$stage,$class) 0
        }
        set count($level,$stage,size) 0
        set count($level,$stage,total) 0
        foreach {name master} $cells {
            set class [classify $name $master]
            if {$class eq "unknown" && [string match spare_g* $name]} {
                error "$name in $path is a $master, which no spare group holds"
            } elseif {$class eq "unknown"} {
                error "$name in $path is a $master, which is neither a kit cell nor a known macro"
            }
            incr count($level,$stage,$class)
            if {[dict get $classes $class kind] eq "placed"} {
                incr count($level,$stage,total)
            }
            # the sign-off size figure: synthesized cells, buffers and ties aside
            if {$class ni {sram lane converter fill tie} && ![string match sg13g2_buf_* $master]} {
                incr count($level,$stage,size)
            }
        }
    }
    if {![llength $shown]} {
        error "$build holds none of [dict values $stages]"
    }
    return $shown
}

proc row {label values} {
    return [format "%-34s" $label][join [lmap value $values { format %10s $value }] ""]
}

set lines {}
set levels {}
foreach build $argv {
    set level [file tail $build]
    if {[catch {count_level $build} shown]} {
        puts stderr "cell_classes: $shown"
        exit 1
    }
    dict set levels $level $shown
    lappend lines [row $level $shown]
    foreach {class properties} $classes {
        if {[dict get $properties kind] eq "placed"} {
            lappend lines [row [dict get $properties label] [lmap stage $shown { set count($level,$stage,$class) }]]
        }
    }
    lappend lines [row "placed cells" [lmap stage $shown { set count($level,$stage,total) }]]
    if {"synthesis" in $shown} {
        lappend lines [row "buffers and ties aside" [list $count($level,synthesis,size)]]
    }
    foreach {class properties} $classes {
        if {[dict get $properties kind] ne "apart"} continue
        set values [lmap stage $shown { set count($level,$stage,$class) }]
        if {[tcl::mathop::+ {*}$values]} {
            lappend lines [row "[dict get $properties label] (not counted)" $values]
        }
    }
    lappend lines ""
}

# the whole block: the top's own cells and those of each lane it places
if {[dict exists $levels aphid_ssp] && [dict exists $levels aphid_lane]} {
    set shown [lmap stage [dict get $levels aphid_ssp] { expr {$stage in [dict get $levels aphid_lane] ? $stage : [continue]} }]
    set values [lmap stage $shown {
        expr {$count(aphid_ssp,$stage,total) + $count(aphid_ssp,$stage,lane) * $count(aphid_lane,$stage,total)}
    }]
    lappend lines [row "block" $shown]
    lappend lines [row "placed cells, all levels" $values]
    if {"synthesis" in $shown} {
        lappend lines [row "buffers and ties aside" [list [expr {$count(aphid_ssp,synthesis,size)
            + $count(aphid_ssp,synthesis,lane) * $count(aphid_lane,synthesis,size)}]]]
    }
}

set text [string trimright [join $lines \n]]
puts $text
if {$output ne ""} {
    set channel [open $output w]
    puts $channel $text
    close $channel
}
