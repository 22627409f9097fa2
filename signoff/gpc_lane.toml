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
