#!/bin/bash
# ============================================================================
# gating_bench.sh  Builds and runs the clock-gating testbench
# ============================================================================
set -euo pipefail

# Run from the project root. RUNS replaces the list of runs, one set of
# plusargs a line.
build_dir=${BUILD:-build/tests}
work=$build_dir/gating
started=$SECONDS
faults=0
mkdir -p "$work"

runs=${RUNS:-"+test=dumps
+test=multiply_divide
+test=traps
+test=interrupt"}

verdict() {
    echo "GATING BENCH $1 in $((SECONDS - started)) s"
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t models < <(SIM_DIR=$work scripts/sim_models.sh two-state)
rm -rf "$work/obj"
if ! timeout 1200 verilator --binary --timing --assert -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Itb --top-module gating_tb -Mdir "$work/obj" -o bench \
        "${models[@]}" "${rtl[@]}" tests/gating_tb.sv > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: the gating bench did not build"
    verdict FAIL
    exit 1
fi
echo "Built in $((SECONDS - started)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Verilator's own report lines start with "- " and follow the bench's last line.
while read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$work/$name.log
    run_started=$SECONDS
    read -r -a arguments <<< "$plusargs"
    timeout 120 "$work/obj/bench" "${arguments[@]}" +period_ns=7.142 < /dev/null > "$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "%Error\|Assertion failed\|BENCH FAIL" "$log"; then
        echo "pass  $name ($((SECONDS - run_started)) s)"
    else
        echo "FAIL  $name ($((SECONDS - run_started)) s)"
        grep "FAIL\|%Error\|Assertion" "$log" | head -20
        faults=$((faults + 1))
    fi
done <<< "$runs"

if [ "$faults" -eq 0 ]; then
    verdict PASS
else
    verdict FAIL
    exit 1
fi
