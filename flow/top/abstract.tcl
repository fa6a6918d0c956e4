source flow/common.tcl
source flow/top/settings.tcl

# one corner a session, so that each view carries its own corner's delays
set corner $::env(CORNER)
set suffix [dict get $corners $corner stdcell]
set views $::env(VIEW_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs $macros] {
    read_lef $lef
}
read_lef $converter_lef
read_lef $lane_lef
foreach lib [corner_libs $corner $macros] {
    read_liberty $lib
}
read_liberty $lane_views/${lane_master}_$suffix.lib
read_liberty [file dirname $converter_lib]/${converter_master}_$suffix.lib
read_db $build/final.odb

# The loads of the constraints reach the timer only once the parasitics are
# read again after them.
set parasitics $views/${design}_$suffix.spef
read_spef $parasitics
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.written.lib

# The abstract has no corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.written.lef

    # die, converter with its keep-out, and supply straps, for the
    # obstructions of the abstract
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    proc box_microns {box} {
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::micron} }
    }

    set shapes [open $views/$design.shapes w]
    puts $shapes "die - [box_microns [$block getDieArea]]"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $converter_master} {
            puts $shapes "converter - [box_microns [$inst getBBox]]"
            puts $shapes "keepout - $converter_keepout"
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                puts $shapes "strap [[$box getTechLayer] getName] [box_microns $box]"
            }
        }
    }
    close $shapes
}
