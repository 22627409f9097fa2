# Severn-GPC warp lane: limits from the implementation requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_px"
modes = ["func"]
period_ns = 8.372
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_px"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
