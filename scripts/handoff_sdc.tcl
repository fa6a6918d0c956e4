proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hand-off SDC: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [input $name]
    if {![file isfile $file]} {
        error "hand-off SDC: $file ($name) is missing"
    }
    return $file
}

set step [input HANDOFF_STEP]
if {$step ni {write time}} {
    error "hand-off SDC: no step $step"
}
set level [input HANDOFF_LEVEL]
set mode [input HANDOFF_MODE]
set corner [input HANDOFF_CORNER]
set netlist [input_file HANDOFF_NETLIST]
set parasitics [input_file HANDOFF_SPEF]
set out [input HANDOFF_OUT]

set level_folders {aphid_lane lane aphid_ssp top}
if {![dict exists $level_folders $level]} {
    error "hand-off SDC: no level $level"
}
set ::env(BUILD_DIR) build/$level
source flow/common.tcl
source flow/[dict get $level_folders $level]/settings.tcl
if {![dict exists $corners $corner]} {
    error "hand-off SDC: no corner $corner"
}
set corner_name [dict get $corners $corner stdcell]

# design at this corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs $macros] {
    read_lef $lef
}
foreach lib [corner_libs $corner $macros] {
    read_liberty $lib
}
if {$level eq "aphid_ssp"} {
    read_lef $lane_lef
    read_lef $converter_lef
    read_liberty $lane_views/${lane_master}_$corner_name.lib
    read_liberty [file dirname $converter_lib]/${converter_master}_$corner_name.lib
}
read_verilog $netlist
link_design $design

# Loads and drivers set by the constraints reach the timer only once the
# parasitics are read again after them.
read_spef $parasitics
set ::clock_tree_built 1

