source flow/common.tcl
source flow/top/settings.tcl
source flow/backend.tcl
source flow/top/clocks.tcl

read_top_views
read_db $build/8_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
finish_layout $build $supply_nets report_clock_balance
