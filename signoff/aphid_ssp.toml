include = "signoff/aphid_ssp.limits.toml"
design = "designs/aphid_ssp.json"

[files]
synth = "build/aphid_ssp/1_synth.v"
def = "build/aphid_ssp/final.def"
gds = "build/aphid_ssp/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "aphid_lane"
lef = "build/aphid_lane/aphid_lane.lef"
gds = "build/aphid_lane/final.gds"
lib = { slow = "build/aphid_lane/aphid_lane_slow_1p08V_125C.lib", typical = "build/aphid_lane/aphid_lane_typ_1p20V_25C.lib", fast = "build/aphid_lane/aphid_lane_fast_1p32V_m40C.lib" }

[[macro]]
name = "rx_converter"
lef = "views/rx_converter.lef"
lib = { slow = "views/rx_converter_slow_1p08V_125C.lib", typical = "views/rx_converter_typ_1p20V_25C.lib", fast = "views/rx_converter_fast_1p32V_m40C.lib" }
model = ["tb/rx_converter_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/aphid_ssp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aphid_ssp.shift.sdc"]

[[timing.analog_port]]
name = ["ain_port_p", "ain_port_n", "ain_stbd_p", "ain_stbd_n"]
reason = "converter inputs, wired straight to the macro's analog pins"

[[timing.port]]
name = "ping_ready"
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "range_ready"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

# In func the scan ports carry no data; the constraints keep the shift
# budgets on them so that every port has a delay in every mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[coverage.exclude]]
module = "lane_cfg"
text = ["end else if (at_status && frame_write) begin"]
reason = "register_clk pulses only in reset or for a frame write at the status cycle (u_register_gate), so on every edge outside reset the write arm is taken and the registers never hold through it. The other arm is taken only when scan_en opens the gate in shift."

[[coverage.exclude]]
module = "centre_node"
text = ["end else if (commit && address_high == 8'h00) begin"]
reason = "bank_clk pulses only in reset or for a commit, and a commit needs register_known, which byte 2 sets only for a zero address_high. The other arm is taken only when scan_en opens the gate in shift."

[[coverage.exclude]]
module = "centre_node"
text = ["end else if (node_active) begin"]
reason = "A valid byte without the start-of-frame bit outside a frame would be a ninth byte of a run. ring_node marks the first byte of every run and forwards at most eight, and after rst_n each west-leg hop leaves reset one cycle after the node that it feeds, so no part of a run follows a reset."

[[coverage.exclude]]
module = "conv_if"
text = ["end else if (node_active) begin"]
reason = "The converter node ends the west leg and sees the same runs as the centre node. ring_node marks the first byte of every run and forwards at most eight, and u_lane0 leaves reset one cycle after this node."

[[coverage.exclude]]
module = "ring_node"
text = ["end else if (frame_active) begin"]
reason = "Bytes on the east leg reach ring_node outside a frame only when ring_rst_n cuts a frame and the clk side leaves reset before the rest of that frame has come round the ring. After a ring_rst_n of the specified minimum of four ring_clk cycles the clk side stays in reset for at least 27 clk cycles, and a byte needs at most 25 to go round, including the hold of a kernel write at the centre. Only a shorter ring_rst_n reaches this arm."

[[allow]]
what = "unread_input"
names = ["ping_data[13]", "ping_data[14]", "ping_data[15]", "ping_data[16]", "ping_data[17]", "ping_data[18]", "ping_data[19]", "ping_data[20]", "ping_data[21]", "ping_data[22]", "ping_data[23]", "ping_data[24]", "ping_data[25]", "ping_data[26]", "ping_data[27]", "ping_data[28]", "ping_data[29]", "ping_data[30]", "ping_data[31]"]
reason = "a ping event carries its lane in bits 1:0 and its offset in bits 12:2; the interface specification leaves bits 31:13 ignored"

# In shift, scan_en is timed as data, so the search, which follows case
# analysis, sees both inputs of every scan flop: the capture inputs from the
# functional ports, which shift leaves untimed, and each synchronizer's
# second stage taking its chain neighbour. The tester holds the functional
# ports during the test, and the chains move only on the test clocks.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ping_data", "ping_valid", "range_ready"]
reason = "functional inputs, held by the tester during the scan test and untimed in shift; their capture is timed in func"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ring_rst_n", "u_ring_node.clk_fifo_rst_n", "u_ring_node.clk_rst_n", "u_ring_node.ring_fifo_rst_n", "u_ring_node.u_east_fifo.read_gray", "u_ring_node.u_east_fifo.write_gray", "u_ring_node.u_west_fifo.read_gray", "u_ring_node.u_west_fifo.write_gray"]
reason = "in shift each synchronizer's second stage also takes its chain neighbour through its scan input; func times these crossings as synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_conv_if.u_reset.u_sync.stage1", "u_conv_if.u_reset.u_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through the west column's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset.u_sync.stage1", "u_ring_node.u_ring_reset.u_sync.stage2"]
reason = "ring_rst_n is asserted asynchronously and released through the ring side's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.clk_fifo_rst_n", "u_ring_node.clk_rst_n", "u_ring_node.ring_fifo_rst_n", "u_ring_node.u_east_fifo.read_gray", "u_ring_node.u_east_fifo.write_gray", "u_ring_node.u_west_fifo.read_gray", "u_ring_node.u_west_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and each domain's reset state, each through a two-register synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_east_fifo.storage"]
to = ["u_ring_node.out_frame"]
reason = "east FIFO words are loaded into the ring_clk frame register only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_west_fifo.storage"]
to = ["u_ring_node.cfgw_data", "u_ring_node.cfgw_sof"]
reason = "west FIFO words are read in clk only below the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0, "sg13g2_slgcp_1/SCE" = 0, "u_lane0/scan_in[0]" = 0, "u_lane0/scan_in[1]" = 0, "u_lane0/scan_in[2]" = 0, "u_lane0/scan_in[3]" = 0, "u_lane1/scan_in[0]" = 0, "u_lane1/scan_in[1]" = 0, "u_lane1/scan_in[2]" = 0, "u_lane1/scan_in[3]" = 0, "u_lane2/scan_in[0]" = 0, "u_lane2/scan_in[1]" = 0, "u_lane2/scan_in[2]" = 0, "u_lane2/scan_in[3]" = 0, "u_lane3/scan_in[0]" = 0, "u_lane3/scan_in[1]" = 0, "u_lane3/scan_in[2]" = 0, "u_lane3/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched through the lanes after placement; the RTL declares the scan ports and ties the chains low"
