include = "signoff/gpc_top.limits.toml"
design = "design.json"
patience = 4
# clk_cfg runs at half the rate of clk_px with rising edges on clk_px's at the pins
related_clocks = [["clk_cfg", "clk_px"]]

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

# Scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for a scan flop after the floorplan, and the top's eight chains are stitched after global placement on scan_in[23:16] and scan_out[23:16]; the lanes' chains run on the lower scan ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while the launching branch's clock is low, where a scan chain passes from one clock branch to the next"

# Constant outputs and unread inputs that the register map and the tag format leave
[[allow]]
what = "constant_output"
names = ["bp_tag[5]"]
reason = "the tag's block field is 6 bits wide and holds a block index of 0 to 17, so its top bit is always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp", "s_axi_bresp[0]"]
reason = "every read returns OKAY, and a write returns OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register field reaches above bit 22, so the top byte lane and bit 23 are never stored"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_px_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n asserts at any time and releases through a two-flop synchronizer in each domain, which test_mode bypasses; the px domain's release reaches the clk_imu and clk_msk sides through their own synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is held low and every scan flop's enable comes from scan_en (scripts/scan_enable_check.py), so a lane's first scan flop loads D and scan_in carries nothing; the constraints declare these paths false in that mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_pitch_crossing.request_toggle", "u_pitch_crossing.acknowledge_toggle", "u_mask_fifo.write_gray", "u_mask_fifo.read_gray"]
reason = "the pitch handshake's toggles and the mask FIFO's Gray pointers enter two-flop synchronizers in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_pitch_crossing.pitch_hold"]
reason = "the pitch sample is held in clk_imu from before its request toggle changes until the acknowledge returns, and clk_px loads it only after the toggle has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mask_fifo.storage"]
reason = "a FIFO word is written before the Gray write pointer that covers it, and read only after that pointer has passed the synchronizer"
