set design aphid_ssp
set build $::env(BUILD_DIR)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sdc_func constraints/aphid_ssp.func.sdc
set sdc_shift constraints/aphid_ssp.shift.sdc

# hardened lane and converter macro
set lane_master aphid_lane
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : [file join [file dirname $build] aphid_lane]}]
set lane_lef $lane_views/aphid_lane.lef
set lane_lib $lane_views/aphid_lane_slow_1p08V_125C.lib
set converter_master rx_converter
set converter_lef views/rx_converter.lef
set converter_lib views/rx_converter_slow_1p08V_125C.lib

# floorplan: regions west to east
set west_column_width 560.0
set channel_width 40.0
set aspect 4.0
set centre_column_least 1080.0
set east_column_width 120.0
set core_margin_x 5.28
set core_margin_y 3.78
set converter_keepout 30.0
set clock_entry_gap 20.0

# floorplan: centre column, south to north
set south_strip 60.0
set north_strip 30.0
set sram_gap 40.0
set sram_halo 10.0
set band_margin 10.0
set motion_band_min 120.0

# pins
set pin_step [expr {2 * $track_pitch_y}]
set north_south_pin_layer Metal4
set north_south_pin_step [expr {8 * $track_pitch_x}]

# power grid: TopMetal1 north-south in the top regions, which is also the
# layer of the lanes' and the converter's supply pins, TopMetal2 east-west
# over the whole block, Metal5 over the SRAMs
set rail_width 0.44
set column_strap_layer TopMetal1
set column_strap_width 6.0
set column_strap_pitch 75.6
set cross_strap_layer TopMetal2
set cross_strap_width 10.0
set cross_strap_pitch 75.6
set sram_strap_width 2.2
set sram_strap_pitch 18.9
set supply_pin_length 10.0

# scan: flops of a synchronizer's first stage keep their plain master
set synchronizer_first_stage {*.stage1*}
# The converter interface's settling register stays off the chains: shift
# would load it with chain data (specification, Modes and test).
set off_chain_flops {u_conv_if.settling*}

# scan enable of each region, as the RTL passes it through the lanes
set scan_enable_sources {
    u_canceller*   u_lane1/scan_en_out
    u_motion*      u_lane1/scan_en_out
    u_centre_node* u_lane1/scan_en_out
    u_ring_node*   u_lane3/scan_en_out
}

# placement, with each unit's named cells held in their column
set place_density 0.70
set fence_net_pins 64
set region_units {
    west   {u_conv_if*}
    centre {u_canceller* u_motion* u_centre_node*}
    east   {u_ring_node*}
}

# routing: signals up to TopMetal1, as TopMetal2 carries supply only
set signal_layers {Metal1 TopMetal1}
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# scan chains: four on clk through the lanes' chains, one on ring_clk
set scan_chain_count 4
set scan_clock clk
set scan_ring_clock ring_clk
set scan_ring_in scan_in_ring
set scan_ring_out scan_out_ring
set scan_port_buffer sg13g2_buf_1
set scan_head_delay sg13g2_dlygate4sd3_1
# one delay cell ahead of a chain's first top flop left 0.028 ns of hold at
# the fast corner in shift (scan_in[1] into the converter interface)
set scan_head_delays 2

# clock tree: the spine's taps west to east, and the region that each feeds
set tap_regions {west west_channel centre east_channel east}
set clock_gate_cell sg13g2_slgcp_1
set spine_buffer sg13g2_buf_16
set spine_repeater_pitch 700.0
set clock_root_buffer sg13g2_buf_8
set lane_feed_buffer sg13g2_buf_8
set lane_feed_offset 4.0
set tree_cluster_size 8

# The tree builder chose sg13g2_buf_16 for most leaves, whose internal
# power is three times that of sg13g2_buf_4 at eight registers a leaf.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set tree_leaf_buffer sg13g2_buf_4
set tree_branch_buffer sg13g2_buf_8
set tree_dont_use {sg13g2_buf_16 sg13g2_inv_16}

# clock tree: balance at the slow corner, to within half a pad's delay
set clock_pad_buffer sg13g2_buf_2
set clock_pad_rounds 40
set clock_balance_tolerance 0.07
set clock_balance_limit 0.1

# clock tree: each lane's clock pin is driven by its feed buffer alone, at
# the slew that the lane's views were made at; the derate is the late one
# of the constraints, which the lanes' view latencies do not carry
set lane_pin_slew_tolerance 0.03
set clock_late_derate 1.05

# repair: a lane's registered outputs as its budget gives them, 35% of the
# period inside the lane less the uncertainty, as the lane's constraints
# set them
set lane_registered_outputs {rst_out_n cfgw_out_* cfge_out_* rese_out_* resw_out_* scan_out*}
set lane_output_share_inside 0.35

# routing: repeaters ahead of lane inputs, sized up to the budgets' driver
set weak_repeaters {sg13g2_buf_1 sg13g2_buf_2}
set lane_input_driver sg13g2_buf_4

# clock tree: taps that are not balanced to the registers. The port budgets
# count from the mean clock arrival at the registers, so an early tap for
# the centre's port registers gained only 0.2 ns of output slack and broke
# the 0.5 ns port skew (1.17 ns at slow); every port register is balanced.
set early_port_outputs {}
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_branch sg13g2_buf_16
set sram_clock_lead 0.6
set ring_clock_port ring_clk
set converter_clock_pin u_conv/clk

# repair after the clock tree and on the global routes. Sign-off extracts
# the slow corner with 12% more capacitance than the rules that the flow
# estimates by, so repair keeps 15% of the slew and capacitance limits.
set setup_margin 0.1
set cts_hold_margin 0.1
set hold_margin 0.1
# Hold on the routed wires' own extraction is repaired to the bar itself.
# With chains stitched across clock gates' groups, sign-off read +0.125 ns
# at fast with 1,701 cells there, where a margin of 0.12 ns took 2,727 cells
# for +0.144 ns and none left +0.062 ns (speed record).
set routed_hold_margin 0.10
set hold_setup_margin 0.03
set electrical_margin 15

# routing: antenna diodes and fill
# The sign-off counts an SRAM input pin's own metal inside the macro toward
# the net's cumulative ratio, and the router does not. At the residual
# memories' address pins that is about 52 of the 200 allowed on Metal4, so
# the repair keeps 40% below the limit.
set antenna_cell sg13g2_antennanp
set antenna_margin 40
set analog_ports {ain_*}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set supply_nets {VDD VSS AVDD AVSS}
