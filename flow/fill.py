# ============================================================================
# fill.py  Activ, GatPoly and metal fill inside the seal ring
# ============================================================================

import math
import re
import time

import pya

# klayout -zz -r flow/fill.py -rd input_file=UNFILLED.gds -rd output_file=FILLED.gds
#     -rd row_y=ROW_Y_UM

start = time.time()
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
grid = 5


def um(value):
    return int(round(value / dbu))


def snap(value):
    return grid * round(value / grid)


def log(message):
    print(f"[INFO FILL] {time.time() - start:5.0f} s  {message}")


# ----------------------------------------------------------------------------
# Cell outlines
# ----------------------------------------------------------------------------

# SRAMs, pads, pad fillers, corners and bond pads keep all fill out of their
# outlines. Standard cells keep out only Activ and GatPoly fill.
macro_pattern = re.compile(r"RM_IHPSG13_|sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad_")
seal_cell = "sealring_top"

if layout.cell(seal_cell) is None:
    raise RuntimeError(f"{input_file} holds no {seal_cell}, and fill stays inside the seal ring")

macros = pya.Region()
bond_pads = pya.Region()
outlines = pya.Region()
macro_cells = {layout.cell(seal_cell).cell_index()}
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_") or name == seal_cell:
        continue
    outlines.insert(inst.bbox())
    if macro_pattern.match(name):
        macros.insert(inst.bbox())
        macro_cells.add(inst.cell_index)
    if name.startswith("bondpad_"):
        bond_pads.insert(inst.bbox())
outlines.merge()
macros.merge()


def drawn(layer, datatype, depth=None):
    """Flat shapes of one layer, outside the macros and the seal ring."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(macro_cells))
    if depth is not None:
        shapes.max_depth = depth
    return pya.Region(shapes).merged()


# ----------------------------------------------------------------------------
# Fill area and placement
# ----------------------------------------------------------------------------

# Seal.b keeps Activ 4.9 um from the seal ring, and every layer gets the same.
seal_margin = 5.0
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
fill_area = seal.holes().merged().sized(-um(seal_margin))
open_area = fill_area - macros
log(f"fill area {fill_area.area() * dbu**2 / 1e6:.3f} mm2, "
    f"{open_area.area() * dbu**2 / 1e6:.3f} mm2 outside macros")

# The fill runs on tiles of about 100 um. On a whole-chip polygon with every
# earlier fill block as a hole, a second pattern took minutes a layer.
tile_size = 100.0
bounds = fill_area.bbox()
tile_origin = [bounds.left, bounds.bottom]
tile_count = [math.ceil(bounds.width() / um(tile_size)), math.ceil(bounds.height() / um(tile_size))]


def tile_lines(width):
    """Lines between the tiles, as wide as the fill spacing."""
    lines = pya.Region()
    for index in range(1, max(tile_count)):
        x = tile_origin[0] + index * um(tile_size)
        y = tile_origin[1] + index * um(tile_size)
        lines.insert(pya.Box(x - um(width / 2), bounds.bottom, x + um(width / 2), bounds.top))
        lines.insert(pya.Box(bounds.left, y - um(width / 2), bounds.right, y + um(width / 2)))
    return lines


def tiles(region):
    """The polygons of a region cut at the tile lines, by tile."""
    pieces = {}
    for polygon in region.each():
        center = polygon.bbox().center()
        key = ((center.x - tile_origin[0]) // um(tile_size),
               (center.y - tile_origin[1]) // um(tile_size))
        pieces.setdefault(key, pya.Region()).insert(polygon)
    return pieces


class TileValues(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value * dbu * dbu


def tile_areas(regions):
    """Area of each region in each tile, in um2."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 4
    processor.tile_origin(tile_origin[0] * dbu, tile_origin[1] * dbu)
    processor.tile_size(tile_size, tile_size)
    processor.tiles(*tile_count)
    receivers = []
    for number, region in enumerate(regions):
        receivers.append(TileValues())
        processor.input(f"in{number}", region)
        processor.output(f"out{number}", receivers[-1])
        processor.queue(f"_output(out{number}, in{number}.area(_tile.bbox))")
    processor.execute("tile areas")
    return [receiver.values for receiver in receivers]


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(*[um(v) for v in box]))
    return cell


# Blocks gather in a scratch cell and join the top cell at the end, because
# every change of the top cell makes the next fill pass update its bounds.
scratch = layout.create_cell("FILL_SCRATCH")
placed = []


