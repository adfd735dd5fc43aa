#!/bin/bash
# ============================================================================
# gate_faults.sh  Clock gate assertions seen firing on broken enables
# ============================================================================
set -euo pipefail

# Run from the project root. Each line of FAULTS (tests/cases/gate_faults.txt
# when not given) holds four tab-separated columns: an RTL file, a perl
# substitution that removes one term of a gate's enable, the plusargs of one
# run of the top-level testbench, and the label of the assertion that must
# fire. The unmodified RTL must pass every listed run first.
build_dir=${BUILD:-build/tests}
work=$build_dir/gate_faults
faults_file=${FAULTS:-tests/cases/gate_faults.txt}
started=$SECONDS
faults=0
mkdir -p "$work"

verdict() {
    echo "GATE FAULTS $1 in $((SECONDS - started)) s"
}

if [ ! -s "$faults_file" ]; then
    echo "FAIL: no fault list $faults_file"
    verdict FAIL
    exit 1
fi

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t models < <(SIM_DIR=$work scripts/sim_models.sh two-state)

# Builds the top-level testbench on the RTL in folder $1 into $1/obj.
build_bench() {
    local folder=$1
    local files=()
    for file in "${rtl[@]}"; do
        files+=("$folder/$file")
    done
    rm -rf "$folder/obj"
    timeout 1200 verilator --binary --timing --assert -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Itb --top-module eolienne_tb -Mdir "$folder/obj" -o bench \
        "${models[@]}" "${files[@]}" tb/eolienne_tb.sv < /dev/null > "$folder/build.log" 2>&1
}

# Runs one plusargs set from the project root. Verilator's own report lines
# start with "- " and follow the bench's last line.
run_passes() {
    local binary=$1
    local log=$2
    local arguments=()
    read -r -a arguments <<< "$3"
    timeout 300 "$binary" "${arguments[@]}" +period_ns=7.142 < /dev/null > "$log" 2>&1 || true
    [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error\|Assertion failed\|BENCH FAIL" "$log"
}

# ----------------------------------------------------------------------------
# Unmodified RTL
# ----------------------------------------------------------------------------

good=$work/good
mkdir -p "$good"
cp -r rtl "$good/"
if ! build_bench "$good"; then
    tail -20 "$good/build.log"
    echo "FAIL: the top-level testbench did not build on the unmodified RTL"
    verdict FAIL
    exit 1
fi

cut -f 3 "$faults_file" | sort -u > "$work/plusargs.txt"
index=0
while read -r plusargs; do
    index=$((index + 1))
    if run_passes "$good/obj/bench" "$good/run$index.log" "$plusargs"; then
        echo "pass  unmodified RTL, $plusargs"
    else
        echo "FAIL  unmodified RTL, $plusargs"
        grep "FAIL\|%Error\|Assertion" "$good/run$index.log" | head -10
        faults=$((faults + 1))
    fi
done < "$work/plusargs.txt"

if [ "$faults" -ne 0 ]; then
    echo "FAIL: the unmodified RTL does not pass, so no fault can be judged"
    verdict FAIL
    exit 1
fi

# ----------------------------------------------------------------------------
# One fault a row
# ----------------------------------------------------------------------------

row=0
while IFS=$'\t' read -r file substitution plusargs label; do
    [ -z "$file" ] && continue
    row=$((row + 1))
    scratch=$work/fault$row
    rm -rf "$scratch"
    mkdir -p "$scratch"
    cp -r rtl "$scratch/"
    echo "row $row: $file, $substitution, $plusargs, $label"

    if [ ! -f "$scratch/$file" ]; then
        echo "FAIL  row $row: no file $file"
        faults=$((faults + 1))
        continue
    fi
    perl -pi -e "$substitution" "$scratch/$file" < /dev/null
    if cmp -s "$file" "$scratch/$file"; then
        echo "FAIL  row $row: the substitution matched nothing in $file"
        faults=$((faults + 1))
        continue
    fi
    diff "$file" "$scratch/$file" | grep '^[<>]' || true

    if ! build_bench "$scratch"; then
        tail -20 "$scratch/build.log"
        echo "FAIL  row $row: the top-level testbench did not build on the broken RTL"
        faults=$((faults + 1))
        continue
    fi
    if run_passes "$scratch/obj/bench" "$scratch/run.log" "$plusargs"; then
        echo "FAIL  row $row: the run passed with the enable term removed"
        faults=$((faults + 1))
        continue
    fi
    grep "FAIL\|%Error\|Assertion" "$scratch/run.log" | head -5

    if ! grep -rq "\b$label\s*:" "$scratch/rtl"; then
        echo "FAIL  row $row: the RTL has no assertion $label"
        faults=$((faults + 1))
    elif grep -q "Assertion failed.*$label\|$label.*Assertion failed\|%Error.*$label" "$scratch/run.log"; then
        echo "pass  row $row: $label fired"
    else
        echo "FAIL  row $row: the run failed, but not on $label"
        faults=$((faults + 1))
    fi
done < "$faults_file"

if [ "$faults" -eq 0 ]; then
    verdict PASS
else
    verdict FAIL
    exit 1
fi
