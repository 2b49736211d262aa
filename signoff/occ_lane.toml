# occ_lane sign-off, hardened once and placed four times in occ_top
include = "signoff/occ_lane.limits.toml"
design = "designs/occ_lane.json"

[files]
synth = "build/occ_lane/results/ihp-sg13g2/occ_lane/base/1_2_yosys.v"
odb = "build/occ_lane/results/ihp-sg13g2/occ_lane/base/6_final.odb"
gds = "build/occ_lane/results/ihp-sg13g2/occ_lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# Used by the top's bench, in which the lane is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/occ_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/occ_lane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/occ_lane/mbist.sdc"]

# Lane port budgets, taken from the top's registers beside the lane: the
# staging registers launch the write channels early in the cycle, and the
# combiner's input registers need the errors well before the edge
[timing]
max_fanout = 8

[[timing.port]]
name = ["wr_*", "core_rst_n", "bist_en", "bist_start", "scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["err_*", "bist_done", "bist_fail*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup"]
reason = "lockup latch at the end of each scan chain, because the next cell is on the top's clock tree"
