#!/bin/bash
# ============================================================================
# bist_netlist_sim.sh  Memory BIST run on the final netlist
# ============================================================================
set -euo pipefail

# Run from the project root. NETLIST selects another gate netlist and SIM_DIR
# the work folder, both under BUILD_DIR when not given. On good memories BIST
# must pass alone, twice in a row, after trst_n alone, and after a chip reset
# that leaves the start level high, which must start nothing by itself. With
# tests/cases/sim/faulty_sram_1p_256x64.v standing in for the 256x64 SRAMs and
# a stuck bit in FAULTY_SRAM (u_acc1 when not given), BIST must report that
# SRAM by its index. SIM_ARGS is passed to every run ahead of the script's own
# arguments, so SIM_ARGS=+faulty_sram=u_acc0 puts the stuck bit in another
# SRAM than the one expected, and the faulty run must then fail.
build_dir=${BUILD_DIR:-build/eolienne}
netlist=${NETLIST:-$build_dir/6_final.v}
export SIM_DIR=${SIM_DIR:-$build_dir/sim}
work=$SIM_DIR/bist
faulty_sram=${FAULTY_SRAM:-u_acc1}
read -r -a sim_args <<< "${SIM_ARGS:-}"
started=$SECONDS
faults=0
mkdir -p "$work"

verdict() {
    echo "BIST NETLIST SIM $1 in $((SECONDS - started)) s"
}

if [ ! -s "$netlist" ]; then
    echo "FAIL: no netlist $netlist"
    verdict FAIL
    exit 1
fi

# BIST order
srams=(u_sb_l1 u_sb_l2 u_sb_l5 u_ctx u_acc0 u_acc1 u_imem0 u_imem1 u_imem2 u_imem3 u_dmem0 u_dmem1)

case $faulty_sram in
    u_ctx|u_acc0|u_acc1) ;;
    *) echo "FAIL: $faulty_sram is not a 256x64 SRAM"; verdict FAIL; exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# Verilator, with the cells written from Liberty, because the run is too long
# for Icarus
mapfile -t models < <(scripts/sim_models.sh two-state)
faulty_models=()
for model in "${models[@]}"; do
    case $model in
        */RM_IHPSG13_1P_256x64_c2_bm_bist.v) faulty_models+=(tests/cases/sim/faulty_sram_1p_256x64.v) ;;
        *) faulty_models+=("$model") ;;
    esac
done

build() {
    local name=$1
    shift
    local build_started=$SECONDS
    rm -rf "$work/$name"
    if ! timeout 3600 verilator --binary --timing -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
            --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
            --top-module bist_netlist_tb -Mdir "$work/$name" -o bist_sim \
            tests/bist_netlist_tb.sv tests/cases/sim/bist_monitors.sv "$netlist" "$@" \
            > "$work/$name.build.log" 2>&1; then
        tail -20 "$work/$name.build.log"
        echo "FAIL: the $name simulation did not build"
        verdict FAIL
        exit 1
    fi
    echo "Built $name in $((SECONDS - build_started)) s"
}

build good "${models[@]}"
build faulty "${faulty_models[@]}"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Registers without a reset and the memories start from random values.
run() {
    local build=$1
    local name=$2
    shift 2
    local run_started=$SECONDS
    timeout 3600 "$work/$build/bist_sim" +verilator+rand+reset+2 ${sim_args[@]+"${sim_args[@]}"} "$@" \
        > "$work/$name.log" 2>&1 || true
    grep -v -e '^- ' -e '^BIST SRAM ' -e '^BIST RUN ' "$work/$name.log" || true
    echo "Ran $name in $((SECONDS - run_started)) s"
}

