# ============================================================================
# picture.py  Layout picture of the ECO with its new cells
# ============================================================================

import os
import pya

build = os.environ.get("BUILD_DIR", "build/eolienne_eco")
output = os.environ.get("PICTURE_PNG", build + "/layout.png")

# ----------------------------------------------------------------------------
# Colours, in drawing order
# ----------------------------------------------------------------------------

# kind: fill, frame, frame width in pixels
styles = {
    "die":          ("#ffffff", "#b0b0b0", 1),
    "pad":          ("#c4c4c4", "#c4c4c4", 0),
    "bond":         ("#8f8f8f", "#8f8f8f", 0),
    "row":          ("#f4efe4", "#f4efe4", 0),
    "cell":         ("#e6dcc4", "#e6dcc4", 0),
    "macro":        ("#3c4f63", "#23303d", 1),
    "vdd":          ("#eca58f", "#eca58f", 0),
    "vss":          ("#94bfeb", "#94bfeb", 0),
    "htree":        ("#7a0177", "#7a0177", 2),
    "trunk":        ("#f000a0", "#f000a0", 4),
    "eco_cell":     ("#1a9850", "#0b5d2e", 1),
    "eco_register": ("#f46d43", "#a50026", 1),
    "label":        ("#ffffff", "#ffffff", 0),
    "text":         ("#202020", "#202020", 0),
}

legend = [
    ("macro",        "SRAMs"),
    ("cell",         "standard cells"),
    ("trunk",        "clock trunk"),
    ("htree",        "clock H-tree"),
    ("eco_cell",     "release 1.2 logic"),
    ("eco_register", "release 1.2 registers, leaf"),
]

supply_layers = {"TopMetal1", "TopMetal2"}
text_height = 40.0

# A cell is a few microns wide and the picture 3 um a pixel, so each new
# cell is drawn as a square of this side around its centre.
marker = 14.0

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
numbers = {kind: number + 1 for number, kind in enumerate(styles)}
layers = {kind: layout.layer(numbers[kind], 0) for kind in styles}
font = pya.TextGenerator.default_generator()


def put_text(kind, text, x, y):
    shape = font.text(text, layout.dbu, text_height / font.dheight())
    shape.move(int(x / layout.dbu), int(y / layout.dbu))
    top.shapes(layers[kind]).insert(shape)


counts = {"eco_cell": 0, "eco_register": 0}
with open(build + "/picture.txt") as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind in ("vdd", "vss") and fields[5] not in supply_layers:
            continue
        box = pya.DBox(*[float(value) for value in fields[1:5]])
        if kind in counts:
            counts[kind] += 1
            centre = box.center()
            box = pya.DBox(centre.x - marker / 2, centre.y - marker / 2, centre.x + marker / 2, centre.y + marker / 2)
        top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            name = fields[5].split(".")[-2]
            put_text("label", name, box.left + text_height / 2, box.top - 1.5 * text_height)
if not counts["eco_cell"] or not counts["eco_register"]:
    raise SystemExit("picture.py: no new cells in " + build + "/picture.txt")

die = top.dbbox_per_layer(layers["die"])

# ----------------------------------------------------------------------------
# Legend and image
# ----------------------------------------------------------------------------

columns = 3
column_width = die.width() / columns
row_pitch = 1.75 * text_height
for index, (kind, text) in enumerate(legend):
    x = die.left + (index % columns) * column_width
    y = die.bottom - row_pitch * (1 + index // columns)
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + text_height, y + text_height))
    put_text("text", text, x + 1.4 * text_height, y)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame, width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % numbers[kind]
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

margin = 30.0
rows = (len(legend) + columns - 1) // columns
target = pya.DBox(die.left - margin, die.bottom - row_pitch * rows - margin,
                  die.right + margin, die.top + margin)
width = 900
height = int(round(width * target.height() / target.width()))
view.save_image_with_options(output, width, height, 0, 3, 0, target, False)
print("picture.py: %d new cells and %d new registers or leaf drawn in %s" % (counts["eco_cell"], counts["eco_register"], output))
