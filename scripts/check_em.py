#!/usr/bin/env python3
# ============================================================================
# check_em.py  Supply current density against the derated LEF limit
# ============================================================================
"""Hold every supply wire and via to the derated DC current limit.

Usage: scripts/check_em.py [RUN] [--layout FILE] [--lef FILE]

RUN is a signoff run folder (default build/signoff/eolienne) whose
ir/NET.current.csv lists each grid segment's current in amperes. The layout
defaults to the database that the run read (RUN/layout/final.odb). A DEF is
read with the kit's LEF files.
"""

import argparse
import csv
import math
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

# Peak power margin, then 125 C and twenty years, then the design margin
CURRENT_SCALE = 1.25
LIMIT_SCALE = 0.5 * 0.7

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT_REF, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
BUCKET = 20.0


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    """Layers in stack order with their type and DC current limit."""
    layers = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                current = {"name": words[1], "type": None, "limit": None}
            elif current and words[0] == "TYPE":
                current["type"] = words[1]
            elif current and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                current["limit"] = float(words[2])
            elif current and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                if current["type"] in ("ROUTING", "CUT"):
                    layers.append(current)
                current = None
    return layers


def cut_between(layers, lower, upper):
    """Cut layer that joins two routing layers next to each other."""
    names = [layer["name"] for layer in layers]
    first, second = sorted((names.index(lower), names.index(upper)))
    cuts = [layer for layer in layers[first + 1:second] if layer["type"] == "CUT"]
    if second - first != 2 or len(cuts) != 1:
        return None
    return cuts[0]["name"]


# ----------------------------------------------------------------------------
# Supply geometry from the layout
# ----------------------------------------------------------------------------

DUMP = r"""
set layout $::env(EM_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef $::env(EM_TECH_LEF)
    foreach lef [split $::env(EM_LEFS)] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
set out [open $::env(EM_DUMP) w]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set cuts [dict create]
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        dict incr cuts [$layer getName]
                    } else {
                        puts $out "W [$net getName] [$layer getName] [expr {($x + [$shape xMin]) / $dbu}] [expr {($y + [$shape yMin]) / $dbu}] [expr {($x + [$shape xMax]) / $dbu}] [expr {($y + [$shape yMax]) / $dbu}]"
                    }
                }
                set outline "[expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
                dict for {cut count} $cuts {
                    puts $out "V [$net getName] $cut [expr {$x / $dbu}] [expr {$y / $dbu}] $count $outline"
                }
            } else {
                puts $out "W [$net getName] [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $out "W [[$iterm getNet] getName] [$layer getName] [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]"
        }
    }
    if {![regexp {^(BLOCK|PAD|COVER)} [[$inst getMaster] getType]]} { continue }
    set box [$inst getBBox]
    puts $out "M [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
close $out
"""


