# Layout picture of a placed or routed DEF
#
# Run as: klayout -zz -rd def_file=IN.def -rd png_file=OUT.png [-rd routed=1] -r scripts/layout_picture.py

import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2/lef"
sram = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
lefs = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    platform + "/sg13g2_io.lef",
    platform + "/bondpad_70x70.lef",
    sram + "/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]

# Read the DEF with the cells' LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"

# Draw the wires of a routed chip, which the outlines of its fill and the
# straps of its grid would cover
if globals().get("routed", "0") == "1":
    options.lefdef_config.produce_cell_outlines = False
    options.lefdef_config.produce_special_routing = False

# Draw the whole chip on white
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 640, 640)
print("layout_picture: wrote " + png_file)
