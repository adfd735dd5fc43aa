#!/usr/bin/env bash
# ============================================================================
# netlist_json.sh  Synthesized netlist as JSON with pin directions
# ============================================================================

set -euo pipefail

netlist=$1
output=$2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

libraries=(
    "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

script=""
for library in "${libraries[@]}"; do
    [[ -f $library ]] || { echo "netlist_json.sh: no $library" >&2; exit 1; }
    script+="read_liberty -lib $library; "
done
script+="read_verilog $netlist; hierarchy -check -top eolienne; write_json $output"

TMPDIR=/tmp yosys -q -p "$script"
