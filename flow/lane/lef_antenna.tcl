# The abstract writer gives antenna figures only for nets that are wired to
# all of their cell pins. Every other signal pin gets the gate area of its
# loads and the diffusion of its drivers and diodes here, on the pin's layer.

proc largest_entry {entries} {
    set largest 0.0
    foreach entry $entries {
        set largest [expr {max($largest, [lindex $entry 0])}]
    }
    return $largest
}

proc net_antenna_areas {net} {
    set gate 0.0
    set diff 0.0
    foreach pin [$net getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [largest_entry [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diff [expr {$diff + [largest_entry [$mterm getDiffArea]]}]
    }
    list $gate $diff
}

proc add_antenna_figures {lef block} {
    set figures {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} continue
        set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
        lassign [net_antenna_areas $net] gate diff
        set lines {}
        if {$diff > 0} {
            lappend lines [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diff $layer]
        }
        if {$gate > 0 && [$port getIoType] ne "OUTPUT"} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate $layer]
        }
        dict set figures [$port getName] $lines
    }

    set file [open $lef]
    set text [read $file]
    close $file

    set added 0
    set pin ""
    set written 0
    set result {}
    foreach line [split $text \n] {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set written 0
        } elseif {$pin ne "" && [regexp {^\s+ANTENNA} $line]} {
            set written 1
        } elseif {$pin ne "" && [string trim $line] eq "PORT"} {
            if {!$written && [dict exists $figures $pin] && [llength [dict get $figures $pin]]} {
                lappend result {*}[dict get $figures $pin]
                incr added
            }
            set pin ""
        }
        lappend result $line
    }

    set file [open $lef w]
    puts -nonewline $file [join $result \n]
    close $file
    puts "abstract: antenna figures added to $added of [dict size $figures] signal pins"
}
