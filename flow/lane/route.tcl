source flow/common.tcl
source flow/lane/settings.tcl
source flow/backend.tcl

read_corners {slow fast} $macros
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each input gets a diode beside its pin, so that a long wire of the top
# into a lane input is safe whatever the top's repair makes of it.
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]
set diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
    lassign [list [[$port getBBox] xMin] [[$port getBBox] yMin]] pin_x pin_y
    set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$antenna_master getWidth]))}]
    set diode [odb::dbInst_create $block $antenna_master "port_antenna_$diodes"]
    $diode setLocation $x $pin_y
    $diode setPlacementStatus PLACED
    set net [$port getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr diodes
}
puts "route: $diodes diodes at the input pins"
global_connect
detailed_placement
check_placement -verbose

route_and_repair $build {}
repair_hold_on_routes $build $routed_hold_margin
