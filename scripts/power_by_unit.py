#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py  Power and flip-flops by core unit
# ============================================================================
"""Power by unit of the core, from a per-instance power table.

split     attributes sign-off's power/instances.tsv (or one written by
          scripts/power_estimate.tcl) to the core's units through the netlist
estimate  writes the netlist of a database, runs the workload on it, and
          takes the power of the tracking window in OpenROAD
"""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist"]
LIBERTY = ([os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
           + [os.path.join(KIT, "sg13g2_sram", "lib", f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS])

# Tracking window of the workload run
WORKLOAD = ["+test=workload", "+pattern=words"]
CORE_PERIOD_NS = 7.142
FROM_NS = 2080000
TO_NS = 2580000
ANNOTATED_MIN = 0.95

# Rows of eolienne_core, in the order of the table
UNITS = [
    ("g_capture[*]",     "sample capture"),
    ("u_sb_l*",          "sample buffer wrappers"),
    ("u_sequencer",      "channel sequencer"),
    ("u_datapath",       "correlator datapath"),
    ("u_context",        "context arbiter"),
    ("u_ctx",            "context store wrapper"),
    ("u_dump",           "dump writer"),
    ("u_bank",           "bank control"),
    ("u_acc*",           "accumulation bank wrappers"),
    ("u_cpu",            "loop processor"),
    ("u_imem*",          "instruction memory wrappers"),
    ("u_dmem*",          "data memory wrappers"),
    ("u_spi",            "host SPI"),
    ("u_regs",           "host registers"),
    ("u_pps",            "1PPS capture"),
    ("u_tap",            "TAP"),
    ("u_mbist",          "BIST controller"),
    ("g_collar[*]",      "BIST collars"),
    ("u_*_reset",        "reset synchronizers"),
    ("u_engine_clock_gate", "engine clock gate"),
    ("u_sample_clock_mux",  "sample clock mux"),
    ("eolienne_core",    "core's own registers and logic"),
    ("eolienne",         "top level, outside the pads"),
]
SHARED_TREE = "clock tree (shared)"
PADS = "pads"
MACROS = "SRAMs"
FILL = "fill, decap, tap"
UNATTRIBUTED = "unattributed"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|clock_gating_integrated_cell|direction|clock)\s*[(:]\s*\"?([^\")]*)\"?\s*\)?")
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"power_by_unit: no Liberty file {path}")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as liberty:
            for line in liberty:
                found = group.match(line)
                if found:
                    keyword, value = found.group(1), found.group(2).strip().strip(";").strip()
                    if keyword == "cell" and depth == 1:
                        cell = cells.setdefault(value, Cell(value))
                        cell_depth = depth
                    elif cell and keyword in ("pin", "bus") and depth == cell_depth + 1:
                        pin = value
                        pin_depth = depth
                    elif cell and keyword in ("ff", "latch", "statetable"):
                        cell.sequential = True
                    elif cell and keyword == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif cell and pin and keyword == "direction" and depth == pin_depth + 1:
                        cell.pins[pin] = value
                    elif cell and pin and keyword == "clock" and value.startswith("true") and depth == pin_depth + 1:
                        cell.clock_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False
        # SRAM clock pins carry no clock attribute in every view
        if cell.name.startswith("RM_IHPSG13"):
            cell.clock_pins |= {pin for pin in cell.pins if pin.endswith("CLK")}
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-Fxz]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, cells):
        if not os.path.isfile(path):
            sys.exit(f"power_by_unit: no netlist {path}")
        text = open(path).read()
        self.master = {}
        self.inputs = {}
        self.outputs = {}
        self.clock_inputs = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        unknown = set()
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = plain(name)
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
            self.master[name] = master
            inputs, outputs, clocks = [], [], []
            for pin, nets in CONNECTION.findall(body):
                direction = cell.pins.get(pin, "input") if cell else "input"
                for net in NET.findall(nets):
                    net = plain(net)
                    if "'" in net:
                        continue
                    if direction == "output":
                        outputs.append(net)
                        self.drivers[net].append(name)
                    else:
                        inputs.append(net)
                        self.loads[net].append((name, pin))
                        if cell and pin in cell.clock_pins:
                            clocks.append(net)
            self.inputs[name] = inputs
            self.outputs[name] = outputs
            self.clock_inputs[name] = clocks
        if not self.master:
            sys.exit(f"power_by_unit: no instance found in {path}")
        self.unknown = unknown


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of_name(name):
    """Row of an instance named after its RTL hierarchy, or None."""
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 2:
        return None
    head = parts[1]
    if len(parts) == 2:
        return "eolienne_core"
    if head.startswith("g_capture"):
        return "g_capture[*]"
    if head.startswith("g_collar"):
        return "g_collar[*]"
    if head.startswith("g_"):
        return "eolienne_core"
    for pattern in ("u_sb_l", "u_acc", "u_imem", "u_dmem"):
        if head.startswith(pattern):
            return pattern + "*"
    if head in ("u_core_reset", "u_sample_reset"):
        return "u_*_reset"
    return head


def detail_of_name(name):
    """Row inside the processor and the datapath, one level down."""
    parts = name.split(".")
    if len(parts) < 4:
        return "own registers and logic"
    if parts[2].startswith("g_tap"):
        return "g_tap[*]"
    return parts[2]


def coarse(label):
    return label.split("/")[0]


class Attribution:
    def __init__(self, netlist, cells, detail_units):
        self.netlist = netlist
        self.cells = cells
        self.detail_units = detail_units
        self.kind = {}
        self.unit = {}
        self.detail = {}
        self.method = collections.Counter()
        self.classify()
        self.trace_clock_network()
        self.attribute_logic()
        self.attribute_clock_cells()

    def cell(self, name):
        return self.cells.get(self.netlist.master[name])

    def classify(self):
        for name, master in self.netlist.master.items():
            cell = self.cells.get(master)
            if master.startswith("RM_IHPSG13"):
                kind = "macro"
            elif master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
                kind = "pad"
            elif cell is None or not (self.netlist.inputs[name] or self.netlist.outputs[name]):
                kind = "fill"
            elif cell.clock_gate:
                kind = "gate"
            elif cell.sequential:
                kind = "register"
            else:
                kind = "logic"
            self.kind[name] = kind
            unit = unit_of_name(name)
            if kind == "pad":
                unit = PADS
            elif kind == "fill":
                unit = FILL
            elif unit is None and not name.startswith("_") and kind in ("logic", "register") \
                    and not re.match(r"(place|hold|wire|fanout|rebuffer|split|load_slew|weak_driver_buf|ANTENNA|clk|input|output|max_length|max_cap)", name):
                unit = "eolienne"
            if unit in self.detail_units:
                unit += "/" + detail_of_name(name)
            if unit is not None:
                self.unit[name] = unit
                self.method["by name"] += 1

    # Clock cells are the buffers, inverters, gates and muxes found walking
    # back from every clock pin to a pad.
    def trace_clock_network(self):
        netlist = self.netlist
        self.clock_cells = set()
        self.clock_nets = set()
        pending = [net for clocks in netlist.clock_inputs.values() for net in clocks]
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for driver in netlist.drivers.get(net, []):
                kind = self.kind[driver]
                if kind not in ("logic", "gate"):
                    continue
                cell = self.cell(driver)
                master = netlist.master[driver]
                if kind == "gate":
                    follow = list(netlist.clock_inputs[driver])
                elif re.match(r"sg13g2_mux2", master):
                    follow = [net for net, (load, pin) in self.input_pins(driver) if pin in ("A0", "A1")]
                elif len([pin for pin, direction in cell.pins.items() if direction == "input"]) == 1:
                    follow = list(netlist.inputs[driver])
                else:
                    continue
                self.clock_cells.add(driver)
                pending.extend(follow)
        for name in self.clock_cells:
            self.kind[name] = "clock"

    def input_pins(self, name):
        for net in self.netlist.inputs[name]:
            for load, pin in self.netlist.loads[net]:
                if load == name:
                    yield net, (load, pin)

    # Unnamed logic takes the majority unit of the nearest registers that it
    # drives, else of those that drive it, one logic level at a time.
    def attribute_logic(self):
        netlist = self.netlist
        open_kinds = ("logic", "register")

        def spread(frontier, neighbours, method):
            while frontier:
                votes = collections.defaultdict(collections.Counter)
                for name in frontier:
                    for other in neighbours(name):
                        if other not in self.unit and self.kind[other] in open_kinds:
                            votes[other][self.unit[name]] += 1
                frontier = []
                for other, counter in votes.items():
                    best = max(sorted(counter), key=lambda unit: counter[unit])
                    self.unit[other] = best
                    self.method[method] += 1
                    frontier.append(other)

        def drivers_of(name):
            for net in netlist.inputs[name]:
                if net not in self.clock_nets:
                    yield from netlist.drivers.get(net, [])

        def loads_of(name):
            for net in netlist.outputs[name]:
                if net not in self.clock_nets:
                    for load, _ in netlist.loads.get(net, []):
                        yield load

        seeds = [name for name, unit in self.unit.items() if self.kind[name] not in ("pad", "fill", "clock")]
        spread(seeds, drivers_of, "fan-out cone")
        self.unit.update({name: PADS for name, kind in self.kind.items() if kind == "pad"})
        seeds = [name for name in self.unit if self.kind[name] != "fill"]
        spread(seeds, loads_of, "fan-in cone")
        for name, kind in self.kind.items():
            if name not in self.unit and kind in open_kinds:
                self.unit[name] = UNATTRIBUTED
                self.method["unattributed"] += 1

    # A clock cell belongs to the unit of every register below it, or to the
    # shared tree when they lie in more than one unit.
    def attribute_clock_cells(self):
        netlist = self.netlist
        below = {}

        def sink_units(name):
            if name in below:
                return below[name]
            below[name] = set()
            units = set()
            for net in netlist.outputs[name]:
                for load, pin in netlist.loads.get(net, []):
                    kind = self.kind[load]
                    if kind == "clock":
                        units |= sink_units(load)
                    elif kind == "macro":
                        units.add(MACROS)
                    elif kind == "register":
                        units.add(coarse(self.unit.get(load, UNATTRIBUTED)))
            below[name] = units
            return units

        sys.setrecursionlimit(100000)
        for name in self.clock_cells:
            units = sink_units(name)
            self.unit[name] = units.pop() if len(units) == 1 else SHARED_TREE
            self.method["clock sinks"] += 1
        for name, kind in self.kind.items():
            if kind == "macro":
                self.unit[name] = MACROS


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def read_instances(path):
    if not os.path.isfile(path):
        sys.exit(f"power_by_unit: no power table {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for needed in ("instance", "cell", "total_w"):
            if needed not in header:
                sys.exit(f"power_by_unit: {path} has no column {needed}")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["instance"]] = fields
    if not rows:
        sys.exit(f"power_by_unit: {path} holds no instance")
    return rows


def split(instances_path, netlist_path, clock_pins_path, output_path, detail_units):
    started = time.time()
    cells = read_liberty(LIBERTY)
    netlist = Netlist(netlist_path, cells)
    attribution = Attribution(netlist, cells, detail_units)
    power = read_instances(instances_path)
    clock_pin = {}
    if clock_pins_path:
        for name, fields in read_instances(clock_pins_path).items():
            if "clock_pin_w" in fields and fields["clock_pin_w"] not in ("", "-"):
                clock_pin[name] = float(fields["clock_pin_w"])

    # Every instance of the power table must be in the netlist
    missing = [name for name in power if name not in netlist.master]
    if missing:
        sys.exit(f"power_by_unit: {len(missing)} instances of {instances_path} are not in {netlist_path}, "
                 f"such as {missing[0]}")
    unknown = sorted(master for master in netlist.unknown if not master.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")))
    if unknown:
        print(f"note: cells without Liberty, counted as fill: {' '.join(unknown)}")

    columns = ["total", "tree", "pins", "flops", "logic", "other"]
    rows = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    details = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    registers = collections.Counter()
    detail_registers = collections.Counter()
    pins_missing = 0
    for name, fields in power.items():
        total = float(fields["total_w"]) * 1e3
        kind = attribution.kind[name]
        label = attribution.unit.get(name, UNATTRIBUTED)
        unit = coarse(label)
        share = dict.fromkeys(columns, 0.0)
        share["total"] = total
        if kind == "clock":
            share["tree"] = total
        elif kind == "register":
            registers[unit] += 1
            if name in clock_pin:
                pins = min(clock_pin[name] * 1e3, total)
                share["pins"] = pins
                share["flops"] = total - pins
            else:
                pins_missing += 1
                share["flops"] = total
        elif kind == "logic":
            share["logic"] = total
        else:
            share["other"] = total
        for column in columns:
            rows[unit][column] += share[column]
        if unit in detail_units:
            detail = "clock buffers" if kind == "clock" else label.partition("/")[2]
            for column in columns:
                details[(unit, detail)][column] += share[column]
            if kind == "register":
                detail_registers[(unit, detail)] += 1

    order = [key for key, _ in UNITS] + [SHARED_TREE, MACROS, PADS, FILL, UNATTRIBUTED]
    names = dict(UNITS)
    names.update({SHARED_TREE: "upper tree over several units", MACROS: "twelve SRAM macros",
                  PADS: "pad ring", FILL: "cells without signal pins", UNATTRIBUTED: "no register reached"})
    grand = {column: sum(row[column] for row in rows.values()) for column in columns}

    lines = []
    lines.append(f"Power by unit from {instances_path}")
    lines.append(f"netlist {netlist_path}, {len(netlist.master)} instances, {len(power)} with power")
    lines.append("attribution: " + ", ".join(f"{method} {count}" for method, count in sorted(attribution.method.items())))
    lines.append(f"clock network: {len(attribution.clock_cells)} cells, {len(attribution.clock_nets)} nets")
    if clock_pins_path:
        lines.append(f"clock pins from {clock_pins_path}, missing for {pins_missing} registers")
    else:
        lines.append("no clock pin table: flip-flop power is all in 'Flops other'")
    lines.append("")
    header = (f"{'Unit':<22} {'Description':<32} {'Total mW':>9} {'Share':>6} {'Clock tree':>10} "
              f"{'Clock pins':>10} {'Flops other':>11} {'Logic':>8} {'Macro/pad':>9} {'Flip-flops':>10}")
    lines.append(header)
    lines.append("-" * len(header))
    for unit in order + sorted(set(rows) - set(order)):
        if unit not in rows:
            continue
        row = rows[unit]
        lines.append(f"{unit:<22} {names.get(unit, ''):<32} {row['total']:>9.3f} {100 * row['total'] / grand['total']:>5.1f}% "
                     f"{row['tree']:>10.3f} {row['pins']:>10.3f} {row['flops']:>11.3f} {row['logic']:>8.3f} "
                     f"{row['other']:>9.3f} {registers[unit]:>10}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<22} {'':<32} {grand['total']:>9.3f} {100.0:>5.1f}% {grand['tree']:>10.3f} {grand['pins']:>10.3f} "
                 f"{grand['flops']:>11.3f} {grand['logic']:>8.3f} {grand['other']:>9.3f} {sum(registers.values()):>10}")

    for unit in detail_units:
        lines.append("")
        lines.append(f"Inside {unit}")
        lines.append(header.replace("Description", "           ").rstrip())
        for (parent, detail), row in sorted(details.items(), key=lambda item: -item[1]["total"]):
            if parent != unit:
                continue
            lines.append(f"{detail:<55} {row['total']:>9.3f} {100 * row['total'] / grand['total']:>5.1f}% "
                         f"{row['tree']:>10.3f} {row['pins']:>10.3f} {row['flops']:>11.3f} {row['logic']:>8.3f} "
                         f"{row['other']:>9.3f} {detail_registers[(unit, detail)]:>10}")

    lines.append("")
    lines.append(f"split in {time.time() - started:.0f} s")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if output_path:
        with open(output_path, "w") as output:
            output.write(report)
        with open(os.path.splitext(output_path)[0] + ".units.tsv", "w") as output:
            output.write("instance\tkind\tunit\n")
            for name in power:
                output.write(f"{name}\t{attribution.kind[name]}\t{attribution.unit.get(name, UNATTRIBUTED)}\n")
    if rows.get(UNATTRIBUTED, {}).get("total", 0.0) > 0.01 * grand["total"]:
        sys.exit("power_by_unit: over 1% of the power is unattributed")


# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

MAIN_CPP = r"""// Generated by scripts/power_by_unit.py: runs the bench and traces the window
#include <cstdlib>
#include <memory>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "TOP");
    const uint64_t from = std::strtoull(std::getenv("WINDOW_FROM_PS"), nullptr, 10);
    const uint64_t to = std::strtoull(std::getenv("WINDOW_TO_PS"), nullptr, 10);
    std::unique_ptr<VerilatedSaifC> saif;
    bool traced = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!saif && !traced && now >= from) {
            saif = std::make_unique<VerilatedSaifC>();
            top->trace(saif.get(), 99);
            saif->open(std::getenv("SAIF_FILE"));
        }
        if (saif) saif->dump(now);
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (saif && next >= to) {
            saif->dump(to);
            saif->close();
            saif.reset();
            traced = true;
        }
        context->time(next);
    }
    top->final();
    if (!traced) {
        VL_PRINTF("POWER WINDOW NOT REACHED\n");
        return 3;
    }
    return 0;
}
"""


def run(command, log, env=None, cwd=ROOT, timeout=7200):
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, cwd=cwd, timeout=timeout)
    seconds = time.time() - started
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-20:]
        print("\n".join(tail))
        sys.exit(f"power_by_unit: {command[0]} failed ({result.returncode}), see {log}")
    return seconds


# Verilator's SAIF writer counts time from 0 and books the time before the
# trace opens as state 0, so the duration and every T0 lose the window start.
def cut_to_window(path, output, from_ps, to_ps):
    text = open(path).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration or int(duration.group(1)) != to_ps:
        sys.exit(f"power_by_unit: {path} does not end at {to_ps} ps")
    text = text.replace(duration.group(0), f"(DURATION {to_ps - from_ps})", 1)
    short = []

    def shift(found):
        value = int(found.group(1)) - from_ps
        if value < 0:
            short.append(found.group(0))
        return f"(T0 {max(value, 0)})"

    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    if short:
        sys.exit(f"power_by_unit: {len(short)} signals of {path} were not traced over the whole window")
    with open(output, "w") as saif:
        saif.write(text)


def estimate(args):
    for path in [args.odb] + args.sdc + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            sys.exit(f"power_by_unit: no input {path}")
    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            sys.exit(f"power_by_unit: {tool} is not on PATH")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    tcl = os.path.join(ROOT, "scripts", "power_estimate.tcl")
    env = dict(os.environ, POWER_ODB=os.path.abspath(args.odb), POWER_OUT=out,
               POWER_SDC=" ".join(os.path.abspath(path) for path in args.sdc),
               POWER_SPEF=os.path.abspath(args.spef) if args.spef else "",
               POWER_LIBS=" ".join(LIBERTY), POWER_ANNOTATED_MIN=str(ANNOTATED_MIN))
    openroad = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", tcl]
    netlist = os.path.join(out, "netlist.v")
    saif = os.path.join(out, "window.saif")
    times = {}

    # Netlist of the database
    if args.reuse and os.path.isfile(netlist):
        times["netlist"] = 0.0
    else:
        times["netlist"] = run(openroad, os.path.join(out, "netlist.log"), dict(env, POWER_STEP="netlist"))

    # Workload on the netlist, traced over the window
    binary = os.path.join(out, "obj", "bench")
    if args.reuse and os.path.isfile(binary) and os.path.getmtime(binary) >= os.path.getmtime(netlist):
        times["build"] = 0.0
    else:
        with open(os.path.join(out, "main.cpp"), "w") as main:
            main.write(MAIN_CPP)
        models = subprocess.run([os.path.join(ROOT, "scripts", "sim_models.sh"), "two-state"], cwd=ROOT, check=True,
                                capture_output=True, text=True, env=dict(os.environ, SIM_DIR=os.path.join(out, "sim"))).stdout.split()
        shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
        times["build"] = run(["verilator", "--cc", "--exe", "--build", "--timing", "-j", str(args.threads), "-DFUNCTIONAL",
                              "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                              "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace-saif", "--trace-underscore",
                              "--top-module", "eolienne_tb", "--prefix", "Vbench", "-Mdir", os.path.join(out, "obj"),
                              "-o", "bench", "+incdir+tb", "tb/eolienne_tb.sv", netlist] + models
                             + [os.path.join(out, "main.cpp")], os.path.join(out, "build.log"))
    simulation_log = os.path.join(out, "workload.log")
    if args.reuse and os.path.isfile(saif) and os.path.getmtime(saif) >= os.path.getmtime(binary):
        times["workload"] = 0.0
    else:
        if os.path.exists(saif):
            os.remove(saif)
        # The bench asks for an exact period, so the SAIF file's times are in ps
        times["workload"] = run([binary, "+verilator+rand+reset+2", "+verilator+seed+1"] + WORKLOAD
                                + [f"+period_ns={CORE_PERIOD_NS}"], simulation_log,
                                dict(os.environ, WINDOW_FROM_PS=str(args.from_ns * 1000), WINDOW_TO_PS=str(args.to_ns * 1000),
                                     SAIF_FILE=saif))
    lines = open(simulation_log).read().splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        sys.exit(f"power_by_unit: the workload did not pass on {netlist}, see {simulation_log}")
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        sys.exit(f"power_by_unit: no activity in {saif}")
    window = os.path.join(out, "window_only.saif")
    cut_to_window(saif, window, args.from_ns * 1000, args.to_ns * 1000)

    # Power in OpenROAD
    times["power"] = run(openroad, os.path.join(out, "power.log"), dict(env, POWER_STEP="power", POWER_SAIF=window))
    for line in open(os.path.join(out, "power.log")):
        if line.startswith(("ANNOTATED", "TOTAL", "GROUP", "PARASITICS")):
            print(line.rstrip())

    split(os.path.join(out, "instances.tsv"), netlist, os.path.join(out, "instances.tsv"),
          os.path.join(out, "units.txt"), args.detail)
    print("times: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("split", help="attribute a per-instance power table to units")
    table.add_argument("instances", help="instances.tsv of sign-off or of the estimate")
    table.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    table.add_argument("--clock-pins", help="table with a clock_pin_w column, from the estimate")
    table.add_argument("--output", help="report file, with a .units.tsv beside it")
    table.add_argument("--detail", nargs="*", default=["u_cpu", "u_datapath"], help="units split one level down")

    run_estimate = commands.add_parser("estimate", help="power of a database with the workload's activity")
    run_estimate.add_argument("--odb", required=True, help="4_cts.odb, or any later database")
    run_estimate.add_argument("--sdc", nargs="+", default=[os.path.join(ROOT, "constraints", "func.sdc")])
    run_estimate.add_argument("--spef", help="extracted parasitics, in place of the placement estimate")
    run_estimate.add_argument("--out", required=True, help="work folder")
    run_estimate.add_argument("--from-ns", type=int, default=FROM_NS)
    run_estimate.add_argument("--to-ns", type=int, default=TO_NS)
    run_estimate.add_argument("--threads", type=int, default=2)
    run_estimate.add_argument("--reuse", action="store_true", help="keep a netlist, build and activity already made")
    run_estimate.add_argument("--detail", nargs="*", default=["u_cpu", "u_datapath"])

    args = parser.parse_args()
    if args.command == "split":
        split(args.instances, args.netlist, args.clock_pins, args.output, args.detail)
    else:
        estimate(args)


if __name__ == "__main__":
    main()
