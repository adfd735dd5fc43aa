#!/bin/bash
# ============================================================================
# x_after_reset_sim.sh  Four-state check of the final netlist after reset
# ============================================================================
set -euo pipefail

# Run from the project root. NETLIST selects another gate netlist and SIM_DIR
# the work folder, both under BUILD_DIR when not given. RESET_FAULT=NAME ties
# off the reset of the register whose instance name starts with NAME in a
# copy of the netlist, and RESET_X=rst_n or RESET_X=trst_n leaves that pin
# unknown for the whole run. Either run must fail.
build_dir=${BUILD_DIR:-build/eolienne}
netlist=${NETLIST:-$build_dir/6_final.v}
export SIM_DIR=${SIM_DIR:-$build_dir/sim}
work=$SIM_DIR/x_after_reset
fault=${RESET_FAULT:-}
unknown_pin=${RESET_X:-}
started=$SECONDS
mkdir -p "$work"

verdict() {
    echo "X AFTER RESET SIM $1 in $((SECONDS - started)) s"
}

if [ ! -s "$netlist" ]; then
    echo "FAIL: no netlist $netlist"
    verdict FAIL
    exit 1
fi

# ----------------------------------------------------------------------------
# Reset fault
# ----------------------------------------------------------------------------

if [ -n "$fault" ]; then
    python3 - "$fault" "$netlist" "$work/fault.v" <<'PYTHON'
import re
import sys

name, netlist, output = sys.argv[1:4]
text = open(netlist).read()
header = re.compile(r"^\s*sg13g2_\w+\s+\\?" + re.escape(name) + r"\S*\s*\(", re.M)
found = header.search(text)
if not found:
    sys.exit(f"no register {name}")
body_end = text.index(");", found.end())
pin = re.compile(r"\.RESET_B\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)").search(text, found.end(), body_end)
if not pin:
    sys.exit(f"{name} has no reset pin")
print(f"Reset of {found.group(0).split()[1].lstrip(chr(92))} tied off")
open(output, "w").write(text[:pin.start(1)] + "1'b1" + text[pin.end(1):])
PYTHON
    netlist=$work/fault.v
fi

# ----------------------------------------------------------------------------
# Control pins of the netlist
# ----------------------------------------------------------------------------

