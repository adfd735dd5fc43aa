#!/usr/bin/env python3
# ============================================================================
# feed_currents.py  Supply current at each feed point
# ============================================================================
"""Current that the grid draws at each [power] source, from sign-off's IR
tables.

    python3 scripts/feed_currents.py build/signoff/eolienne [signoff/eolienne.toml]

The tables give each segment's current without its direction. A feed point
is the highest voltage around it, so current only leaves a small box around
it, through every layer, and the box's boundary crossings add up to the
current that the feed supplies. The pad ring's rails hold no cells, so none
is drawn inside the box. Each net's sum must agree within 1% with the
current of sign-off's power without the pads' own.
"""

import csv
import json
import os
import sys
import tomllib

BOX_UM = 15.0
SUPPLY_V = 1.2
AGREEMENT = 0.01
MARGIN = 1.25


def sources(config):
    with open(config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    found = power.get("sources", {})
    if not found:
        sys.exit(f"feed_currents: no [power] sources in {config}")
    return found


def feed_current(table, x, y):
    total = 0.0
    crossings = 0
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle):
            ends = [abs(float(row[f"{node} X location"]) - x) <= BOX_UM
                    and abs(float(row[f"{node} Y location"]) - y) <= BOX_UM
                    for node in ("Node0", "Node1")]
            if ends[0] != ends[1]:
                total += float(row["Current"])
                crossings += 1
    return total, crossings


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = sys.argv[1]
    config = sys.argv[2] if len(sys.argv) == 3 else "signoff/eolienne.toml"
    with open(os.path.join(folder, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    expected = (figures["power_mw"] - figures["pad_power_mw"]) / SUPPLY_V
    failed = False
    print(f"{'net':<5} {'layer':<10} {'x':>9} {'y':>9} {'mA':>9} {'x1.25 mA':>9}")
    for net, points in sources(config).items():
        table = os.path.join(folder, "ir", f"{net}.current.csv")
        if not os.path.exists(table):
            sys.exit(f"feed_currents: no current table {table}")
        net_total = 0.0
        for layer, x, y in points:
            amps, crossings = feed_current(table, x, y)
            if crossings == 0:
                print(f"FAIL: no segment leaves the box around {net} {layer} ({x}, {y})")
                failed = True
            milliamps = 1000.0 * amps
            net_total += milliamps
            print(f"{net:<5} {layer:<10} {x:9.2f} {y:9.2f} {milliamps:9.2f} {MARGIN * milliamps:9.2f}")
        print(f"{net:<5} {'total':<10} {'':9} {'':9} {net_total:9.2f} {MARGIN * net_total:9.2f}")
        if abs(net_total - expected) > AGREEMENT * expected:
            print(f"FAIL: {net} feeds add to {net_total:.2f} mA, power gives {expected:.2f} mA")
            failed = True
    print(f"power without pads {figures['power_mw'] - figures['pad_power_mw']:.2f} mW, {expected:.2f} mA per net")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