def place(region, cell, size, pitch, origins, margin):
    """Fill one pattern into the scratch cell and count the blocks.

    Each origin starts a lattice of its own on what the earlier ones left.
    """
    scratch.clear_insts()
    box = pya.Box(0, 0, um(size[0]), um(size[1]))
    steps = (pya.Vector(um(pitch[0]), 0), pya.Vector(0, um(pitch[1])))
    for x, y in origins:
        rest = pya.Region()
        untouched = pya.Region()
        scratch.fill_region(region, cell.cell_index(), box, *steps, pya.Point(x, y),
                            rest, pya.Vector(um(margin), um(margin)), untouched)
        region = rest + untouched
    count = sum(inst.na * inst.nb if inst.is_regular_array() else 1
                for inst in scratch.each_inst())
    return region, count


def lattices(piece, pitch, fractions):
    """Pattern origins on the 5 nm grid, shifted from a corner of the piece."""
    corner = piece.bbox().p1
    return [(snap(corner.x + um(across * pitch[0])), snap(corner.y + um(up * pitch[1])))
            for across, up in fractions]


def commit():
    """Keep the blocks of the scratch cell."""
    placed.extend(inst.cell_inst for inst in scratch.each_inst())
    scratch.clear_insts()


def fill_area_of(layer):
    index = layout.layer(layer, 22)
    total = 0
    for array in placed:
        box = layout.cell(array.cell_index).bbox_per_layer(index)
        total += box.area() * (array.na * array.nb if array.is_regular_array() else 1)
    return total * dbu**2


# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# Both patterns share one tile, an Activ block beside a GatPoly bar, so that
# AFil.b and GFil.c hold by construction. Cell outlines keep the tiles out of
# the rows, where NWell and pSD leave no room.
feol_space = 1.1
bond_pad_space = 11.2
feol_keepout = outlines.sized(um(feol_space)) + bond_pads.sized(um(bond_pad_space))
for layer, datatype, space in [
    (1, 0, 0.42), (5, 0, 1.1), (6, 0, 1.1), (7, 21, 1.1), (14, 0, 1.1),
    (26, 0, 1.1), (28, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1), (46, 21, 1.5),
    (1, 23, 0.0), (5, 23, 0.0),
]:
    feol_keepout += drawn(layer, datatype, depth=0).sized(um(space))

tile = fill_cell("FILL_ACTIV_GATPOLY", [((1, 22), (0.0, 0.0, 2.4, 4.1)),
                                        ((5, 22), (2.9, 0.0, 4.5, 4.1))])
