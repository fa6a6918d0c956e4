# kit views. Sign-off reads the flow platform's technology LEF, cells and
# Liberty, whose via rules differ from the PDK's own, so the platform comes
# first for those. SRAM views come from the PDK first, because the platform's
# copy of the 512x64 Liberty gives its output capacitance limit in the wrong
# unit (6.4e-14 pF for 64 fF), which no repair can meet.
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_folders [list $kit_platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell]
set sram_folders [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram $kit_platform]

proc kit_file {kind name {folders {}}} {
    if {![llength $folders]} {
        set folders $::kit_folders
    }
    foreach folder $folders {
        set found [glob -nocomplain $folder/$kind/$name]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    error "kit: no $kind/$name in $folders"
}

set tech_lef [kit_file lef sg13g2_tech.lef]
set cell_lef [kit_file lef sg13g2_stdcell.lef]

# corners, named as the kit's Liberty files end
set corners {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc corner_libs {corner macros} {
    set names [dict get $::corners $corner]
    set libs [list [kit_file lib sg13g2_stdcell_[dict get $names stdcell].lib]]
    foreach macro $macros {
        lappend libs [kit_file lib ${macro}_[dict get $names sram].lib $::sram_folders]
    }
    return $libs
}

proc macro_lefs {macros} {
    lmap macro $macros { kit_file lef $macro.lef $::sram_folders }
}

# layers
set site CoreSite
set row_height 3.78
set signal_layers {Metal1 Metal5}
set pin_layer Metal3
set rail_layer Metal1
set strap_layer Metal5
set supply_pin_layer TopMetal1

# The kit's own tracks miss the cell grid. These pitches put every signal
# layer on the cells' pins, which shortens routing by about a third.
set track_pitch_x 0.48
set track_pitch_y 0.42

proc make_signal_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

# design and timing views of one corner
proc read_kit {corner macros} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [macro_lefs $macros] {
        read_lef $lef
    }
    foreach lib [corner_libs $corner $macros] {
        read_liberty $lib
    }
}

proc set_wire_values {} {
    source $::kit_platform/setRC.tcl
}

# flop masters and their scan twins
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Spare cells are named spare_g<group>_<member>. They are added after the
# scan step and stay off the scan chains and the clock trees.
set spare_pattern spare_g*

proc off_chain_flop {name} {
    foreach pattern $::off_chain_flops {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Every flop becomes its scan twin, with the scan enable of its region on
# SCE. The first stage of a synchronizer stays plain, because a chain
# through it would end on a metastable flop, and so does each flop that a
# level's settings name in off_chain_flops (patterns). Scan data pins stay open until
# the chains are stitched after placement. enable_of takes an instance name
# and gives the scan-enable net.
proc swap_scan_flops {block enable_of} {
    set db [ord::get_db]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        if {[string match $::synchronizer_first_stage [$inst getName]]} {
            lappend plain [$inst getName]
            continue
        }
        if {[info exists ::off_chain_flops] && [off_chain_flop [$inst getName]]} {
            lappend plain [$inst getName]
            continue
        }
        # the database swaps masters only with equal pins, so the twin is a
        # new instance that takes over the nets and the name
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] "${name}_scan"]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL"} {
                [$twin findITerm [[$pin getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SCE] connect [{*}$enable_of $name]
        incr swapped
    }

    foreach inst [$block getInsts] {
        if {[dict exists $::scan_twins [[$inst getMaster] getName]] && [$inst getName] ni $plain} {
            error "scan: [$inst getName] is still a plain flop"
        }
    }
    puts "scan: $swapped flops swapped for scan flops, [llength $plain] left plain"
    if {[info exists ::off_chain_flops]} {
        foreach pattern $::off_chain_flops {
            set found 0
            foreach name $plain {
                if {[string match $pattern $name]} { incr found }
            }
            if {$found != 1} {
                error "scan: the off-chain pattern $pattern names $found flops, 1 expected"
            }
        }
    }
    foreach name $plain {
        puts "scan: plain $name"
    }
}

# tie cells shared by macro pins: the antenna repair leaves the shared nets
# alone, so the span is kept short (at 40 um one broke the Metal2 ratio)
set tie_loads 8
set tie_span 10.0

# Extraction has the kit's nominal rules alone. As in sign-off, a corner's
# parasitics are the nominal file with its capacitance unit scaled by the
# spread of the kit's other rule sets.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc corner_spef {file corner folder} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set header [string range $text 0 [string first *NAME_MAP $text]]
    if {![regexp -indices {\*C_UNIT\s+([0-9.eE+-]+)\s+PF} $header -> unit]} {
        error "$file gives no capacitance unit in pF"
    }
    set value [expr {[string range $text {*}$unit] * [dict get $::capacitance_scale $corner]}]
    file mkdir $folder
    set copy $folder/${corner}_[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel [string replace $text {*}$unit $value]
    close $channel
    return $copy
}

# Neighbouring constant pins of one value on a macro share one tie cell, up
# to tie_loads pins within tie_span um of the first, and the shared nets are
# kept whole from later repairs.
proc share_macro_ties {block} {
    set span [expr {round($::tie_span * [$block getDbUnitsPerMicron])}]
    set tied {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
        set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
        set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
        set box [[lindex $loads 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend tied [list [[[lindex $loads 0] getInst] getName] $master] [list $x $y $inst [lindex $loads 0]]
    }
    set shared 0
    set removed 0
    dict for {key members} $tied {
        set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
        set group {}
        foreach member [concat $members [list {}]] {
            if {[llength $group] && ($member eq {} || [llength $group] == $::tie_loads
                || abs([lindex $member 0] - [lindex $group 0 0]) > $span
                || abs([lindex $member 1] - [lindex $group 0 1]) > $span)} {
                set keep [lindex $group [expr {[llength $group] / 2}]]
                set net [[lindex $keep 3] getNet]
                foreach other $group {
                    if {$other eq $keep} continue
                    set pin [lindex $other 3]
                    set old [$pin getNet]
                    $pin disconnect
                    $pin connect $net
                    odb::dbInst_destroy [lindex $other 2]
                    odb::dbNet_destroy $old
                    incr removed
                }
                set_dont_touch [get_nets [$net getName]]
                incr shared
                set group {}
            }
            if {$member ne {}} {
                lappend group $member
            }
        }
    }
    puts "place: $removed ties removed, $shared ties shared by the macro pins"
}