# SRAM enables, clock gate enables and the enables of the tri-state pads
python3 - "$netlist" > "$work/x_probes.svh" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\(", re.M)
controls = ["MEN", "WEN", "REN", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN"]

probes = []
for master, name in instance.findall(text):
    path = name if name.startswith("\\") else name + " "
    if master.startswith("RM_IHPSG13_2P_"):
        pins = [port + "_" + pin for port in "AB" for pin in controls]
    elif master.startswith("RM_IHPSG13_1P_"):
        pins = ["A_" + pin for pin in controls]
    elif re.match(r"sg13g2_s?lgcp_", master):
        pins = ["GATE", "SCE"] if master.startswith("sg13g2_slgcp") else ["GATE"]
    elif master.startswith("sg13g2_IOPadTriOut"):
        pins = ["c2p_en"]
    else:
        continue
    label = name.strip().lstrip("\\")
    probes += [f'  check({len(probes) + offset}, "{label}/{pin}", dut.{path}.{pin}, 1\'b0);'
               for offset, pin in enumerate(pins)]

print(f"localparam int PROBES = {len(probes)};")
print("task automatic check_netlist_controls;")
print("\n".join(probes))
print("endtask")
PYTHON
echo "$(grep -c 'check(' "$work/x_probes.svh") control pins probed"

# Reset and set pins of every register, one pin for each net that drives them
python3 - "$netlist" > "$work/x_reset_probes.svh" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(", re.M)
pin = re.compile(r"\.(RESET_B|SET_B)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

nets = {}
for found in instance.finditer(text):
    body_end = text.index(");", found.end())
    for connection in pin.finditer(text, found.end(), body_end):
        net = connection.group(2).strip()
        if net and "'" not in net:
            nets.setdefault(net, (found.group(2), connection.group(1)))

probes = []
for name, pin_name in nets.values():
    path = name if name.startswith("\\") else name + " "
    label = name.strip().lstrip("\\")
    probes.append(f'  check({len(probes)}, "{label}/{pin_name}", x_after_reset_tb.dut.{path}.{pin_name});')

print(f"localparam int RESET_PROBES = {len(probes)};")
print("task automatic check_reset_pins;")
print("\n".join(probes))
print("endtask")
PYTHON
echo "$(grep -c 'check(' "$work/x_reset_probes.svh") register reset nets probed"

# Reset pins start unknown, as at power-up, and are then driven low until
# the testbench releases them. A pin named by RESET_X stays unknown.
cat > "$work/x_reset_watch.sv" <<'VERILOG'
`timescale 1ns / 1ps

module x_reset_watch;

  parameter bit HOLD_RST_N  = 1'b0;
  parameter bit HOLD_TRST_N = 1'b0;

  localparam real UNKNOWN_NS    = 10.0;
  localparam real FIRST_CHECK   = 90.0;
  localparam int  CHECK_CYCLES  = 2000;
  localparam int  CHECK_STRIDE  = 10;

  int errors = 0;
  int unknown_pins = 0;

  bit reported [0:65535];

  task automatic check(input int index, input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        unknown_pins++;
        if (unknown_pins <= 20)
          $display("unknown reset %s = %b at %0t ps", name, value, $time);
      end
    end
  endtask

  `include "x_reset_probes.svh"

  task automatic check_all;
    check(RESET_PROBES, "rst_n", x_after_reset_tb.dut.rst_n);
    check(RESET_PROBES + 1, "trst_n", x_after_reset_tb.dut.trst_n);
    check_reset_pins();
  endtask

  initial begin
    force x_after_reset_tb.rst_n = 1'bx;
    force x_after_reset_tb.trst_n = 1'bx;
    #(UNKNOWN_NS);
    if (!HOLD_RST_N) begin
      force x_after_reset_tb.rst_n = 1'b0;
      release x_after_reset_tb.rst_n;
    end
    if (!HOLD_TRST_N) begin
      force x_after_reset_tb.trst_n = 1'b0;
      release x_after_reset_tb.trst_n;
    end
  end

  // Once inside the reset, then every tenth core cycle after it
  initial begin
    #(FIRST_CHECK);
    check_all();
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle += CHECK_STRIDE) begin
      repeat (CHECK_STRIDE)
        @(negedge x_after_reset_tb.clk);
      check_all();
    end

    if (RESET_PROBES == 0 || RESET_PROBES + 2 > 65536) begin
      errors++;
      $display("%0d reset nets found in the netlist", RESET_PROBES);
    end

    if (errors == 0)
      $display("RESET PINS PASS: %0d reset nets and 2 reset ports known", RESET_PROBES);
    else
      $display("RESET PINS FAIL: %0d unknown values on %0d reset nets and ports", errors, unknown_pins);
  end

endmodule
VERILOG

hold=()
case $unknown_pin in
    "")     ;;
    rst_n)  hold=(-Px_reset_watch.HOLD_RST_N=1) ;;
    trst_n) hold=(-Px_reset_watch.HOLD_TRST_N=1) ;;
    *)      echo "FAIL: RESET_X must be rst_n or trst_n"; verdict FAIL; exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Icarus keeps X and Z, which is the point of this check.
mapfile -t models < <(scripts/sim_models.sh four-state)
if ! timeout 1800 iverilog -g2012 -DFUNCTIONAL -s x_after_reset_tb -s x_reset_watch "${hold[@]}" -I "$work" \
        -o "$work/sim.vvp" tests/x_after_reset_tb.sv "$work/x_reset_watch.sv" "$netlist" "${models[@]}" \
        > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: the simulation did not build"
    verdict FAIL
    exit 1
fi

timeout 3600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"

if grep -q "^X AFTER RESET PASS" "$work/sim.log" && grep -q "^RESET PINS PASS" "$work/sim.log"; then
    verdict PASS
else
    verdict FAIL
    exit 1
fi
