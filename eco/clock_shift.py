#!/usr/bin/env python3
"""Where two databases' core clock trees begin to differ, and why.

Reads the files that eco/clock_shift.tcl writes for a reference database
(PREFIX_A) and a changed one (PREFIX_B):

    python3 eco/clock_shift.py PREFIX_A PREFIX_B

and prints the arrival shift at the slow corner by tree depth, the tree
nets whose routed length or extracted capacitance changed, and for each of
those the neighbouring nets whose coupling to it changed by at least
0.5 fF. Exits 1 when a file is missing or unreadable, when the two trees
share no cell, or when a cell of the reference tree is missing from the
other.
"""

import sys
from collections import defaultdict

COUPLING_STEP_PF = 0.0005
CAPACITANCE_STEP_PF = 0.001
LENGTH_STEP_UM = 0.5


def fail(message):
    print(f"clock_shift: ERROR: {message}")
    sys.exit(1)


def read_tree(path):
    """Tree cells by name: (depth, master, output net, arrival, length)."""
    cells = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 6:
                    fail(f"{path}:{number}: expected 6 fields, read {len(fields)}")
                depth, cell, master, net, arrival, length = fields
                try:
                    cells[cell] = (int(depth), master, net.replace("\\", ""), float(arrival), float(length))
                except ValueError:
                    fail(f"{path}:{number}: unreadable number in '{line.strip()}'")
    except OSError as error:
        fail(str(error))
    if not cells:
        fail(f"{path} holds no tree cell")
    return cells


def read_spef(path, wanted):
    """Total and coupling capacitance (pF) of the wanted nets, by net name."""
    names = {}
    totals = {}
    coupling = defaultdict(lambda: defaultdict(float))
    current = None
    section = None
    in_map = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*NAME_MAP"):
                    in_map = True
                    continue
                if in_map:
                    if line.startswith("*") and line[1:2].isdigit():
                        key, name = line.split(None, 1)
                        names[key] = name.strip().replace("\\", "")
                        continue
                    if line.strip():
                        in_map = False
                if line.startswith("*D_NET"):
                    fields = line.split()
                    current = names.get(fields[1], fields[1])
                    section = None
                    if current in wanted:
                        totals[current] = float(fields[2])
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith(("*RES", "*CONN", "*END")):
                    section = None
                elif section == "cap" and current in wanted:
                    fields = line.split()
                    if len(fields) == 4:
                        nodes = [names.get(node.split(":")[0], node.split(":")[0]) for node in fields[1:3]]
                        others = [node for node in nodes if node != current]
                        if others:
                            coupling[current][others[0]] += float(fields[3])
    except OSError as error:
        fail(str(error))
    missing = sorted(wanted - set(totals))
    if missing:
        fail(f"{path} has no parasitics for {', '.join(missing[:5])}")
    return totals, coupling


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_shift.py PREFIX_A PREFIX_B")
    prefix_a, prefix_b = sys.argv[1:]
    tree_a = read_tree(prefix_a + ".tree.txt")
    tree_b = read_tree(prefix_b + ".tree.txt")
    missing = sorted(set(tree_a) - set(tree_b))
    if missing:
        fail(f"{len(missing)} cells of the reference tree are missing, first {missing[0]}")
    added = sorted(set(tree_b) - set(tree_a))

    shifts = defaultdict(list)
    for cell, (depth, _, _, arrival, _) in tree_a.items():
        shifts[depth].append(tree_b[cell][3] - arrival)
    print(f"tree cells: {len(tree_a)} in both, {len(added)} only in {prefix_b}")
    print(f"{'depth':>5} {'cells':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8}")
    for depth in sorted(shifts):
        values = shifts[depth]
        print(f"{depth:5d} {len(values):6d} {1000 * min(values):8.1f} "
              f"{1000 * sum(values) / len(values):8.1f} {1000 * max(values):8.1f}")

    nets = {entry[2] for entry in tree_a.values()}
    totals_a, coupling_a = read_spef(prefix_a + ".spef", nets)
    totals_b, coupling_b = read_spef(prefix_b + ".spef", nets)
    depth_of = {entry[2]: (entry[0], entry[4]) for entry in tree_a.values()}
    length_b = {entry[2]: entry[4] for entry in tree_b.values()}
    renamed = sorted(nets - set(length_b))
    if renamed:
        fail(f"{len(renamed)} tree nets of the reference drive no tree cell's output in the other, first {renamed[0]}")
    changed = []
    for net in nets:
        step = totals_b[net] - totals_a[net]
        grown = length_b[net] - depth_of[net][1]
        if abs(step) >= CAPACITANCE_STEP_PF or abs(grown) >= LENGTH_STEP_UM:
            changed.append((depth_of[net][0], net, step, grown))
    print(f"tree nets whose capacitance changed by {1000 * CAPACITANCE_STEP_PF:.1f} fF "
          f"or length by {LENGTH_STEP_UM} um: {len(changed)}")
    for depth, net, step, grown in sorted(changed):
        print(f"  depth {depth} {net}: {1000 * totals_a[net]:.1f} to {1000 * totals_b[net]:.1f} fF, "
              f"routed length {grown:+.1f} um")
        neighbours = set(coupling_a[net]) | set(coupling_b[net])
        for other in sorted(neighbours):
            before = coupling_a[net].get(other, 0.0)
            after = coupling_b[net].get(other, 0.0)
            if abs(after - before) >= COUPLING_STEP_PF:
                print(f"      coupling to {other}: {1000 * before:.2f} to {1000 * after:.2f} fF")


if __name__ == "__main__":
    main()