place(fill_area - feol_keepout, tile, (4.5, 4.1), (5.0, 5.0), [(0, 0)], 1.0)
commit()
log(f"Activ fill {fill_area_of(1) / 1e6:.3f} mm2, GatPoly fill {fill_area_of(5) / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# MFil.b and MFil.c ask for 0.42 um, and 0.45 keeps a 30 nm margin on both.
metal_space = 0.45
no_metal_fill = drawn(160, 0) + drawn(26, 0).sized(um(1.0))


def metal_region(layer, space):
    keepout = (drawn(layer, 0).sized(um(space)) + macros.sized(um(space))
               + drawn(layer, 23) + drawn(layer, 24) + no_metal_fill)
    return fill_area - keepout - tile_lines(space)


# Each tile is filled to a density target, drawn metal and fill together over
# the area outside the macros. Metal1 carries no signal routing, so its rows
# get a fixed pattern: blocks 2.4 um high on the 3.78 um row pitch, 0.69 um
# above a row edge, sit between the rails of filler cells. On the routing
# layers the densest block that the target needs goes first, then bars along
# the wires and minimum squares in the gaps between them. The pads hold little
# Metal2 and the SRAMs little Metal5, so those two aim higher.
block_sizes = [1.6, 2.2, 2.6, 2.8, 3.0, 3.2, 3.4, 3.6, 3.8, 4.0, 4.3, 4.55]
block_pitch = 5.0
metal_layers = {
    8: ("horizontal", 0.55),
    10: ("vertical", 0.70),
    30: ("horizontal", 0.44),
    50: ("vertical", 0.44),
    67: ("horizontal", 0.48),
}
row_pattern = ((2.0, 2.4), (2.6, 3.78), [(0, snap(um(float(row_y) + 0.69)))])
bar = (1.0, 3.0)  # across and along the wires
square = (1.0, 1.0)

# Each pass lays fixed lattices, shifted from a corner of the tile by these
# fractions of the pitch, and each lattice fills only what the earlier ones
# left at the fill spacing. Without an origin, fill_region laid several
# lattices into one polygon with nothing between them, which broke MFil.b
# and TM2Fil.b.
shifts = [(0.0, 0.0), (0.5, 0.5), (0.5, 0.0), (0.0, 0.5),
          (0.25, 0.25), (0.75, 0.75), (0.25, 0.75), (0.75, 0.25)]

for layer, (direction, target) in metal_layers.items():
    region = metal_region(layer, metal_space)
    metal = drawn(layer, 0) - macros
    open_tiles, drawn_tiles = tile_areas([open_area, metal])

    if layer == 8:
        blocks = [fill_cell("FILL_8_ROW", [((8, 22), (0.0, 0.0) + row_pattern[0])])]
    else:
        blocks = [fill_cell(f"FILL_{layer}_{um(size)}", [((layer, 22), (0.0, 0.0, size, size))])
                  for size in block_sizes]
    gaps = []
    for size in (bar if direction == "vertical" else bar[::-1], square):
        cell = fill_cell(f"FILL_{layer}_{um(size[0])}x{um(size[1])}",
                         [((layer, 22), (0.0, 0.0) + size)])
        gaps.append((cell, size, tuple(side + metal_space for side in size)))

    total_open = total_metal = 0.0
    for key, piece in tiles(region).items():
        opening = open_tiles.get(key, 0.0)
        if opening < 1.0:
            continue
        density = drawn_tiles.get(key, 0.0) / opening
        total_open += opening
        total_metal += density * opening
        if density >= target:
            continue

        if layer == 8:
            rest, count = place(piece, blocks[0], *row_pattern, metal_space)
            reached = density + count * row_pattern[0][0] * row_pattern[0][1] / opening
        else:
            free = piece.area() * dbu**2 / opening
            choice = len(block_sizes) - 1
            for number, size in enumerate(block_sizes):
                if density + free * (size / block_pitch) ** 2 >= target:
                    choice = number
                    break
            while True:
                size = block_sizes[choice]
                pitch = (block_pitch, block_pitch)
                rest, count = place(piece, blocks[choice], (size, size), pitch,
                                    lattices(piece, pitch, shifts[:2]), metal_space)
                reached = density + count * size * size / opening
                if reached >= target or choice == len(block_sizes) - 1:
                    break
                choice += 1
        commit()

        for cell, size, pitch in gaps:
            if reached >= target:
                break
            rest, count = place(rest, cell, size, pitch, lattices(piece, pitch, shifts),
                                metal_space)
            commit()
            reached += count * size[0] * size[1] / opening
        total_metal += (reached - density) * opening
    log(f"layer {layer} fill {fill_area_of(layer) / 1e6:.3f} mm2, "
        f"{100 * total_metal / total_open:.1f}% outside macros")

# ----------------------------------------------------------------------------
# TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

# TM1Fil.b and TM1Fil.c are 3.0 um, and fill exactly at that spacing has
# shown false errors, so 3.1 is kept.
top_space = 3.1
for layer in (126, 134):
    region = metal_region(layer, top_space) - drawn(26, 0).sized(um(4.9))
    large = fill_cell(f"FILL_{layer}_LARGE", [((layer, 22), (0.0, 0.0, 5.0, 10.0))])
    small = fill_cell(f"FILL_{layer}_SMALL", [((layer, 22), (0.0, 0.0, 5.0, 5.0))])
    for piece in tiles(region).values():
        rest, count = place(piece, large, (5.0, 10.0), (8.1, 13.1),
                            lattices(piece, (8.1, 13.1), shifts), top_space)
        commit()
        place(rest, small, (5.0, 5.0), (8.1, 8.1), lattices(piece, (8.1, 8.1), shifts), top_space)
        commit()
    log(f"layer {layer} fill {fill_area_of(layer) / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Fill cells that no tile needed would stand as extra top cells.
for array in placed:
    top.insert(array)
scratch.delete()
layout.delete_cells([cell.cell_index() for cell in layout.top_cells() if cell.name != top.name])

# The GDS carries no dates, so that two builds of one commit write equal
# files. With dates, every library and cell record held the time of writing.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_file, options)
log(f"wrote {output_file}")
