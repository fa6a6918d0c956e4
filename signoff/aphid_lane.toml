include = "signoff/aphid_lane.limits.toml"
design = "designs/aphid_lane.json"

[files]
synth = "build/aphid_lane/1_synth.v"
def = "build/aphid_lane/final.def"
gds = "build/aphid_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/aphid_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aphid_lane.shift.sdc"]

# Port budgets of the partition, one set for all four instances: the
# specification derives them from the sample bus and the chains between lanes.
[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 1.632]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*_out"
modes = ["func"]
output_ns = [0.0, 1.632]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_out_*"
modes = ["shift"]
output_ns = [0.0, 12.94]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*_out"
modes = ["shift"]
output_ns = [0.0, 12.94]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 26.0]
output_ns = [0.0, 26.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en_in = 0, scan_mode_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL declares the scan ports and ties scan_out low"

[[coverage.exclude]]
module = "lane_cfg"
text = ["end else if (at_status && frame_write) begin"]
reason = "register_clk pulses only in reset or for a frame write at the status cycle (u_register_gate), so on every edge outside reset the write arm is taken and the registers never hold through it. The other arm is taken only when scan_en opens the gate in shift."