# Every SRAM must see one BIST_EN window a run with the whole March C- (1,280
# writes and 1,280 reads of 256 words), no access on the edge before or after
# a BIST_EN change, and read data matching its writes except in the faulty
# one. Its last window must follow the last Update-IR to MBIST. The TAP names
# only the first failing SRAM, so the pins vouch for those after it.
per_sram() {
    python3 - "$work/$1.log" "$2" "$3" "${srams[@]}" <<'PYTHON'
import re
import sys

log, faulty, runs, names = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
text = open(log).read()
CORE_PERIOD = 7.142
OPERATIONS = 1280 * runs

monitors = {}
for line in re.findall(r"^BIST SRAM .*$", text, re.M):
    fields = line.split()
    values = dict(zip(fields[3::2], (int(value) for value in fields[4::2])))
    monitors[fields[2]] = values
statuses = list(re.finditer(r"^MBIST status \S+ done (\d) fail (\d) index (\d+)", text, re.M))
status = statuses[-1] if statuses else None
run = re.search(r"^BIST RUN starts (\d+) start (-?\d+) first_enable (-?\d+) last_disable (-?\d+)", text, re.M)

problems = []
if not status:
    problems.append("no MBIST status line")
if not run:
    problems.append("no BIST RUN line")
failed = status is not None and status.group(2) == "1"
named = int(status.group(3)) if failed else None

print(f"{'Index':<6} {'SRAM':<8} {'BIST_EN cycles':>18} {'Cycles':>7} {'Writes':>7} {'Reads':>6} "
      f"{'Errors':>7} {'Guard':>6} {'TAP':<5} {'Expected':<9} Result")
for index, name in enumerate(names):
    values = monitors.get(name)
    if status is None:
        tap = "?"
    elif not failed or index < named:
        tap = "pass"
    elif index == named:
        tap = "fail"
    else:
        tap = "-"
    expected = "fail" if name == faulty else "pass"
    if values is None:
        print(f"{index:<6} {name:<8} {'no monitor line':>18}")
        problems.append(f"{name}: no monitor line")
        continue
    cycles = values["to"] - values["from"]
    wrong = []
    if values["enables"] != runs:
        wrong.append(f"{values['enables']} BIST_EN windows in {runs} runs")
    if run and values["from"] <= int(run.group(2)):
        wrong.append("last BIST_EN window before the last start")
    if values["writes"] != OPERATIONS or values["reads"] != OPERATIONS:
        wrong.append(f"{values['writes']} writes and {values['reads']} reads")
    if values["guard"] != 0:
        wrong.append(f"{values['guard']} accesses beside a BIST_EN change")
    if expected == "fail" and (values["errors"] == 0 or tap != "fail"):
        wrong.append("stuck bit not reported")
    if expected == "pass" and (values["errors"] != 0 or tap == "fail"):
        wrong.append("reported failing")
    result = "FAIL" if wrong else "PASS"
    problems += [f"{name}: {item}" for item in wrong]
    window = f"{values['from']} to {values['to']}"
    print(f"{index:<6} {name:<8} {window:>18} {cycles:>7} {values['writes']:>7} {values['reads']:>6} "
          f"{values['errors']:>7} {values['guard']:>6} {tap:<5} {expected:<9} {result}")

if run:
    starts, start, first, last = (int(value) for value in run.groups())
    if starts != runs or start < 0 or first < 0 or last < 0:
        problems.append(f"{starts} MBIST starts seen on the TAP pins in {runs} runs")
    elif runs == 1:
        total = last - start
        print(f"BIST run of {total} core cycles ({total * CORE_PERIOD / 1000:.1f} us) from Update-IR "
              f"to the last BIST_EN fall, {last - first} of them from the first BIST_EN rise")
    else:
        total = last - start
        print(f"Last BIST run of {total} core cycles ({total * CORE_PERIOD / 1000:.1f} us) from Update-IR "
              f"to the last BIST_EN fall")

for problem in problems:
    print(f"FAIL: {problem}")
sys.exit(1 if problems else 0)
PYTHON
}

# Good memories, one case a run
good_case() {
    local name=$1
    local runs=$2
    shift 2
    run good "$name" "$@"
    if ! grep -q "^BIST NETLIST PASS" "$work/$name.log"; then
        echo "FAIL: BIST did not pass in the $name run"
        faults=$((faults + 1))
    fi
    if ! per_sram "$name" none "$runs"; then
        faults=$((faults + 1))
    fi
}

good_case good 1
good_case twice 2 +case=twice
good_case after_trst 2 +case=after_trst
good_case level_high 2 +case=level_high

# Faulty memory
run faulty faulty "+faulty_sram=$faulty_sram"
faulty_index=0
while [ "${srams[$faulty_index]}" != "$faulty_sram" ]; do
    faulty_index=$((faulty_index + 1))
done
if ! grep -q "^BIST NETLIST FAIL: SRAM $faulty_index ($faulty_sram) failed\$" "$work/faulty.log"; then
    echo "FAIL: BIST did not report SRAM $faulty_index ($faulty_sram) with its stuck bit"
    faults=$((faults + 1))
fi
if ! per_sram faulty "$faulty_sram" 1; then
    faults=$((faults + 1))
fi

if [ "$faults" -eq 0 ]; then
    verdict PASS
else
    verdict FAIL
    exit 1
fi
