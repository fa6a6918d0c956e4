source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl

set corner $::env(CORNER)
set suffix [dict get $corners $corner stdcell]
set parasitics $::env(READ_BACK_SPEF)

foreach lib [corner_libs $corner $macros] {
    read_liberty $lib
}
if {$design eq "aphid_ssp"} {
    read_liberty $lane_views/${lane_master}_$suffix.lib
    read_liberty [file dirname $converter_lib]/${converter_master}_$suffix.lib
}
read_verilog $build/final.v
link_design $design
read_spef $parasitics

# Every driver that has a load must be annotated. The unused outputs of an
# SRAM drive nets without wires, which need none.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set open {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend open $name
    }
}
regexp {Found (\d+) partially unannotated drivers} $text -> partial
puts [format "%s: %d loaded drivers without parasitics, %d partly annotated" [file tail $parasitics] [llength $open] $partial]
if {[llength $open] || $partial} {
    error "read_back_parasitics: [file tail $parasitics] misses parasitics, such as [lrange $open 0 4]"
}
