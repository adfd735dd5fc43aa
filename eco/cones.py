#!/usr/bin/env python3
# ============================================================================
# cones.py  Changed register cones between two synthesized netlists
# ============================================================================
"""Compare two netlists of the same top, written by Yosys as JSON, and list
the logic that the newer one changes.

Every register, latch, clock gate, memory and pad is a boundary cell and
keeps its instance name from one synthesis to the next. The function at each
input pin of a boundary cell, and at each output port, is hashed through the
combinational cells that feed it, with buffers taken as wires. A pin whose
hash differs, or a boundary cell that only the new netlist holds, is a
change. The combinational cone behind each changed pin is written out as Tcl
data for the database edit (eco/edit.tcl), with its leaves named by the
boundary cell and pin that drive them, so that the edit finds every leaf in
the database by its register's name.

usage: cones.py OLD.json NEW.json TOP OUT.tcl REPORT.txt PROOF_DIR
"""

import json
import os
import re
import subprocess
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

BOUNDARY = re.compile(r"^(sg13g2_(s?df|dl[hl]|s?lgcp|IOPad|sighold)|RM_)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_PINS = {"CLK", "GATE_N"}


def tcl_word(text):
    """One Tcl word, braced, for names that hold brackets and dollars."""
    return "{" + text + "}"


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise SystemExit(f"cones.py: cell {name} ({cell['type']}) has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)
        self.memo = {}
        self.alias = {}

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name]["type"]))

    def source(self, bit):
        """The driver of a bit, with buffers passed through."""
        while True:
            if bit in ("0", "1", "x", "z"):
                return ("const", bit)
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] == "port":
                return driver
            name = driver[1]
            cell = self.cells[name]
            if BUFFER.match(cell["type"]):
                (bit,) = cell["connections"]["A"]
                continue
            return driver

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return sorted((pin, bits[0]) for pin, bits in cell["connections"].items()
                      if directions[pin] == "input" and len(bits) == 1)

    def signature(self, bit):
        """A hash of the function at a bit, in terms of boundary cells."""
        stack = [bit]
        while stack:
            current = stack[-1]
            driver = self.source(current)
            key = driver
            if key in self.memo:
                stack.pop()
                continue
            if driver[0] != "cell" or self.is_boundary(driver[1]):
                if driver[0] == "cell":
                    self.memo[key] = hash(("leaf", self.alias.get(driver[1], driver[1]), driver[2]))
                elif driver[0] == "const":
                    self.memo[key] = hash(("const", driver[1]))
                elif driver[0] == "port":
                    self.memo[key] = hash(("port", driver[1], driver[2]))
                else:
                    self.memo[key] = hash(("undriven", current))
                stack.pop()
                continue
            pending = [b for _, b in self.inputs(driver[1]) if self.source(b) not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            cell = self.cells[driver[1]]
            self.memo[key] = hash((cell["type"], driver[2],
                                   tuple((pin, self.memo[self.source(b)]) for pin, b in self.inputs(driver[1]))))
            stack.pop()
        return self.memo[self.source(bit)]


def write_cut(netlist, path, module, names, outputs, declared=(), prefix="n"):
    """The netlist's combinational logic alone, as a module whose inputs are
    the boundary cells' outputs and the top's input ports, and whose outputs
    are the given boundary cell pins, each named by its key in names."""
    used = set()
    lines = []
    wires = set()

    def leaf_key(driver):
        if driver[0] == "port":
            return ("port", driver[1], driver[2])
        return ("leaf", netlist.alias.get(driver[1], driver[1]), driver[2])

    def net(bit):
        if bit in ("0", "1"):
            return "1'b" + bit
        if bit in ("x", "z"):
            return "1'b0"
        driver = netlist.driver.get(bit)
        if driver is None:
            return "1'b0"
        if driver[0] == "port" or netlist.is_boundary(driver[1]):
            key = leaf_key(driver)
            index = names.setdefault(key, len(names))
            used.add(index)
            return f"l{index}"
        wires.add(bit)
        return f"{prefix}{bit}"

    body = []
    for name, cell in netlist.cells.items():
        if netlist.is_boundary(name):
            continue
        pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        body.append(f"  {cell['type']} {prefix}c{len(body)} ({pins});")
    assigns = []
    for key, bit in outputs:
        index = names.setdefault(key, len(names))
        assigns.append(f"  assign o{index} = {net(bit)};")
    ports = [f"input l{index}" for index in sorted(used | set(declared))] + [f"output o{names[key]}" for key, _ in outputs]
    lines.append(f"module {module} (" + ", ".join(p.split()[1] for p in ports) + ");")
    lines.extend("  " + p + ";" for p in ports)
    lines.extend(f"  wire {prefix}{bit};" for bit in sorted(wires))
    lines.extend(body)
    lines.extend(assigns)
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return used


def read_aag(path):
    """An ASCII AIGER file: inputs, outputs and AND gates by literal"""
    with open(path) as handle:
        header = handle.readline().split()
        _, _, inputs, latches, outputs, gates = header[:6]
        if int(latches):
            raise SystemExit(f"cones.py: {path} holds latches")
        input_literals = [int(handle.readline()) for _ in range(int(inputs))]
        output_literals = [int(handle.readline()) for _ in range(int(outputs))]
        and_gates = [tuple(map(int, handle.readline().split())) for _ in range(int(gates))]
    return input_literals, output_literals, and_gates


def write_aig(path, aig, keep):
    """A binary AIGER file with the kept outputs, for ABC"""
    input_literals, output_literals, and_gates = aig
    count = len(input_literals)
    if input_literals != [2 * (index + 1) for index in range(count)]:
        raise SystemExit("cones.py: AIG inputs are not in AIGER order")
    body = bytearray()
    for position, (out, left, right) in enumerate(and_gates):
        if out != 2 * (count + position + 1):
            raise SystemExit("cones.py: AIG gates are not in AIGER order")
        high, low = max(left, right), min(left, right)
        for delta in (out - high, high - low):
            while delta >= 0x80:
                body.append((delta & 0x7F) | 0x80)
                delta >>= 7
            body.append(delta)
    kept = [output_literals[index] for index in keep]
    with open(path, "wb") as handle:
        handle.write(f"aig {count + len(and_gates)} {count} 0 {len(kept)} {len(and_gates)}\n".encode())
        handle.write("".join(f"{literal}\n" for literal in kept).encode())
        handle.write(bytes(body))


def simulate(aig, patterns, width):
    """Output values of an AIG for the given input words"""
    input_literals, output_literals, and_gates = aig
    mask = (1 << width) - 1
    value = {0: 0}
    for literal, word in zip(input_literals, patterns):
        value[literal // 2] = word
    for out, left, right in and_gates:
        a = value[left >> 1] ^ (mask if left & 1 else 0)
        b = value[right >> 1] ^ (mask if right & 1 else 0)
        value[out >> 1] = a & b
    return [value[literal >> 1] ^ (mask if literal & 1 else 0) for literal in output_literals]


def prove(old, new, suspects, proof_dir):
    """The suspects whose function differs. Random simulation of both
    netlists' combinational logic finds most differences; ABC's equivalence
    check then proves the rest equal, and each output that it shows to
    differ is set aside and the check repeated."""
    if not suspects:
        return []
    os.makedirs(proof_dir, exist_ok=True)
    names = {}
    outputs_old = [(("pin", old_name, pin), old_bit) for old_name, _, pin, _, old_bit in suspects]
    outputs_new = [(("pin", old_name, pin), bit) for old_name, _, pin, bit, _ in suspects]
    aigs = []
    used = write_cut(old, os.devnull, "cut", names, outputs_old, prefix="gold_")
    used |= write_cut(new, os.devnull, "cut", names, outputs_new, prefix="gate_")
    running = []
    for side, netlist, outputs in (("gold", old, outputs_old), ("gate", new, outputs_new)):
        verilog = os.path.join(proof_dir, f"{side}.v")
        write_cut(netlist, verilog, "cut", names, outputs, used, prefix=f"{side}_")
        script = (f"read_liberty -ignore_miss_func {LIBERTY}; read_verilog {verilog}; hierarchy -top cut; "
                  f"flatten; opt_clean -purge; techmap; aigmap; opt_clean; "
                  f"write_aiger -ascii -map {proof_dir}/{side}.map {proof_dir}/{side}.aag")
        log = open(os.path.join(proof_dir, f"{side}.log"), "w")
        running.append((subprocess.Popen(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                         env=dict(os.environ, TMPDIR="/tmp")), log, side))
    for process, log, side in running:
        process.wait()
        log.close()
        if process.returncode:
            raise SystemExit(f"cones.py: the AIG of the {side} netlist failed, see {proof_dir}/{side}.log")

    # Both sides must list the same ports in the same order.
    orders = []
    for side in ("gold", "gate"):
        ports = {"input": {}, "output": {}}
        with open(os.path.join(proof_dir, f"{side}.map")) as handle:
            for line in handle:
                kind, index, _, name = line.split()
                ports[kind][int(index)] = name
        orders.append(ports)
        aigs.append(read_aag(os.path.join(proof_dir, f"{side}.aag")))
    if orders[0] != orders[1]:
        raise SystemExit("cones.py: the two AIGs list their ports differently")
    output_names = [orders[0]["output"][index] for index in range(len(orders[0]["output"]))]

    import random
    generator = random.Random(1)
    width = 4096
    patterns = [generator.getrandbits(width) for _ in aigs[0][0]]
    gold_values = simulate(aigs[0], patterns, width)
    gate_values = simulate(aigs[1], patterns, width)
    differ = {index for index in range(len(output_names)) if gold_values[index] != gate_values[index]}
    simulated = len(differ)

    for _ in range(200):
        keep = [index for index in range(len(output_names)) if index not in differ]
        if not keep:
            break
        write_aig(os.path.join(proof_dir, "gold_kept.aig"), aigs[0], keep)
        write_aig(os.path.join(proof_dir, "gate_kept.aig"), aigs[1], keep)
        result = subprocess.run(["yosys-abc", "-c", f"cec -n -T 600 {proof_dir}/gold_kept.aig {proof_dir}/gate_kept.aig"],
                                capture_output=True, text=True)
        text = result.stdout
        with open(os.path.join(proof_dir, "cec.log"), "a") as handle:
            handle.write(text[-2000:])
        if "Networks are equivalent" in text:
            break
        failed = re.search(r"Verification failed for at least \d+ outputs:\s+po(\d+)", text)
        if not failed:
            raise SystemExit(f"cones.py: the equivalence check decided nothing, see {proof_dir}/cec.log")
        differ.add(keep[int(failed.group(1))])
    else:
        raise SystemExit("cones.py: the equivalence check did not converge")

    indices = {f"o{names[key]}": position for position, key in
               enumerate(key for key, _ in outputs_old)}
    changed_keys = set()
    for index in differ:
        changed_keys.add(output_names[index])
    changed = [suspect for position, suspect in enumerate(suspects)
               if f"o{names[('pin', suspect[0], suspect[2])]}" in changed_keys]
    print(f"cones.py: {len(suspects)} pins differ in structure, {len(changed)} in function "
          f"({simulated} by simulation, {len(changed) - simulated} more by the equivalence check)")
    return changed


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    old_path, new_path, top, out_path, report_path, proof_dir = sys.argv[1:]
    old = Netlist(old_path, top)
    new = Netlist(new_path, top)

    # Synthesis merges equal registers and numbers unnamed ones, and the name
    # that a merged group keeps can differ from one run to the next. A
    # boundary cell that only one netlist names is taken as the other's when
    # the names on its output nets agree, or else its type and the function
    # at every input pin.
    old_boundary = {name for name in old.cells if old.is_boundary(name)}
    new_boundary = {name for name in new.cells if new.is_boundary(name)}
    only_old = old_boundary - new_boundary
    only_new = new_boundary - old_boundary

    def output_names(netlist, name):
        cell = netlist.cells[name]
        names = []
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                found = netlist.bit_names.get(bits[0], [])
                public = [name for name in found if not name.startswith("_")]
                names.append((pin, tuple(sorted(public or found))))
        return (cell["type"], tuple(names))

    for netlist in (old, new):
        netlist.bit_names = {}
        for net_name, net in netlist.module["netnames"].items():
            if not net_name.startswith("$"):
                for bit in net["bits"]:
                    netlist.bit_names.setdefault(bit, []).append(net_name)
    old_by_output = {}
    for name in only_old:
        old_by_output.setdefault(output_names(old, name), []).append(name)
    for name in sorted(only_new):
        key = output_names(new, name)
        if all(names for _, names in key[1]) and len(old_by_output.get(key, [])) == 1:
            new.alias[name] = old_by_output[key][0]

    for _ in range(8):
        def keys(netlist, names):
            found = {}
            for name in names:
                key = (netlist.cells[name]["type"],
                       tuple((pin, netlist.signature(bit)) for pin, bit in netlist.inputs(name)))
                found.setdefault(key, []).append(name)
            return found
        old_keys = keys(old, only_old - set(new.alias.values()))
        new_keys = keys(new, only_new - set(new.alias))
        matched = 0
        for key, names in new_keys.items():
            if len(names) == 1 and len(old_keys.get(key, [])) == 1:
                new.alias[names[0]] = old_keys[key][0]
                matched += 1
        new.memo = {}
        if not matched:
            break

    # Pins of boundary cells in both netlists whose cones differ in
    # structure go to a proof, which keeps those whose function differs.
    new_cells = []
    suspects = []
    for name in sorted(new.cells):
        if not new.is_boundary(name):
            continue
        old_name = new.alias.get(name, name)
        if old_name not in old_boundary:
            new_cells.append(name)
            continue
        if old.cells[old_name]["type"] != new.cells[name]["type"]:
            raise SystemExit(f"cones.py: {name} changed type, which the edit does not handle")
        for pin, bit in new.inputs(name):
            if pin in CLOCK_PINS:
                continue
            old_bits = old.cells[old_name]["connections"].get(pin)
            if old_bits is None or old.signature(old_bits[0]) != new.signature(bit):
                suspects.append((old_name, name, pin, bit, old_bits[0]))
    gone = sorted(only_old - set(new.alias.values()))
    if gone:
        raise SystemExit("cones.py: boundary cells only in the old netlist: " + ", ".join(gone))
    changed_pins = [(name, pin, bit) for _, name, pin, bit, _ in
                    prove(old, new, suspects, proof_dir)]
    changed_ports = []
    for name, port in new.ports.items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            if old.signature(old.ports[name]["bits"][index]) != new.signature(bit):
                # Output ports are driven by pads, which are boundary cells.
                changed_ports.append((name, index))
    if changed_ports:
        raise SystemExit("cones.py: output ports change, which the edit does not handle: "
                         + ", ".join(f"{name}[{index}]" for name, index in changed_ports))

    # The cones behind the changed pins and the new cells' data pins
    roots = [(name, pin, bit) for name, pin, bit in changed_pins]
    for name in new_cells:
        for pin, bit in new.inputs(name):
            if pin not in CLOCK_PINS and pin not in ("RESET_B", "SET_B"):
                roots.append((name, pin, bit))

    nets = {}
    leaves = {}

    def net_of(bit):
        driver = new.source(bit)
        if driver[0] == "const":
            return f"const {driver[1]}"
        if driver[0] == "port":
            raise SystemExit(f"cones.py: a cone reaches port {driver[1]}, which only a pad may read")
        if driver[0] == "undriven":
            raise SystemExit(f"cones.py: a cone reaches an undriven bit {bit}")
        if new.is_boundary(driver[1]):
            name = new.alias.get(driver[1], driver[1])
            leaves[(name, driver[2])] = True
            return "leaf " + tcl_word(name) + " " + driver[2]
        return "net " + str(nets.setdefault(driver[1] + "/" + driver[2], len(nets)))

    cone_cells = {}
    queue = []
    for name, pin, bit in roots:
        driver = new.source(bit)
        if driver[0] == "cell" and not new.is_boundary(driver[1]):
            queue.append(driver[1])
    while queue:
        name = queue.pop()
        if name in cone_cells:
            continue
        cone_cells[name] = True
        for _, bit in new.inputs(name):
            driver = new.source(bit)
            if driver[0] == "cell" and not new.is_boundary(driver[1]):
                queue.append(driver[1])

    # Reset pins of the new cells: the existing boundary pins whose function
    # is the same, so that the edit joins the nearest of them.
    by_signature = {}
    for name in sorted(new.cells):
        if name in old_boundary and new.is_boundary(name) and name not in new.alias:
            for pin, bit in new.inputs(name):
                if pin in ("RESET_B", "SET_B"):
                    by_signature.setdefault(new.signature(bit), []).append((name, pin))

    lines = ["# Generated by eco/cones.py from the two synthesized netlists; do not edit.", ""]
    lines.append("set eco_new_registers {")
    for name in new_cells:
        cell = new.cells[name]
        pins = []
        for pin, bit in new.inputs(name):
            if pin in CLOCK_PINS:
                pins.append(f"{{{pin} {{clock}}}}")
            elif pin in ("RESET_B", "SET_B"):
                siblings = by_signature.get(new.signature(bit), [])
                if not siblings:
                    raise SystemExit(f"cones.py: no existing register shares the reset of {name}")
                pins.append(f"{{{pin} {{sibling {pin} " + " ".join(tcl_word(s) for s, _ in siblings) + "}}")
            else:
                pins.append(f"{{{pin} {{{net_of(bit)}}}}}")
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                pins.append(f"{{{pin} {{out}}}}")
        lines.append(f"    {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_changed_pins {")
    for name, pin, bit in changed_pins:
        lines.append(f"    {{{tcl_word(name)} {pin} {{{net_of(bit)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_cone_cells {")
    for name in sorted(cone_cells):
        cell = new.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                pins.append(f"{{{pin} {{net {nets.setdefault(name + '/' + pin, len(nets))}}}}}")
            else:
                pins.append(f"{{{pin} {{{net_of(bits[0])}}}}}")
        lines.append(f"    {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(report_path, "w") as handle:
        handle.write(f"boundary cells renamed by synthesis: {len(new.alias)}\n")
        for name, old_name in sorted(new.alias.items()):
            handle.write(f"  {name} is {old_name}\n")
        handle.write(f"new boundary cells: {len(new_cells)}\n")
        for name in new_cells:
            handle.write(f"  {name} {new.cells[name]['type']}\n")
        handle.write(f"changed pins of existing boundary cells: {len(changed_pins)}\n")
        for name, pin, _ in changed_pins:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"cone cells: {len(cone_cells)}\n")
        handle.write(f"cone leaves: {len(leaves)}\n")
        for (name, pin) in sorted(leaves):
            handle.write(f"  {name}/{pin}\n")
    print(f"cones.py: {len(new_cells)} new boundary cells, {len(changed_pins)} changed pins, "
          f"{len(cone_cells)} cone cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
