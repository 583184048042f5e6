"""Layout pictures from the boxes of scripts/layout_shapes.tcl.

Usage: $PYTHON_EXE scripts/layout_png.py SHAPES PNG {layout|clock|congestion} [CONGESTION_REPORT] [WIDTH]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, picture, kind_of_picture = sys.argv[1:4]
congestion_path = sys.argv[4] if kind_of_picture == "congestion" else None
width = int(sys.argv[-1]) if sys.argv[-1].isdigit() else 1600

# kind: fill colour, frame colour, growth in um so that thin wires stay visible
styles = {
    "layout": {
        "logic": ("#b9cde5", None, 0),
        "flop": ("#4f81bd", None, 0),
        "sram": ("#a6a6a6", "#404040", 0),
        "clock_buffer": ("#c00000", None, 2.0),
        "clock_branch": ("#e46c0a", None, 1.5),
        "clock_trunk": ("#c00000", None, 3.0),
    },
    "clock": {
        "logic": ("#e8e8e8", None, 0),
        "flop": ("#e8e8e8", None, 0),
        "sram": ("#c8c8c8", "#808080", 0),
        "clock_leaf": ("#4f81bd", None, 0.5),
        "clock_branch": ("#e46c0a", None, 1.5),
        "clock_trunk": ("#c00000", None, 3.0),
        "clock_buffer": ("#000000", None, 2.0),
    },
    "congestion": {
        "logic": ("#dce6f1", None, 0),
        "flop": ("#dce6f1", None, 0),
        "sram": ("#c8c8c8", "#808080", 0),
        "overflow": ("#c00000", "#c00000", 3.0),
    },
}[kind_of_picture]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
outline = layout.layer(100, 0)
counts = dict.fromkeys(styles, 0)


def add(kind, x0, y0, x1, y1):
    grow = styles[kind][2]
    top.shapes(layers[kind]).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    counts[kind] += 1


with open(shapes_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{shapes_path}:{number}: unparsed line")
        kind, *box = fields
        box = [float(value) for value in box]
        if kind == "die":
            top.shapes(outline).insert(db.DBox(*box))
        elif kind in styles:
            add(kind, *box)

# Overflowing GCells of the global router's congestion report
if congestion_path:
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(congestion_path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                add("overflow", *(float(value) for value in match.groups()))
    if counts["overflow"] == 0:
        sys.exit(f"no congested GCell found in {congestion_path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (fill, frame, _) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = f"100/0@{index + 1}"
properties.frame_color = 0x000000
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox()
height = int(width * box.height() / box.width()) + 1
view.zoom_box(box.enlarged(10, 10))
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height}): " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