def read_layout(layout, lef):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        lefs = [os.path.join(KIT_REF, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        environment = dict(os.environ, EM_LAYOUT=layout, EM_DUMP=dump,
                           EM_TECH_LEF=lef, EM_LEFS=" ".join(lefs))
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            sys.exit("check_em: the layout could not be read\n" + result.stdout[-2000:] + result.stderr[-2000:])
        wires = defaultdict(list)
        vias = {}
        outlines = defaultdict(list)
        macros = []
        with open(dump) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "W":
                    net, layer = words[1], words[2]
                    box = tuple(float(value) for value in words[3:7])
                    wires[(net, layer)].append(box)
                elif words[0] == "V":
                    net, cut = words[1], words[2]
                    key = (net, cut, round(float(words[3]), 3), round(float(words[4]), 3))
                    vias[key] = vias.get(key, 0) + int(words[5])
                    outlines[(net, cut)].append(tuple(float(value) for value in words[6:10]) + (int(words[5]),))
                elif words[0] == "M":
                    macros.append(tuple(float(value) for value in words[2:6]))
    return wires, vias, outlines, macros


def index_boxes(boxes):
    buckets = defaultdict(list)
    for box in boxes:
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                buckets[(column, row)].append(box)
    return buckets


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def across(box, vertical):
    return box[2] - box[0] if vertical else box[3] - box[1]


def segment_width(buckets, x0, y0, x1, y1):
    """Width of the narrowest supply shape that holds the whole segment.

    A segment between two shapes of one pin (an L-shaped cell rail) takes
    the narrower of the two.
    """
    vertical = abs(y1 - y0) > abs(x1 - x0)
    start = [box for box in buckets.get((int(x0 // BUCKET), int(y0 // BUCKET)), []) if inside(box, x0, y0)]
    end = [box for box in buckets.get((int(x1 // BUCKET), int(y1 // BUCKET)), []) if inside(box, x1, y1)]
    whole = [box for box in start if inside(box, x1, y1)]
    if whole:
        return min(across(box, vertical) for box in whole)
    if start and end:
        return min(min(across(box, vertical) for box in start), min(across(box, vertical) for box in end))
    return None


def via_between(buckets, x0, y0, x1, y1):
    """Cuts of the via that lies in the box spanned by two nodes."""
    low_x, high_x = min(x0, x1) - 1e-3, max(x0, x1) + 1e-3
    low_y, high_y = min(y0, y1) - 1e-3, max(y0, y1) + 1e-3
    for column in range(int(low_x // BUCKET), int(high_x // BUCKET) + 1):
        for row in range(int(low_y // BUCKET), int(high_y // BUCKET) + 1):
            for x, y, count in buckets.get((column, row), []):
                if low_x <= x <= high_x and low_y <= y <= high_y:
                    return count
    return None


def via_around(buckets, x, y):
    """Cuts of the via whose outline holds a node."""
    for box in buckets.get((int(x // BUCKET), int(y // BUCKET)), []):
        if inside(box, x, y):
            return box[4]
    return None


def via_overlapping(buckets, x0, y0, x1, y1):
    """Cuts of the via whose outline meets the box spanned by two nodes.

    The drop tool put both nodes of one TopVia2 array just outside its
    outline, on the strap and on the ring that it joins (run G).
    """
    low_x, high_x = min(x0, x1), max(x0, x1)
    low_y, high_y = min(y0, y1), max(y0, y1)
    found = {}
    for column in range(int(low_x // BUCKET), int(high_x // BUCKET) + 1):
        for row in range(int(low_y // BUCKET), int(high_y // BUCKET) + 1):
            for box in buckets.get((column, row), []):
                if box[0] <= high_x and low_x <= box[2] and box[1] <= high_y and low_y <= box[3]:
                    found[box[:4]] = box[4]
    return next(iter(found.values())) if len(found) == 1 else None


def index_layout(wires, vias, outlines):
    """Wire, via and via-outline buckets for the segment lookups."""
    buckets = {key: index_boxes(boxes) for key, boxes in wires.items()}
    via_buckets = defaultdict(lambda: defaultdict(list))
    for (net, cut, x, y), count in vias.items():
        via_buckets[(net, cut)][(int(x // BUCKET), int(y // BUCKET))].append((x, y, count))

    outline_buckets = {}
    for key, boxes in outlines.items():
        outline_buckets[key] = defaultdict(list)
        for box in boxes:
            for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    outline_buckets[key][(column, row)].append(box)
    return buckets, vias, via_buckets, outline_buckets


# ----------------------------------------------------------------------------
# Follow-pin rails
# ----------------------------------------------------------------------------

# A Metal1 supply shape at least this long is a follow-pin rail of the grid;
# the cells' own supply shapes are shorter.
RAIL_LENGTH = 50.0


def find_rails(wires):
    """Follow-pin rails of each net, bucketed like the other shapes."""
    rails = {}
    for (net, layer), boxes in wires.items():
        if layer == "Metal1":
            long_boxes = [box for box in boxes if box[2] - box[0] >= RAIL_LENGTH and box[3] - box[1] < box[2] - box[0]]
            rails[net] = index_boxes(long_boxes)
    return rails


def rail_under(rails, net, x0, y0, x1, y1):
    """The rail whose length holds a Metal1 segment and whose band it touches."""
    low, high = min(x0, x1), max(x0, x1)
    bottom, top = min(y0, y1), max(y0, y1)
    buckets = rails.get(net, {})
    for key in {(int(low // BUCKET), int(y0 // BUCKET)), (int(low // BUCKET), int(y1 // BUCKET))}:
        for box in buckets.get(key, []):
            if box[0] - 1e-3 <= low and high <= box[2] + 1e-3 and bottom <= box[3] + 1e-3 and top >= box[1] - 1e-3:
                return box
    return None


class RailSections:
    """Current across each piece of each follow-pin rail.

    The drop tool's nodes on a rail also lie on the cells' own supply shapes,
    which overlap the rail, and between two such nodes it may pass the rail's
    current along a cell's narrow pin shape (run F: 0.26 um beside a 0.44 um
    rail). The metal is one conductor there, at least as wide as the rail, so
    every Metal1 segment on a rail is summed into the current that crosses
    each piece of the rail's length, and that sum is held to the limit over
    the rail's width. A segment with no length along the rail crosses no
    piece: it runs inside a cell's own shape, which is the cell's.
    """

    def __init__(self):
        self.events = defaultdict(list)

    def add(self, net, box, x0, x1, milliamps):
        low, high = min(x0, x1), max(x0, x1)
        if high > low:
            self.events[(net, box)].append((low, milliamps))
            self.events[(net, box)].append((high, -milliamps))

    def pieces(self):
        """Yield net, x from, x to, y, width and current in mA of each piece."""
        for (net, box), events in self.events.items():
            events.sort()
            total = 0.0
            for (x, change), (following, _) in zip(events, events[1:] + [(events[-1][0], 0.0)]):
                total += change
                if following > x and total > 1e-12:
                    yield net, x, following, (box[1] + box[3]) / 2, box[3] - box[1], total


def segment_density(index, layers, net, lower, x0, y0, upper, x1, y1, milliamps):
    """Layer, current per um or per cut and its unit; None where unmatched."""
    buckets, vias, via_buckets, outline_buckets = index
    if lower == upper:
        width = segment_width(buckets.get((net, lower), {}), x0, y0, x1, y1)
        return lower, None if width is None else milliamps / width, "mA/um"

    layer = cut_between(layers, lower, upper)
    # A cell pin joins the grid's via from its own place on the rail.
    cuts = vias.get((net, layer, round(x0, 3), round(y0, 3))) or vias.get((net, layer, round(x1, 3), round(y1, 3)))
    if not cuts:
        cuts = via_between(via_buckets.get((net, layer), {}), x0, y0, x1, y1)
    # A via stack or array is one via, and the drop tool may place its node
    # anywhere over it.
    for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
        if not cuts:
            cuts = via_around(outline_buckets.get((net, layer), {}), x, y)
    if not cuts:
        cuts = via_overlapping(outline_buckets.get((net, layer), {}), x0, y0, x1, y1)
    return layer, None if not cuts else milliamps / cuts, "mA/cut"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", nargs="?", default="build/signoff/eolienne")
    parser.add_argument("--layout")
    parser.add_argument("--lef", default=TECH_LEF)
    options = parser.parse_args()

    layers = read_lef(options.lef)
    limits = {layer["name"]: layer["limit"] * LIMIT_SCALE for layer in layers if layer["limit"]}
    kinds = {layer["name"]: layer["type"] for layer in layers}

    folder = os.path.join(options.run, "ir")
    tables = sorted(name for name in os.listdir(folder) if name.endswith(".current.csv")) if os.path.isdir(folder) else []
    if not tables:
        print(f"FAIL: no current table in {folder}")
        print("CHECK EM FAIL")
        return 1
    layout = options.layout or os.path.join(options.run, "layout", "final.odb")
    wires, vias, outlines, macros = read_layout(layout, options.lef)
    index = index_layout(wires, vias, outlines)
    rails = find_rails(wires)
    sections = RailSections()

    worst = {}
    failures = []
    unread = 0
    skipped = 0
    on_rails = 0
    for table in tables:
        net = table[:-len(".current.csv")]
        with open(os.path.join(folder, table)) as handle:
            for row in csv.DictReader(handle):
                lower, upper = row["Node0 Layer"], row["Node1 Layer"]
                x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                milliamps = abs(float(row["Current"])) * 1000.0 * CURRENT_SCALE
                if lower == upper == "Metal1":
                    box = rail_under(rails, net, x0, y0, x1, y1)
                    if box is not None:
                        sections.add(net, box, x0, x1, milliamps)
                        on_rails += 1
                        continue
                layer, amount, unit = segment_density(index, layers, net, lower, x0, y0, upper, x1, y1, milliamps)
                if amount is None:
                    # Segments of the supply pins of SRAMs, pads and bond pads are the
                    # cells' own, not the grid's.
                    if any(inside(box, x0, y0) for box in macros) and any(inside(box, x1, y1) for box in macros):
                        skipped += 1
                    else:
                        unread += 1
                        if unread <= 10:
                            print(f"unread segment {net} {lower} ({x0}, {y0}) {upper} ({x1}, {y1})")
                    continue
                limit = limits.get(layer)
                if limit is None:
                    unread += 1
                    continue
                ratio = amount / limit
                if ratio > worst.get(layer, (0.0,))[0]:
                    worst[layer] = (ratio, amount, unit, net, x0, y0)
                if ratio > 1.0:
                    failures.append((ratio, layer, amount, unit, net, x0, y0))

    if on_rails and "Metal1" in limits:
        for net, x_from, x_to, y, width, milliamps in sections.pieces():
            amount = milliamps / width
            ratio = amount / limits["Metal1"]
            if ratio > worst.get("Metal1", (0.0,))[0]:
                worst["Metal1"] = (ratio, amount, "mA/um", net, (x_from + x_to) / 2, y)
            if ratio > 1.0:
                failures.append((ratio, "Metal1", amount, "mA/um", net, (x_from + x_to) / 2, y))

    print(f"{'layer':<10} {'kind':<8} {'limit':>10} {'worst':>10} {'unit':<7} {'ratio':>6}  place")
    for layer in layers:
        name = layer["name"]
        if name not in limits:
            continue
        if name in worst:
            ratio, amount, unit, net, x, y = worst[name]
            print(f"{name:<10} {kinds[name]:<8} {limits[name]:>10.3f} {amount:>10.4f} {unit:<7} {ratio:>6.3f}  {net} ({x:.2f}, {y:.2f})")
        else:
            print(f"{name:<10} {kinds[name]:<8} {limits[name]:>10.3f} {'-':>10}")
    print(f"segments inside SRAMs and pads left to the cell: {skipped}")
    print(f"Metal1 segments judged on their rail's cross-section: {on_rails}")

    failed = False
    for ratio, layer, amount, unit, net, x, y in sorted(failures, reverse=True)[:20]:
        print(f"FAIL: {net} {layer} at ({x:.2f}, {y:.2f}) carries {amount:.4f} {unit}, {ratio:.2f} times the limit")
        failed = True
    if failures:
        print(f"segments over the limit: {len(failures)}")
    if unread:
        print(f"FAIL: {unread} segments could not be matched to a wire or via of the layout")
        failed = True
    print("CHECK EM FAIL" if failed else "CHECK EM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
