include = "signoff/gpc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gpc_top/results/ihp-sg13g2/gpc_top/base/1_2_yosys.v"
odb = "build/gpc_top/results/ihp-sg13g2/gpc_top/base/6_final.odb"
gds = "build/gpc_top/results/ihp-sg13g2/gpc_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "gpc_lane"
lef = "build/gpc_lane/views/gpc_lane.lef"
gds = "build/gpc_lane/views/gpc_lane.gds"
lib = { slow = "build/gpc_lane/views/gpc_lane_slow.lib", typical = "build/gpc_lane/views/gpc_lane_typ.lib", fast = "build/gpc_lane/views/gpc_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpc_top.shift.sdc"]

# Ports that the specification gives no budget: clocks, reset and scan in functional mode, and every
# port in shift mode. Their budgets are the project's own, written in the top constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
