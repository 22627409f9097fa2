# Layout picture as a small PNG: klayout -zz -r scripts/layout_png.py, with DEF, PNG and LANE_LEF set
import os
import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef",
                    f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist.lef", os.environ["LANE_LEF"]]
config.produce_routing = False
config.produce_special_routing = False
view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 960, 620)
print("wrote", os.environ["PNG"])
