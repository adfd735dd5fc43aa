#!/bin/bash
# ============================================================================
# bench_figures.sh  Workload figures of the top-level testbench
# ============================================================================
set -euo pipefail

# Run from the project root. Clock gating must leave the engine's timing
# exactly as in release 1.0, so the words-pattern workload must print the
# same two figures. EXPECT_BLOCK_CYCLES and EXPECT_SWITCH_CYCLES give other
# expected values, and a wrong one must fail the script.
build_dir=${BUILD:-build/tests}
work=$build_dir/figures
expect_block_cycles=${EXPECT_BLOCK_CYCLES:-3139}
expect_switch_cycles=${EXPECT_SWITCH_CYCLES:-2}
started=$SECONDS
faults=0
mkdir -p "$work"

verdict() {
    echo "BENCH FIGURES $1 in $((SECONDS - started)) s"
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t models < <(SIM_DIR=$work scripts/sim_models.sh two-state)
rm -rf "$work/obj"
if ! timeout 1200 verilator --binary --timing --assert -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Itb --top-module eolienne_tb -Mdir "$work/obj" -o bench \
        "${models[@]}" "${rtl[@]}" tb/eolienne_tb.sv > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: the top-level testbench did not build"
    verdict FAIL
    exit 1
fi
echo "Built in $((SECONDS - started)) s"

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------

# Verilator's own report lines start with "- " and follow the bench's last line.
timeout 300 "$work/obj/bench" +test=workload +pattern=words +period_ns=7.142 > "$work/workload.log" 2>&1 || true
grep "^FIGURE\|^BENCH" "$work/workload.log" || true

if [ "$(grep -v '^- ' "$work/workload.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL: the workload run did not end with BENCH PASS"
    faults=$((faults + 1))
fi
if grep -q "%Error\|Assertion failed\|BENCH FAIL" "$work/workload.log"; then
    echo "FAIL: the workload run reported an error or a failed assertion"
    faults=$((faults + 1))
fi
if ! grep -qx "FIGURE switch_cycles $expect_switch_cycles" "$work/workload.log"; then
    echo "FAIL: FIGURE switch_cycles is not $expect_switch_cycles"
    faults=$((faults + 1))
fi
if ! grep -qx "FIGURE block_cycles $expect_block_cycles" "$work/workload.log"; then
    echo "FAIL: FIGURE block_cycles is not $expect_block_cycles"
    faults=$((faults + 1))
fi

if [ "$faults" -eq 0 ]; then
    verdict PASS
else
    verdict FAIL
    exit 1
fi
