"""Picture of a placed or routed block from its DEF, for the README and runs/.

Usage: $PYTHON_EXE scripts/layout_png.py DEF PNG [WIDTH]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# LEFs as the flow reads them: technology, cells, the run-time SRAM view
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
# klayout reads LEF paths relative to the DEF, so this one is made absolute.
sram_lef = os.path.abspath(os.path.join("build", "maule_trg", "views", "sky130_sram_1kbyte_1rw1r_32x256_8.lef"))
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
    sram_lef,
]
options.lefdef_config.macro_resolution_mode = 1
for path in options.lefdef_config.lef_files:
    if not os.path.exists(path):
        sys.exit(f"missing {path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width()) + 1
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")
