include = "signoff/gpc_lane.limits.toml"
design = "designs/gpc_lane.json"

[files]
synth = "build/gpc_lane/results/ihp-sg13g2/gpc_lane/base/1_2_yosys.v"
odb = "build/gpc_lane/results/ihp-sg13g2/gpc_lane/base/6_final.odb"
gds = "build/gpc_lane/results/ihp-sg13g2/gpc_lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gpc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpc_lane.shift.sdc"]

# Lane port budgets, derived in the lane constraints from the hub's registers
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for a scan flop after the floorplan, and four chains are stitched after global placement; clock gates take scan_en as their test enable"

# Lane reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts at any time and releases through the lane's two-flop synchronizer u_reset_sync, which test_mode bypasses"

# Tag bits that the arithmetic never sets
[[allow]]
what = "constant_output"
names = ["out_tag[5]"]
reason = "the tag's block field is 6 bits wide and holds a block index of 0 to 17, so its top bit is always 0"
