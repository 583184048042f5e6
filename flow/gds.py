"""Stream the final DEF to GDS with the cells' and the SRAM's layouts merged in."""
import os
import sys

import klayout.db as db

build = "build/maule_trg"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram = "sky130_sram_1kbyte_1rw1r_32x256_8"
sram_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "gds", sram + ".gds")

technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
# LEF paths in the platform's technology are relative to the DEF, so they are given in full here.
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join(build, "views", sram + ".lef")),
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "7_final.def"), options)
top = layout.cell("maule_trg")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in (os.path.join(platform, "gds", "sky130_fd_sc_hd.gds"), sram_gds):
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell("maule_trg").copy_tree(layout.cell("maule_trg"))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != "maule_trg"]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))
result.write(os.path.join(build, "7_final.gds"))
print("gds: %d cells written to %s" % (result.cells(), os.path.join(build, "7_final.gds")))
