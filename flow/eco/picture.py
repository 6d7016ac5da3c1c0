# ============================================================================
# picture.py : picture of the ECO's cells in the strip
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:3]

# Drawing order is bottom to top.
STYLE = {
    "tile":  ("#a9c4e6", "#2c5a8c"),
    "kept":  ("#c8c8c8", "#c8c8c8"),
    "fill":  ("#f4c26b", "#f4c26b"),
    "added": ("#c0392b", "#c0392b"),
    "fence": (None, "#000000"),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("strip")

layers = {}
for number, (kind, (fill, frame)) in enumerate(STYLE.items(), start=1):
    layers[kind] = layout.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    if fill:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    else:
        properties.dither_pattern = 1
    properties.frame_color = int(frame[1:], 16)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

fence = None
for line in open(boxes_file):
    if line.startswith("#"):
        continue
    kind, name, x0, y0, x1, y1 = line.split()
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if kind == "fence":
        fence = box
        top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                  db.DPoint(box.left, box.top), box.p1], 0.2))
        continue
    if kind not in STYLE:
        sys.exit(f"picture.py: unknown kind {kind} in {boxes_file}")
    top.shapes(layers[kind]).insert(box)
if fence is None:
    sys.exit(f"picture.py: {boxes_file} has no fence")

view.select_cell(top.cell_index(), index)
view.max_hier_levels = 1
area = fence.enlarged(2.0, 2.0)
view.zoom_box(area)
width = 500
view.save_image(png_file, width, round(width * area.height() / area.width()))
print(f"picture.py: wrote {png_file}")
