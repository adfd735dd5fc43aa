# ============================================================================
# picture.py  Layout picture drawn by KLayout from the outlines
# ============================================================================

import os
import pya

build = os.environ.get("BUILD_DIR", "build/eolienne")
output = os.environ.get("PICTURE_PNG", build + "/layout.png")

# ----------------------------------------------------------------------------
# Colours, in drawing order
# ----------------------------------------------------------------------------

# kind: fill, frame, frame width in pixels
styles = {
    "die":   ("#ffffff", "#b0b0b0", 1),
    "pad":   ("#c4c4c4", "#c4c4c4", 0),
    "bond":  ("#8f8f8f", "#8f8f8f", 0),
    "row":   ("#f4efe4", "#f4efe4", 0),
    "cell":  ("#dcc9a0", "#dcc9a0", 0),
    "macro": ("#3c4f63", "#23303d", 1),
    "vdd":   ("#e4572e", "#e4572e", 0),
    "vss":   ("#2e86de", "#2e86de", 0),
    "htree": ("#7a0177", "#7a0177", 2),
    "trunk": ("#f000a0", "#f000a0", 4),
    "spare_cluster": ("#2ca02c", "#145214", 1),
    "spare_bank":    ("#ff8c00", "#8a4b00", 1),
    "label": ("#ffffff", "#ffffff", 0),
    "text":  ("#202020", "#202020", 0),
}

legend = [
    ("pad",   "I/O pads"),
    ("macro", "SRAMs"),
    ("cell",  "standard cells"),
    ("trunk", "clock trunk"),
    ("vdd",   "VDD ring and straps"),
    ("vss",   "VSS ring and straps"),
    ("htree", "clock H-tree"),
    ("spare_cluster", "spare logic clusters"),
    ("spare_bank", "spare register banks"),
]

# The Metal5 straps over the SRAMs stand 20 um apart and would hatch the
# macros at this scale, so only the top-metal ring and straps are drawn.
supply_layers = {"TopMetal1", "TopMetal2"}

text_height = 40.0

# ----------------------------------------------------------------------------
# Outlines and macro names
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
    return shape.bbox().width() * layout.dbu


with open(build + "/picture.txt") as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind in ("vdd", "vss") and fields[5] not in supply_layers:
            continue
        box = pya.DBox(*[float(value) for value in fields[1:5]])
        top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            name = fields[5].split(".")[-2]
            put_text("label", name, box.left + text_height / 2, box.top - 1.5 * text_height)

die = top.dbbox_per_layer(layers["die"])

# ----------------------------------------------------------------------------
# Legend under the die
# ----------------------------------------------------------------------------

columns = 4
column_width = die.width() / columns
row_pitch = 1.75 * text_height
for index, (kind, text) in enumerate(legend):
    x = die.left + (index % columns) * column_width
    y = die.bottom - row_pitch * (1 + index // columns)
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + text_height, y + text_height))
    put_text("text", text, x + 1.4 * text_height, y)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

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
