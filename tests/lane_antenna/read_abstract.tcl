read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)

set master [[ord::get_db] findMaster aphid_lane]
if {$master eq "NULL"} {
    error "read_abstract: no aphid_lane in $::env(ABSTRACT)"
}

proc total {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return $sum
}

set pins 0
set missing {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr pins
    set gate 0.0
    if {[$mterm hasDefaultAntennaModel]} {
        set gate [total [[$mterm getDefaultAntennaModel] getGateArea]]
    }
    set diff [total [$mterm getDiffArea]]
    set metal [total [$mterm getPartialMetalArea]]
    if {[$mterm getIoType] eq "INPUT" ? $gate <= 0 : $diff <= 0} {
        lappend missing [$mterm getName]
    }
    puts [format "%-24s %-6s gate %8.4f  diffusion %8.4f  metal %9.4f" [$mterm getName] [$mterm getIoType] $gate $diff $metal]
}

puts "read_abstract: $pins signal pins, [llength $missing] without their antenna area"
if {[llength $missing]} {
    error "read_abstract: no gate area on inputs or diffusion on outputs: [lrange $missing 0 9]"
}
