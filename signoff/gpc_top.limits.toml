# Severn-GPC compositor top: limits from the implementation requirements
kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice the corrected estimate. The frozen RTL synthesizes to about 45,000 cells
# against the first estimate of 15,000.
cells = 90000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

# Functional mode clocks
[[timing.clock]]
name = "clk_px"
modes = ["func"]
period_ns = 8.372
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.744
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_imu"
modes = ["func"]
period_ns = 62.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_msk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift on the clk_px pin
[[timing.clock]]
name = "clk_px"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# West edge, SoC fabric
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "imu_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "msk_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# East edge, DMD formatter
[[timing.port]]
name = "bp_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "field_start"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained throughput: one mirror per clock in every lane
[[goal]]
figure = "bench_band_cycles"
max = 331776

# Outline fixed at RTL freeze from the lane at 52% utilization: 3,744.96 x 2,358.72 um
[[goal]]
figure = "die_area_um2"
max = 8833400
