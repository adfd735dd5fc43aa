#!/bin/bash
# ============================================================================
# scan_shift_sim.sh  Scan shift through both chains of the final netlist
# ============================================================================
set -euo pipefail

# Run from the project root. NETLIST selects another gate netlist and SIM_DIR
# the work folder, both under BUILD_DIR when not given. SCAN_FAULT=cut or
# SCAN_FAULT=swap first breaks a copy of the netlist with
# tests/cases/sim/break_scan_chain.py, and the run must then fail.
build_dir=${BUILD_DIR:-build/eolienne}
netlist=${NETLIST:-$build_dir/6_final.v}
export SIM_DIR=${SIM_DIR:-$build_dir/sim}
work=$SIM_DIR/scan
fault=${SCAN_FAULT:-}
started=$SECONDS
faults=0
mkdir -p "$work"

verdict() {
    echo "SCAN SHIFT SIM $1 in $((SECONDS - started)) s"
}

if [ ! -s "$netlist" ]; then
    echo "FAIL: no netlist $netlist"
    verdict FAIL
    exit 1
fi

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

# Each chain is traced from its scan_in pad to its scan_out pad through scan
# data inputs, buffers, inverters, lockup latches and the gate on test_mode
# in front of each scan output. Every scan register
# must sit on exactly one chain, so a swapped link that closes a loop shows
# up as registers left over.
trace_chains() {
    python3 - "$1" "$2" <<'PYTHON'
import re
import sys
from collections import defaultdict

netlist, folder = sys.argv[1:3]
text = open(netlist).read()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
aliases = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)

def clean(net):
    return net.strip().lstrip("\\")

loads = defaultdict(list)
pins = {}
for master, name, body in instance.findall(text):
    connections = {pin: clean(net) for pin, net in connection.findall(body)}
    pins[clean(name)] = (master, connections)
    for pin, net in connections.items():
        loads[net].append((clean(name), pin))
for target, source in aliases.findall(text):
    loads[clean(source)].append(("assign", clean(target)))

scan_registers = {name for name, (master, connections) in pins.items() if "SCD" in connections}

def successors(net, depth=0):
    """Scan registers and scan outputs reached from a net, with inversion."""
    found = []
    if depth > 40:
        return found
    for name, pin in loads[net]:
        if name == "assign":
            found += successors(pin, depth + 1)
            continue
        master, connections = pins[name]
        if pin == "SCD":
            found.append(("register", name, 0))
        elif pin == "c2p" and connections.get("pad", "").startswith("scan_out"):
            found.append(("output", connections["pad"], 0))
        elif name.startswith("scan_out_gate_") and pin == "A":
            found += successors(connections.get("X"), depth + 1)
        elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
            found += successors(connections.get("X"), depth + 1)
        elif re.match(r"sg13g2_inv", master) and pin == "A":
            found += [(kind, target, inversion ^ 1)
                      for kind, target, inversion in successors(connections.get("Y"), depth + 1)]
        elif re.match(r"sg13g2_dl", master) and pin == "D":
            found += successors(connections.get("Q"), depth + 1)
    return found

visited = set()
for chain in (0, 1):
    start = [connections["p2c"] for master, connections in pins.values()
             if connections.get("pad") == f"scan_in[{chain}]" and "p2c" in connections]
    order = []
    parity = 0
    end = "none"
    net = start[0] if start else None
    while net is not None:
        found = successors(net)
        if len(found) != 1:
            end = "fanout" if found else "open"
            break
        kind, name, inversion = found[0]
        parity ^= inversion
        if kind == "output":
            end = name
            break
        if name in visited:
            end = "loop"
            break
        visited.add(name)
        order.append(name)
        net = pins[name][1].get("Q")
    with open(f"{folder}/chain{chain}.list", "w") as listing:
        listing.writelines(name + "\n" for name in order)
    print(f"chain {chain} {end} {len(order)} {parity}")
print(f"registers {len(scan_registers)} {len(visited)}")
PYTHON
}

# Break a copy of the netlist
if [ -n "$fault" ]; then
    mkdir -p "$work/good"
    trace_chains "$netlist" "$work/good" > "$work/good/chains.txt"
    python3 tests/cases/sim/break_scan_chain.py "$fault" "$netlist" "$work/good" "$work/broken.v"
    netlist=$work/broken.v
fi

if ! trace_chains "$netlist" "$work" > "$work/chains.txt"; then
    echo "FAIL: the chains could not be traced"
    verdict FAIL
    exit 1
fi
cat "$work/chains.txt"

declare -A traced
while read -r word chain end count parity; do
    if [ "$word" = registers ]; then
        total=$chain
        chained=$end
        if [ "$chained" != "$total" ]; then
            echo "FAIL: $((total - chained)) of $total scan registers are on no chain"
            faults=$((faults + 1))
        fi
        continue
    fi
    if [ "$end" != "scan_out[$chain]" ]; then
        echo "FAIL: chain $chain ends $end after $count registers, not at scan_out[$chain]"
        faults=$((faults + 1))
    fi
    traced[$chain]="$count $parity"
done < "$work/chains.txt"

read -r length_0 parity_0 <<< "${traced[0]}"
read -r length_1 parity_1 <<< "${traced[1]}"
difference=$((length_0 - length_1))
if [ "${difference#-}" -gt 1 ]; then
    echo "FAIL: chains of $length_0 and $length_1 registers differ by more than one"
    faults=$((faults + 1))
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# Verilator, with the cells written from Liberty by scripts/sim_models.sh
mapfile -t models < <(scripts/sim_models.sh two-state)
rm -rf "$work/obj"
build_started=$SECONDS
if ! timeout 3600 verilator --binary --timing -j 4 -DFUNCTIONAL --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_sim \
        tests/scan_shift_tb.sv "$netlist" "${models[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: the simulation did not build"
    verdict FAIL
    exit 1
fi
echo "Built in $((SECONDS - build_started)) s"

# Scan registers are started from random values. The bench searches delays up
# to the register count of the netlist.
longest=$((total + 64))
timeout 600 "$work/obj/scan_shift_sim" +verilator+rand+reset+2 +longest=$longest \
    > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"

if ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
    echo "FAIL: the shift simulation did not pass"
    faults=$((faults + 1))
fi
for chain in 0 1; do
    read -r length parity <<< "${traced[$chain]}"
    if ! grep -q "^CHAIN $chain LENGTH $length INVERT $parity\$" "$work/sim.log"; then
        echo "FAIL: chain $chain did not shift through the $length registers traced"
        faults=$((faults + 1))
    fi
done

# Every scan register must be seen in the shift too
shifted=$(awk '/^CHAIN [01] LENGTH [0-9]/ {sum += $4} END {print sum + 0}' "$work/sim.log")
if [ "$shifted" != "$total" ]; then
    echo "FAIL: the chains shift through $shifted of $total scan registers"
    faults=$((faults + 1))
fi

if [ "$faults" -eq 0 ]; then
    verdict PASS
else
    verdict FAIL
    exit 1
fi
