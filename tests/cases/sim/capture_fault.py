# ============================================================================
# capture_fault.py  Netlist copy with one fault for the capture check
# ============================================================================

"""Writes a faulty copy of a final netlist for scripts/scan_capture_sim.sh.

Usage: capture_fault.py hop|gate|sram NETLIST SCAN_ORDER OUTPUT

SCAN_ORDER is the chain order written by scripts/scan_chain_order.tcl from
the final database. "hop" exchanges two neighbouring registers of chain 0
from register 1,000 on, so the chain keeps its length and still shifts, but
in another order than the database's. "gate" turns the first sg13g2_nand2_1
that drives a scan register's data input into an sg13g2_and2_1. "sram" puts
an inverter between bit 37 of u_ctx's read data and its capture register.
"""

import re
import sys

NET = r"(\\\S+\s|[^()\s,{}]*)"


def reference(name):
    """The name as written in the netlist, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def plain(net):
    return net.strip().lstrip("\\")


def instance(text, name):
    """Master span and body span of instance NAME."""
    header = re.compile(r"^\s*(\w+)\s+" + re.escape(reference(name).strip()) + r"\s*\(", re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"capture_fault.py: no instance {name}")
    return found.span(1), (found.end(), text.index(");", found.end()))


def pin_span(text, name, pin):
    """Span of the net on PIN of instance NAME."""
    _, (start, end) = instance(text, name)
    found = re.compile(r"\." + pin + r"\s*\(\s*" + NET + r"\s*\)").search(text, start, end)
    if not found:
        sys.exit(f"capture_fault.py: {name} has no pin {pin}")
    return found.span(1)


def pin_net(text, name, pin):
    start, end = pin_span(text, name, pin)
    return plain(text[start:end])


def replace(text, edits):
    """Applies (start, end, new) edits, the last first."""
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


fault, netlist, order, output = sys.argv[1:5]
text = open(netlist).read()
header = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*" + NET + r"\s*\)")

# ----------------------------------------------------------------------------
# Neighbouring registers exchanged
# ----------------------------------------------------------------------------

if fault == "hop":
    chain = [fields[3] for fields in (line.split() for line in open(order))
             if fields[0] == "register" and fields[1] == "0"]
    for position in range(1000, len(chain) - 2):
        first, second, after = chain[position:position + 3]
        first_q = pin_net(text, first, "Q")
        second_q = pin_net(text, second, "Q")
        if pin_net(text, second, "SCD") == first_q and pin_net(text, after, "SCD") == second_q:
            break
    else:
        sys.exit("capture_fault.py: no two neighbouring registers linked without buffers")
    first_scd = pin_span(text, first, "SCD")
    edits = [
        (*first_scd, reference(second_q)),
        (*pin_span(text, second, "SCD"), text[first_scd[0]:first_scd[1]]),
        (*pin_span(text, after, "SCD"), reference(first_q)),
    ]
    text = replace(text, edits)
    print(f"Hop: registers {position} ({first}) and {position + 1} ({second}) of chain 0 exchanged")

# ----------------------------------------------------------------------------
# NAND turned into AND
# ----------------------------------------------------------------------------

elif fault == "gate":
    data_nets = {}
    for master, name, body in header.findall(text):
        pins = dict(connection.findall(body))
        if "SCD" in pins:
            data_nets.setdefault(plain(pins["D"]), plain(name))
    for found in header.finditer(text):
        pins = dict(connection.findall(found.group(3)))
        if found.group(1) == "sg13g2_nand2_1" and plain(pins.get("Y", "")) in data_nets:
            break
    else:
        sys.exit("capture_fault.py: no sg13g2_nand2_1 drives a scan register")
    name = plain(found.group(2))
    register = data_nets[plain(pins["Y"])]
    output_pin = re.compile(r"\.Y\s*\(").search(text, found.start(3), found.end(3))
    edits = [
        (*found.span(1), "sg13g2_and2_1"),
        (output_pin.start(), output_pin.end(), ".X("),
    ]
    text = replace(text, edits)
    print(f"Gate: {name} changed from sg13g2_nand2_1 to sg13g2_and2_1, driving the data input of {register}")

# ----------------------------------------------------------------------------
# Inverted read data bit
# ----------------------------------------------------------------------------

elif fault == "sram":
    macro, port, bit = "u_core.u_ctx.u_macro", "A_DOUT", 37
    _, (start, end) = instance(text, macro)
    bus = re.compile(r"\." + port + r"\s*\(\s*\{(.*?)\}\s*\)", re.S).search(text, start, end)
    if not bus:
        sys.exit(f"capture_fault.py: {macro} has no {port} bus")
    nets = [plain(net) for net in bus.group(1).split(",")]
    net = nets[len(nets) - 1 - bit]

    # The capture register may sit behind buffers
    loads = {}
    for master, name, body in header.findall(text):
        for pin, connected in connection.findall(body):
            loads.setdefault(plain(connected), []).append((master, plain(name), pin))
    register = None
    frontier = [net]
    while frontier and not register:
        current = frontier.pop(0)
        for master, name, pin in loads.get(current, []):
            if re.match(r"sg13g2_s?df", master) and pin == "D":
                register = name
                register_net = current
            elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                frontier.append(pin_net(text, name, "X"))
    if not register:
        sys.exit(f"capture_fault.py: bit {bit} of {macro}/{port} reaches no register")

    text = replace(text, [(*pin_span(text, register, "D"), "capture_fault_net")])
    first_wire = re.compile(r"^\s*wire\s", re.M).search(text)
    text = text[:first_wire.start()] + " wire capture_fault_net;\n" + text[first_wire.start():]
    inverter = f" sg13g2_inv_1 capture_fault_inverter (.A({reference(register_net)}),\n    .Y(capture_fault_net));\n"
    last = text.rindex("endmodule")
    text = text[:last] + inverter + text[last:]
    print(f"SRAM: bit {bit} of {macro}/{port} inverted at the data input of {register}")

else:
    sys.exit(f"capture_fault.py: unknown fault {fault}")

open(output, "w").write(text)
