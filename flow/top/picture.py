# ============================================================================
# picture.py : pictures of the placed top from its boxes
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, strip_png_file = sys.argv[1:4]

# Drawing order is bottom to top.
STYLE = {
    "tap":   ("#bdbdbd", "#bdbdbd"),
    "tile":  ("#a9c4e6", "#2c5a8c"),
    "band":  ("#2e9e4f", "#2e9e4f"),
    "port":  ("#8e44ad", "#8e44ad"),
    "strip": ("#e67e22", "#e67e22"),
    "spare": ("#d62728", "#d62728"),
    "die":   (None, "#000000"),
    "text":  (None, "#1a1a1a"),
}
LEGEND = [
    ("tile", "tiles 0 to 15"),
    ("strip", "strip cells"),
    ("port", "port buffers"),
    ("band", "repair and hold buffers outside the strip"),
    ("spare", "spare cells"),
    ("tap", "taps"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("rx_timing")

layers = {}
for number, (kind, (fill, frame)) in enumerate(STYLE.items(), start=1):
    layers[kind] = layout.layer(number, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.frame_color = int(frame[1:], 16)
    if fill:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    else:
        node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------
die = None
tiles = []
strip_x = []
with open(boxes_file) as boxes:
    for line in boxes:
        if line.startswith("#") or not line.strip():
            continue
        kind, name, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            die = box
            top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                       db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.6))
            continue
        if kind not in STYLE:
            sys.exit(f"picture.py: unknown kind {kind} in {boxes_file}")
        top.shapes(layers[kind]).insert(box)
        if kind == "tile":
            tiles.append((name, box))
        if kind == "strip":
            strip_x += [x0, x1]
if die is None or len(tiles) != 16 or not strip_x:
    sys.exit(f"picture.py: {boxes_file} lacks the die, the 16 tiles or the strip")

text = top.shapes(layers["text"])


def label(string, x, y, size, centred=True):
    shape = db.DText(string, db.DTrans(db.DVector(x, y)), size, 0)
    if centred:
        shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    text.insert(shape)


for name, box in tiles:
    label(name.replace("u_tile_", ""), box.center().x, box.center().y, 14)
strip_box = db.DBox(min(strip_x), die.bottom, max(strip_x), die.top)
label("strip", strip_box.center().x, die.top + 6, 7)

# Legend below the die
legend_y = die.bottom - 12
x = die.left + 10
for kind, name in LEGEND:
    top.shapes(layers[kind]).insert(db.DBox(x, legend_y - 3, x + 8, legend_y + 3))
    label(name, x + 13, legend_y, 7, centred=False)
    x += 32 + 7.6 * len(name)

view.select_cell(top.cell_index(), index)
view.max_hier_levels = 1

# ----------------------------------------------------------------------------
# Whole row, about 1 um a pixel, and the strip at 10 pixels a um
# ----------------------------------------------------------------------------
area = db.DBox(die.left - 5, die.bottom - 22, die.right + 5, die.top + 12)
width = 1000
height = round(width * area.height() / area.width())
view.zoom_box(area)
view.save_image(png_file, width, height)

close_up = db.DBox(strip_box.left - 12, die.bottom - 1, strip_box.right + 12, die.top + 1)
view.zoom_box(close_up)
view.save_image(strip_png_file, round(close_up.width() * 10), round(close_up.height() * 10))

print(f"picture.py: wrote {png_file} ({width} x {height}) and {strip_png_file}")
