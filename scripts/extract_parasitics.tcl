source flow/common.tcl

set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)

# the routed level with the views that its database names
foreach lef [split $::env(EXTRACT_LEFS)] {
    read_lef $lef
}
read_db $database

# The rules hold no via resistance, and the database carries a tenth of the
# kit's figure for most cuts, so each cut layer takes the resistance that the
# technology LEF states.
set channel [open $tech_lef]
set layer ""
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\w+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "extract: $layer $ohms ohm a cut"
    } elseif {[regexp {^END (\w+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $channel

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef
