#!/bin/bash
# ============================================================================
# scan_capture_sim.sh  Scan capture of the final netlist against synthesis
# ============================================================================
set -euo pipefail

# Run from the project root. NETLIST, SYNTH_NETLIST and DATABASE select the
# final netlist, the synthesized netlist and the final database, and SIM_DIR
# the work folder, all under BUILD_DIR when not given. PATTERNS (32) and SEED
# (1) set the capture patterns. CAPTURE_FAULT=hop, gate or sram first breaks
# a copy of the final netlist with tests/cases/sim/capture_fault.py, and the
# run must then fail.
build_dir=${BUILD_DIR:-build/eolienne}
netlist=${NETLIST:-$build_dir/6_final.v}
synth_netlist=${SYNTH_NETLIST:-$build_dir/1_synth.v}
database=${DATABASE:-$build_dir/6_final.odb}
export SIM_DIR=${SIM_DIR:-$build_dir/sim}
work=$SIM_DIR/capture
fault=${CAPTURE_FAULT:-}
patterns=${PATTERNS:-32}
seed=${SEED:-1}
started=$SECONDS
mkdir -p "$work"

verdict() {
    echo "SCAN CAPTURE SIM $1 in $((SECONDS - started)) s"
}

for input in "$netlist" "$synth_netlist" "$database"; do
    if [ ! -s "$input" ]; then
        echo "FAIL: no $input"
        verdict FAIL
        exit 1
    fi
done

if [ "$patterns" -lt 16 ]; then
    echo "FAIL: $patterns patterns, fewer than 16"
    verdict FAIL
    exit 1
fi

# ----------------------------------------------------------------------------
# Chain order and netlists
# ----------------------------------------------------------------------------

# The order comes from the database, so a netlist whose chains differ from
# the layout's fails the comparison.
if ! CHECK_DATABASE=$database SCAN_ORDER=$work/scan_order.txt \
        openroad -no_init -no_splash -exit -threads 1 scripts/scan_chain_order.tcl \
        > "$work/scan_order.log" 2>&1; then
    tail -20 "$work/scan_order.log"
    echo "FAIL: the chain order could not be read from $database"
    verdict FAIL
    exit 1
fi
grep -E '^(scan_registers|chain) ' "$work/scan_order.txt"

if [ -n "$fault" ]; then
    if ! python3 tests/cases/sim/capture_fault.py "$fault" "$netlist" "$work/scan_order.txt" "$work/faulty.v"; then
        echo "FAIL: no faulty copy of $netlist"
        verdict FAIL
        exit 1
    fi
    netlist=$work/faulty.v
fi

# ----------------------------------------------------------------------------
# Reference netlist and bench probes
# ----------------------------------------------------------------------------

# The synthesized netlist gets scan registers and chains in the database's
# order, so both netlists load and unload the same stream and the
# synthesized chains shift out its next state. With scan_en low each of
# these registers takes its data input as the plain register did.
mapfile -t models < <(scripts/sim_models.sh two-state)
if ! python3 - "$netlist" "$synth_netlist" "$work/scan_order.txt" "$work/reference.v" \
        "$work/capture_probes.svh" "$work/capture_names.txt" "${models[@]}" <<'PYTHON'
import re
import sys

final_file, synth_file, order_file, reference_file, probes_file, names_file, *model_files = sys.argv[1:]
sys.setrecursionlimit(20000)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ALIAS = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
REGISTER = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[lh]")
UNNAMED = re.compile(r"_\d+_|net\d+")


def clean(net):
    return net.strip().lstrip("\\")


def path(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


class Netlist:
    def __init__(self, file_name):
        self.text = open(file_name).read()
        self.cells = {}
        self.spans = {}
        self.macros = {}
        self.drivers = {}
        self.roots = {}
        for found in INSTANCE.finditer(self.text):
            master, name, body = found.groups()
            name = clean(name)
            if master.startswith("RM_"):
                self.macros[name] = master
            elif master.startswith(("sg13g2_", "bondpad")):
                pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
                self.cells[name] = (master, pins)
                self.spans[name] = (found.span(1), found.span(3))
                for pin in OUTPUTS & pins.keys():
                    self.drivers[pins[pin]] = (name, pin)
        for target, source in ALIAS.findall(self.text):
            self.drivers[clean(target)] = ("assign", clean(source))
        self.registers = {name for name, (master, pins) in self.cells.items() if REGISTER.match(master)}
        self.latches = {name for name, (master, pins) in self.cells.items() if LATCH.match(master)}
        self.by_output = {self.cells[name][1].get("Q", ""): name for name in self.registers}

    def clock_roots(self, net):
        """Ports that reach a net through buffers, inverters, gates and muxes."""
        if net not in self.roots:
            driver = self.drivers.get(net)
            if driver is None:
                roots = {net}
            elif driver[0] == "assign":
                roots = self.clock_roots(driver[1])
            else:
                master, pins = self.cells[driver[0]]
                if master.startswith("sg13g2_IOPad"):
                    roots = {pins["pad"]}
                elif re.match(r"sg13g2_(buf|dlygate|inv)", master):
                    roots = self.clock_roots(pins["A"])
                elif re.match(r"sg13g2_s?lgcp", master):
                    roots = self.clock_roots(pins["CLK"])
                elif master.startswith("sg13g2_mux2"):
                    roots = self.clock_roots(pins["A0"]) | self.clock_roots(pins["A1"])
                else:
                    roots = {f"{driver[0]}/{driver[1]}"}
            self.roots[net] = roots
        return self.roots[net]

    def constant(self, net):
        if net in ("1'b0", "1'b1"):
            return net[-1]
        driver = self.drivers.get(net)
        if driver and driver[1] in ("L_LO", "L_HI"):
            return "0" if driver[1] == "L_LO" else "1"
        return None

    def pad(self, port):
        """Pad instance on a chip port."""
        for name, (master, pins) in self.cells.items():
            if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
                return name
        problems.append(f"no pad on {port}")
        return None


problems = []
final = Netlist(final_file)
synthesized = Netlist(synth_file)

# ----------------------------------------------------------------------------
# Chains from the database
# ----------------------------------------------------------------------------

chains = {0: [], 1: []}
ends = {}
lockups = set()
database_registers = 0
for line in open(order_file):
    fields = line.split()
    if fields[0] == "register":
        chains[int(fields[1])].append((fields[3], int(fields[4])))
    elif fields[0] == "chain":
        ends[int(fields[1])] = fields[2:]
    elif fields[0] == "lockup":
        lockups.add(fields[1])
    elif fields[0] == "scan_registers":
        database_registers = int(fields[1])

for chain in (0, 1):
    scan_in, scan_out, end, length, parity = ends.get(chain, ("", "", "none", 0, 0))
    if end != scan_out:
        problems.append(f"chain {chain} ends at {end} after {length} registers in the database")
on_chain = {name: (chain, position) for chain in (0, 1) for position, (name, parity) in enumerate(chains[chain])}
if len(on_chain) != database_registers:
    problems.append(f"{database_registers - len(on_chain)} of {database_registers} scan registers of the database are on no chain")

absent = [name for name in on_chain if name not in final.registers]
if absent:
    problems.append(f"{len(absent)} chain registers of the database are not in the netlist, first {absent[0]}")
off_chain = sorted(name for name in final.registers if "SCD" in final.cells[name][1] and name not in on_chain)
if off_chain:
    problems.append(f"{len(off_chain)} scan registers of the netlist are on no chain, first {off_chain[0]}")

# ----------------------------------------------------------------------------
# Registers of the final netlist in the synthesized one
# ----------------------------------------------------------------------------

def counterpart(name):
    if name in synthesized.registers:
        return name, "name"
    output = final.cells[name][1].get("Q", "")
    if output and not UNNAMED.fullmatch(output) and output in synthesized.by_output:
        return synthesized.by_output[output], "net"
    return None, None


mapping = {}
spares = {}
counts = {"name": 0, "net": 0}
unmapped = []
for name in on_chain:
    if name not in final.registers:
        continue
    match, how = counterpart(name)
    tied = final.constant(final.cells[name][1].get("D", ""))
    if match:
        mapping[name] = match
        counts[how] += 1
    elif name.startswith("spare_") and tied is not None:
        spares[name] = tied
    else:
        unmapped.append(name)

# Registers off the chains must be the TAP's, clocked from tck alone.
taps = {}
for name in sorted(final.registers - on_chain.keys() - set(off_chain)):
    roots = final.clock_roots(final.cells[name][1]["CLK"])
    match, how = counterpart(name)
    if roots != {"tck"}:
        problems.append(f"register {name} is off the chains and clocked from {' '.join(sorted(roots))}, not tck")
    elif match:
        taps[name] = match
    else:
        unmapped.append(name)
if unmapped:
    problems.append(f"{len(unmapped)} registers of the final netlist have no synthesized counterpart, first {unmapped[0]}")

used = list(mapping.values()) + list(taps.values())
if len(set(used)) != len(used):
    problems.append("two final registers map to one synthesized register")
leftover = sorted(synthesized.registers - set(used))
if leftover:
    problems.append(f"{len(leftover)} synthesized registers have no counterpart, first {leftover[0]}")

for netlist, label in ((final, "final"), (synthesized, "synthesized")):
    for name in sorted(netlist.registers):
        master, pins = netlist.cells[name]
        if pins.get("Q_N"):
            problems.append(f"{label} register {name} ({master}) drives Q_N, which the bench does not load")
for name in mapping.values():
    master, pins = synthesized.cells[name]
    if "SCD" in pins or not pins.get("Q"):
        problems.append(f"synthesized register {name} ({master}) cannot join a chain")
if synthesized.latches:
    problems.append(f"{len(synthesized.latches)} latches in the synthesized netlist, first {sorted(synthesized.latches)[0]}")
stray = sorted(final.latches - lockups)
if stray:
    problems.append(f"{len(stray)} latches of the final netlist are not lockups of a chain, first {stray[0]}")

# ----------------------------------------------------------------------------
# Clocks in test mode
# ----------------------------------------------------------------------------

# Every chain register takes clk, directly, through clock gates or through
# the sample clock mux. The simulation then checks the edge on each clock net.
muxed = {"final": 0, "synthesized": 0}
for name, match in mapping.items():
    for label, netlist, cell in (("final", final, name), ("synthesized", synthesized, match)):
        roots = netlist.clock_roots(netlist.cells[cell][1]["CLK"])
        if "clk" not in roots or not roots <= {"clk", "fe_clk"}:
            problems.append(f"{label} register {cell} is clocked from {' '.join(sorted(roots))}")
        elif "fe_clk" in roots:
            muxed[label] += 1
for name, match in taps.items():
    roots = synthesized.clock_roots(synthesized.cells[match][1]["CLK"])
    if roots != {"tck"}:
        problems.append(f"synthesized TAP register {match} is clocked from {' '.join(sorted(roots))}")

# ----------------------------------------------------------------------------
# SRAM ports from the kit's models
# ----------------------------------------------------------------------------

ports = {}
cell_models = set()
for model in model_files:
    text = open(model).read()
    cell_models |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for module, body in re.findall(r"^\s*module\s+(RM_\w+)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
        declarations = re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M)
        ports[module] = [(direction, name, int(high or 0) - int(low or 0) + 1)
                         for direction, high, low, name in declarations]

if final.macros != synthesized.macros:
    problems.append("the two netlists hold different SRAMs")
memory_outputs = []
memory_pins = []
for macro, master in sorted(final.macros.items()):
    if master not in ports:
        problems.append(f"no model of {master}")
        continue
    for direction, pin, width in ports[master]:
        (memory_outputs if direction == "output" else memory_pins).append((macro, pin, width))

# ----------------------------------------------------------------------------
# Chains in a copy of the synthesized netlist
# ----------------------------------------------------------------------------

edits = []
wires = []
cells = []


def net_of(port, pin):
    name = synthesized.pad(port)
    return synthesized.cells[name][1].get(pin) if name else None


def inverted(net):
    index = len(wires)
    wires.append(f"capture_inverted_{index}")
    cells.append(f"sg13g2_inv_1 capture_inverter_{index} (.A({path(net)}), .Y({wires[-1]}));")
    return wires[-1]


scan_enable = net_of("scan_en", "p2c")
clock = net_of("clk", "p2c")
for chain in (0, 1):
    scan_in, scan_out, end, length, total_parity = ends[chain]
    previous = net_of(scan_in, "p2c")
    previous_parity = 0
    for name, parity in chains[chain]:
        link = inverted(previous) if parity != previous_parity else previous
        scan_pins = f"\n    .SCD({path(link)}),\n    .SCE({path(scan_enable)}),"
        if name in mapping:
            match = mapping[name]
            master, pins = synthesized.cells[match]
            scan_master = master.replace("sg13g2_df", "sg13g2_sdf")
            if scan_master not in cell_models:
                problems.append(f"no scan register {scan_master} for {match}")
            (master_start, master_end), (body_start, body_end) = synthesized.spans[match]
            edits += [(master_start, master_end, scan_master), (body_start, body_start, scan_pins)]
            previous = pins["Q"]
        else:
            wires.append(f"capture_spare_{len(wires)}")
            cells.append(f"sg13g2_sdfrbpq_1 {path('capture_' + name)} (.CLK({path(clock)}), "
                         f".D(1'b{spares[name]}), .RESET_B(1'b1), .Q({wires[-1]}),{scan_pins.rstrip(',')});")
            previous = wires[-1]
        previous_parity = parity
    link = inverted(previous) if int(total_parity) != previous_parity else previous
    pad = synthesized.pad(scan_out)
    if pad:
        (master_start, master_end), (body_start, body_end) = synthesized.spans[pad]
        output = re.compile(r"\.c2p\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)").search(synthesized.text, body_start, body_end)
        edits.append((*output.span(1), path(link)))

for problem in problems:
    print(f"FAIL: {problem}")
if problems:
    sys.exit(1)

text = synthesized.text
top = re.compile(r"^module\s+eolienne\s*\(", re.M).search(text)
first_wire = re.compile(r"^\s*wire\s", re.M).search(text)
last = text.rindex("endmodule")
edits += [
    (*top.span(), "module eolienne_reference("),
    (first_wire.start(), first_wire.start(), "".join(f"  wire {wire};\n" for wire in wires)),
    (last, last, "".join(f"  {cell}\n" for cell in cells)),
]
pieces = []
position = 0
for start, end, new in sorted(edits):
    pieces += [text[position:start], new]
    position = end
pieces.append(text[position:])
open(reference_file, "w").write("".join(pieces))

# ----------------------------------------------------------------------------
# Bench include and register names
# ----------------------------------------------------------------------------

# One register stands for each clock net in the edge check.
final_clocks = {}
for name in on_chain:
    final_clocks.setdefault(final.cells[name][1]["CLK"], name)
synthesized_clocks = {}
for match in mapping.values():
    synthesized_clocks.setdefault(synthesized.cells[match][1]["CLK"], match)

lines = [
    f"localparam int LENGTH_0 = {len(chains[0])};",
    f"localparam int LENGTH_1 = {len(chains[1])};",
    f"localparam int REGISTERS = {len(mapping) + len(spares)};",
    f"localparam int BY_NAME = {counts['name']};",
    f"localparam int BY_NET = {counts['net']};",
    f"localparam int SPARES = {len(spares)};",
    f"localparam int TAP_REGISTERS = {len(taps)};",
    f"localparam int FINAL_CLOCKS = {len(final_clocks)};",
    f"localparam int SYNTHESIZED_CLOCKS = {len(synthesized_clocks)};",
    f"localparam int MEMORIES = {len(final.macros)};",
    f"localparam int MEMORY_OUTPUTS = {len(memory_outputs)};",
    f"localparam int MEMORY_PINS = {len(memory_pins)};",
    f"localparam int MEMORY_BITS = {sum(width for macro, pin, width in memory_pins)};",
    "",
    "task automatic copy_tap;",
]
lines += [f"  reference.{path(match)}.IQ <= dut.{path(name)}.IQ;" for name, match in taps.items()]
lines += ["endtask", "", "task automatic sample_clocks(input int phase);"]
lines += [f"  final_clock[phase][{index}] = dut.{path(name)}.CLK;"
          for index, name in enumerate(final_clocks.values())]
lines += [f"  synthesized_clock[phase][{index}] = reference.{path(name)}.CLK;"
          for index, name in enumerate(synthesized_clocks.values())]
lines += ["endtask", "", "task automatic sample_memory_pins;"]
for index, (macro, pin, width) in enumerate(memory_pins):
    lines.append(f"  final_pin[{index}] = 64'(dut.{path(macro)}.{pin});")
    lines.append(f"  synthesized_pin[{index}] = 64'(reference.{path(macro)}.{pin});")
lines += ["endtask", "", "task automatic force_memories;"]
for index, (macro, pin, width) in enumerate(memory_outputs):
    for top in ("dut", "reference"):
        lines.append(f"  force {top}.{path(macro)}.{pin} = memory_word[{index}][{width - 1}:0];")
lines += ["endtask", "", "task automatic release_memories;"]
for macro, pin, width in memory_outputs:
    for top in ("dut", "reference"):
        lines.append(f"  release {top}.{path(macro)}.{pin};")
lines.append("endtask")
open(probes_file, "w").write("\n".join(lines) + "\n")

# Names and link inversions for the bench, four fields a line
with open(names_file, "w") as names:
    for chain in (0, 1):
        names.write(f"chain {chain} {ends[chain][4]} {ends[chain][1]}\n")
        for position, (name, parity) in enumerate(chains[chain]):
            names.write(f"{'inverted' if parity else 'register'} {chain} {position} {name}\n")
    for side, clocks in enumerate((final_clocks, synthesized_clocks)):
        for index, net in enumerate(clocks):
            names.write(f"clock {side} {index} {net}\n")
    for index, (macro, pin, width) in enumerate(memory_pins):
        names.write(f"pin {index} {width} {macro}/{pin}\n")

print(f"Registers: {len(mapping) + len(spares)} on the chains, {counts['name']} matched by name, "
      f"{counts['net']} by output net, {len(spares)} spare, and {len(taps)} TAP registers off the chains")
print(f"Registers behind the sample clock mux: {muxed['final']} final, {muxed['synthesized']} synthesized")
print(f"Clock nets checked for the capture edge: {len(final_clocks)} final, {len(synthesized_clocks)} synthesized")
print(f"SRAMs: {len(final.macros)}, {len(memory_outputs)} data outputs forced, "
      f"{len(memory_pins)} input pins ({sum(width for macro, pin, width in memory_pins)} bits) compared")
PYTHON
then
    echo "FAIL: the registers of the two netlists could not be matched"
    verdict FAIL
    exit 1
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Verilator, with the cells written from Liberty by scripts/sim_models.sh
rm -rf "$work/obj"
build_started=$SECONDS
if ! timeout 3600 verilator --binary --timing -j 3 -DFUNCTIONAL --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_capture_tb -Mdir "$work/obj" -o scan_capture_sim -I"$work" \
        tests/scan_capture_tb.sv "$netlist" "$work/reference.v" "${models[@]}" \
        > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: the simulation did not build"
    verdict FAIL
    exit 1
fi
echo "Built in $((SECONDS - build_started)) s"

timeout 1800 "$work/obj/scan_capture_sim" +verilator+rand+reset+2 +patterns="$patterns" +seed="$seed" \
    +names="$work/capture_names.txt" \
    > "$work/sim.log" 2>&1 || true
grep -v '^- ' "$work/sim.log" || true

if grep -q "^SCAN CAPTURE PASS" "$work/sim.log"; then
    verdict PASS
else
    verdict FAIL
    exit 1
fi
