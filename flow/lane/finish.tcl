source flow/common.tcl
source flow/lane/settings.tcl
source flow/backend.tcl

read_corners {slow fast} $macros
read_db $build/8_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

finish_layout $build {VDD VSS}