if {$step eq "time"} {
    source [input_file HANDOFF_SDC]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $parasitics

    # worst path end of each check role
    set worst {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            # sign-off names a check by its end: output_setup and output_hold end on a port
            set role [lindex [$end check_role] end]
            if {[get_property $finish is_port]} {
                set role output_$role
            }
            set slack [get_property $end slack]
            if {[dict exists $worst $role] && [lindex [dict get $worst $role] 0] <= $slack} continue
            dict set worst $role [list $slack [get_full_name $start] [get_full_name $finish] \
                [expr {[get_property $start is_port] || [get_property $finish is_port]}]]
        }
    }
    set channel [open $out w]
    dict for {role found} $worst {
        lassign $found slack start finish port
        puts $channel [join [list $mode $corner_name $role [format %.6f $slack] $port $start $finish] \t]
    }
    close $channel
    puts "hand-off SDC: [dict size $worst] check roles of $level $mode $corner_name in $out"
} else {
    # constraints as sign-off reads them, for the clock arrivals
    set sdc [set sdc_$mode]
    source $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $parasitics

    # The constraints are read a second time in an interpreter of their own, in
    # which every query returns its text and every constraint is written out
    # with its numbers. A port delay that counts from the mean clock arrival
    # gets that arrival added (inputs) or taken off (outputs).
    set constraint_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
        set_case_analysis set_timing_derate set_driving_cell set_load set_input_transition
        set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
        set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    }
    set query_commands {get_ports get_pins get_nets get_cells get_clocks get_lib_cells}
    set bare_queries {all_clocks all_inputs all_outputs all_registers}

    set lines {}
    set comment_done {}
    set means {}
    set queries {}

    proc number_text {value} {
        set text [format %.6f $value]
        set text [string trimright [string trimright $text 0] .]
        expr {$text in {"" "-0"} ? "0" : $text}
    }

    proc word_text {word} {
        if {[dict exists $::queries $word]} {
            return $word
        }
        if {[string is double -strict $word] && ![string is integer -strict $word]} {
            return [number_text $word]
        }
        if {[regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
            return $word
        }
        return "{$word}"
    }

    # comment lines and blank lines of the source above a constraint, once
    proc source_comments {file line} {
        if {![dict exists $::source_lines $file]} {
            set channel [open $file]
            dict set ::source_lines $file [split [read $channel] \n]
            close $channel
        }
        set text [dict get $::source_lines $file]
        set from [expr {[dict exists $::comment_done $file] ? [dict get $::comment_done $file] : 0}]
        set block {}
        for {set index $from} {$index < $line - 1} {incr index} {
            set row [string trim [lindex $text $index]]
            if {[string match #* $row]} {
                lappend block $row
            } elseif {[llength $block] && [lindex $block end] ne ""} {
                lappend block ""
            }
        }
        dict set ::comment_done $file $line
        if {[llength $block] && [lindex $block end] eq ""} {
            set block [lrange $block 0 end-1]
        }
        if {[llength $block] && [llength $::lines] && [lindex $::lines end] ne ""} {
            lappend ::lines ""
        }
        lappend ::lines {*}$block
    }
    set source_lines {}

    proc query {command args} {
        if {[lsearch -regexp $args {^-(of_objects|filter|regexp|hierarchical)}] < 0} {
            set text "\[$command [join [lmap word $args { word_text $word }]]\]"
        } else {
            # a query that needs the design is named by what it finds
            set design_args [lmap word $args {
                expr {[dict exists $::queries $word] ? [uplevel #0 [string range $word 1 end-1]] : $word}
            }]
            set found [$command {*}$design_args]
            if {![llength $found]} {
                error "hand-off SDC: $command $args finds nothing"
            }
            set names [lsort [lmap object $found { get_full_name $object }]]
            set text "\[$command [word_text [join $names]]\]"
        }
        dict set ::queries $text 1
        return $text
    }

    proc bare_query {command args} {
        set text "\[[join [concat $command $args]]\]"
        dict set ::queries $text 1
        return $text
    }

    proc mean_reference {clock} {
        if {![dict exists $::means $clock]} {
            dict set ::means $clock [mean_clock_arrival $clock]
        }
        return [list -clock $clock -mean_arrival_of $clock]
    }

    proc constraint {command site args} {
        if {[dict get $site type] eq "source"} {
            source_comments [dict get $site file] [dict get $site line]
        }
        set at [lsearch -exact $args -mean_arrival_of]
        if {$at >= 0} {
            set clock [lindex $args $at+1]
            set args [lreplace $args $at $at+1]
            if {$command ni {set_input_delay set_output_delay}} {
                error "hand-off SDC: $command counts from a mean clock arrival"
            }
            # the delay is the first word that is neither an option nor its value
            set index 0
            while {$index < [llength $args]} {
                set word [lindex $args $index]
                if {$word in {-clock -reference_pin -source_latency_included -network_latency_included}} {
                    incr index [expr {$word eq "-clock" || $word eq "-reference_pin" ? 2 : 1}]
                } elseif {[string is double -strict $word]} {
                    break
                } else {
                    incr index
                }
            }
            if {$index >= [llength $args]} {
                error "hand-off SDC: $command $args gives no delay"
            }
            set mean [dict get $::means $clock]
            set delay [expr {[lindex $args $index] + ($command eq "set_input_delay" ? $mean : -$mean)}]
            lset args $index [format %.4f $delay]
        }
        lappend ::lines [join [concat $command [lmap word $args { word_text $word }]]]
    }

    set reader [interp create]
    $reader eval { rename source sdc_source }
    interp alias $reader handoff_constraint {} constraint
    foreach command $constraint_commands {
        $reader eval [list proc $command args "handoff_constraint $command \[info frame -1\] {*}\$args"]
    }
    foreach command $query_commands {
        interp alias $reader $command {} query $command
    }
    foreach command $bare_queries {
        interp alias $reader $command {} bare_query $command
    }
    interp alias $reader at_mean_arrival {} mean_reference
    interp alias $reader mean_clock_arrival {} mean_clock_arrival

    # Only the project's own files are read again. The helper that measures
    # the clock arrivals lies outside the project and is replaced here.
    proc reader_source {reader file} {
        if {[file pathtype $file] ne "relative"} return
        $reader eval [list sdc_source $file]
    }
    interp alias $reader source {} reader_source $reader
    reader_source $reader $sdc
    interp delete $reader

    # delays counted from the mean clock arrival, and the timer's settings
    set notes [list "# Generated from $sdc for the routed $level at $corner_name, mode $mode."]
    if {[dict size $means]} {
        lappend notes "# Port delays count from the mean clock arrival at the registers, which is added to input" \
            "# delays and taken off output delays."
    }
    dict for {clock mean} $means {
        lappend notes "# $clock reaches its registers [format %.4f $mean] ns after its source on average at $corner_name."
    }
    lappend lines "" "# Clocks are propagated through the routed tree, and the derates act as on-chip variation." \
        "set_propagated_clock \[all_clocks\]" "set_operating_conditions -analysis_type on_chip_variation"

    file mkdir [file dirname $out]
    set channel [open $out w]
    puts $channel [join [concat $notes [list ""] $lines] \n]
    close $channel
    puts "hand-off SDC: $out"
}
