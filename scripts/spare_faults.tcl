foreach name {LEVEL SPARE_DB FAULT FAULT_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare_faults: $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
set database $::env(SPARE_DB)
set fault $::env(FAULT)
if {![file exists $database]} {
    puts "spare_faults: no database $database"
    exit 1
}
set ::env(BUILD_DIR) [file dirname $database]
source flow/common.tcl
source flow/$level/settings.tcl
source flow/spares.tcl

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

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "spare_faults: no $name in $::database"
    }
    return $inst
}

proc group_of {inst} {
    expr {[regexp {^spare_g(\d+)_} [$inst getName] -> group] ? $group : ""}
}

# A dont_touch net takes no new pin and loses none, so each change lifts
# the flags of what it touches first.
proc unhold {inst} {
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            [$pin getNet] setDoNotTouch 0
        }
    }
}

proc destroy_group {group} {
    set members [lmap inst [$::block getInsts] { expr {[group_of $inst] eq $group ? $inst : [continue]} }]
    foreach inst $members {
        unhold $inst
    }
    foreach inst $members {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            $pin disconnect
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

switch $fault {
    member_removed {
        # one member of a group missing
        unhold [spare spare_g0_xor2]
        odb::dbInst_destroy [spare spare_g0_xor2]
    }
    groups_removed {
        # every group within twice the reach of the core's centre gone, so
        # that the logic there is out of reach
        set core [$block getCoreArea]
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
        set limit [expr {round(2 * $spare_reach * $dbu)}]
        set groups {}
        foreach inst [$block getInsts] {
            set group [group_of $inst]
            set box [$inst getBBox]
            if {$group ne "" && abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $limit} {
                dict set groups $group 1
            }
        }
        foreach group [dict keys $groups] {
            destroy_group $group
        }
        puts "spare_faults: [dict size $groups] groups removed around the core's centre"
    }
    floating_input {
        # a spare input left open
        unhold [spare spare_g0_nand2_0]
        [[spare spare_g0_nand2_0] findITerm A] disconnect
    }
    logic_input {
        # a spare input on the output net of the first logic flop
        set logic ""
        foreach inst [$block getInsts] {
            set output [$inst findITerm Q]
            if {[group_of $inst] eq "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                set logic [$output getNet]
                break
            }
        }
        unhold [spare spare_g0_nand2_0]
        [[spare spare_g0_nand2_0] findITerm A] disconnect
        [[spare spare_g0_nand2_0] findITerm A] connect $logic
        puts "spare_faults: spare_g0_nand2_0/A on [$logic getName]"
    }
    loaded_output {
        # a spare output driving another spare's input
        set net [odb::dbNet_create $block spare_fault_output]
        unhold [spare spare_g0_inv_0]
        unhold [spare spare_g1_nand2_0]
        [[spare spare_g0_inv_0] findITerm Y] connect $net
        [[spare spare_g1_nand2_0] findITerm A] disconnect
        [[spare spare_g1_nand2_0] findITerm A] connect $net
    }
    dont_touch_cleared {
        # a combinational spare that the repairs may touch
        [spare spare_g0_mux2] setDoNotTouch 0
    }
    converter_group_removed {
        # every group within reach of all the converter's control pins gone
        set outlines {}
        foreach inst [$block getInsts] {
            set group [group_of $inst]
            if {$group eq ""} continue
            set box [$inst getBBox]
            if {![dict exists $outlines $group]} {
                dict set outlines $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign [dict get $outlines $group] x0 y0 x1 y1
            dict set outlines $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        set reach [expr {round($spare_converter_reach * $dbu)}]
        set removed {}
        dict for {group outline} $outlines {
            lassign $outline x0 y0 x1 y1
            set near 1
            foreach pin [converter_control_pins $block] {
                set shape [$pin getBBox]
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) > $reach} {
                    set near 0
                }
            }
            if {$near} {
                lappend removed $group
            }
        }
        if {![llength $removed]} {
            error "spare_faults: no group near the converter in $database"
        }
        foreach group $removed {
            destroy_group $group
        }
        puts "spare_faults: groups [join $removed {, }] removed"
    }
    default {
        error "spare_faults: no fault $fault"
    }
}

write_db $::env(FAULT_DB)
puts "spare_faults: $fault written to $::env(FAULT_DB)"
