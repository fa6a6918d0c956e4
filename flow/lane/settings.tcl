set design aphid_lane
set build $::env(BUILD_DIR)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set sdc_func constraints/aphid_lane.func.sdc
set sdc_shift constraints/aphid_lane.shift.sdc

# floorplan
set utilization 0.54
set utilization_tolerance 0.02
# Timing-driven placement and its repairs added 5.6% to the cell area of the
# first placements, so the core is sized for the cells after that growth.
set repair_growth 0.05
set die_height_target 1450.0
# The outline was fixed at RTL freeze and every later release keeps it, so
# the sizing below only has to fit within this core width.
set core_width_frozen 899.52
set core_margin_x 5.28
set core_margin_y 7.56
set macro_halo 10.0

# pins: one pair per step of two tracks, west to east at equal heights
set pin_step [expr {2 * $track_pitch_y}]

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 37.8
set supply_strap_width 5.0
set supply_strap_pitch 75.6

# placement
set place_density 0.6

# scan: flops of a synchronizer's first stage keep their plain master
set synchronizer_first_stage {*.stage1\[*}
set scan_chain_count 4
set scan_port_buffer sg13g2_buf_1

# The clock feedthroughs of the four lanes lie in series ahead of the last
# lane, so their port buffer keeps one size. Left free, a later sizing pass
# took it down to sg13g2_buf_2, which added 0.11 ns a lane to the top's tree.
set feedthrough_buffer sg13g2_buf_8

# Timing views are characterized at the clock pin slew that the top's lane
# feed buffer delivers, so that their data arcs hold at the top. The top's
# clock tree checks each lane pin against these figures.
set view_clock_slew {slow 0.09 typ 0.06 fast 0.04}

# clock tree: the kit's fanout limit of 8 binds the leaves too
set tree_cluster_size 8
set sram_clock_lead 0.6
set sram_clock_branch sg13g2_buf_16
set sram_clock_pad sg13g2_buf_2

# repair after the tree, on the global routes and on the routed wires. A
# hold margin of 0.2 on the global routes took 1,600 hold buffers and 56.5%
# utilization; 0.13 there left 0.074 ns at an input port in sign-off. The
# routed wires' own extraction then takes hold to 0.12 ns.
set setup_margin 0.1
set cts_hold_margin 0.1
set hold_margin 0.1
set routed_hold_margin 0.12

# On the global routes, hold repair may take a path's setup down to this
# margin: at 0.1 it left the sample feedthroughs at 0.092 ns of hold at the
# fast corner in sign-off, with 0.17 ns of setup to spare.
set hold_setup_margin 0.03

# routing resources that global routing leaves to the router's later passes
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# routing
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
