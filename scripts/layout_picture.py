# =============================================================================
# layout_picture.py
# PNG of a DEF or GDS for the README
# =============================================================================
"""Usage: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd png=FILE [-rd width=PIXELS]

A DEF is read with the kit's technology and cell LEFs and the SRAM LEFs, so
cells and macros show their outlines and pins. The layer colours come from the
flow platform's layer properties.
"""

import os
import sys

import pya

# Inputs
layout_path = globals().get("layout", "")
png_path = globals().get("png", "")
width = int(globals().get("width", "1600"))
if not layout_path or not os.path.exists(layout_path) or not png_path:
    print(f"FAIL layout_picture: missing input '{layout_path}' or output name")
    sys.exit(1)

pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
cell_lef = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"
sram_lef = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
properties = f"{flow}/platforms/ihp-sg13g2/sg13g2.lyp"

# Reading
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.lef_files = [f"{cell_lef}/sg13g2_tech.lef", f"{cell_lef}/sg13g2_stdcell.lef"] + [
    f"{sram_lef}/{name}.lef" for name in (
        "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "RM_IHPSG13_2P_256x16_c2_bm_bist",
        "RM_IHPSG13_1P_256x64_c2_bm_bist")]
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout_path, options, True)
if os.path.exists(properties):
    view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()

# Picture
bbox = view.active_cellview().cell.dbbox()
height = max(200, int(width * bbox.height() / max(bbox.width(), 1e-6)) + 40)
view.set_config("background-color", "#ffffff")
view.save_image(png_path, width, height)
print(f"PASS layout_picture: {png_path} ({width} x {height})")
