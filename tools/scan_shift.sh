#!/bin/bash
# usage: scan_shift.sh WORK BENCH DATABASE CHAIN_REPORT [PARTITION_DATABASE PARTITION_CHAIN_REPORT]
# with CELL_MODELS, the kit's folder of cell models, in the environment
set -euo pipefail

work=$1
bench=$2
shift 2
pairs=("$@")
project=$(dirname "$(dirname "$(realpath "$0")")")

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# chain structure and netlist of each level
# a fault in the structure fails the run after the shift, which shows its effect
structure=0
netlists=()
for ((index = 0; index < ${#pairs[@]}; index += 2)); do
    database=$(realpath "${pairs[index]}")
    report=$(realpath "${pairs[index + 1]}")
    log=$work/structure_$((index / 2)).log
    SCAN_DATABASE=$database SCAN_REPORT=$report \
        laypnr -exit -no_splash "$project/tests/scan/check_chains.tcl" >"$log" 2>&1 || structure=1
    grep -E '^scan chains|^scan_en|^Error' "$log" || { tail -n 5 "$log"; structure=1; }
    netlist=$work/netlist_$((index / 2)).v
    SCAN_DATABASE=$database SCAN_NETLIST=$netlist \
        laypnr -exit -no_splash "$project/tests/scan/write_netlist.tcl" >"$netlist.log" 2>&1 \
        || { tail -n 20 "$netlist.log"; exit 4; }
    netlists+=("$netlist")
done

# cell models and expected chains
tclsh "$project/tests/scan/cell_models.tcl" "$CELL_MODELS" "$work/cells.v"
tclsh "$project/tests/scan/expected_chains.tcl" "${pairs[1]}" "${pairs[3]:-}" >"$work/chains.txt"

cat >"$work/files.f" <<LIST
$work/cells.v
$project/models/fakeram_256x64.v
$project/models/fakeregfile_64x64.v
$project/models/fakeregfile_128x64.v
${netlists[*]}
$project/tests/scan/scan_shifter.sv
$project/tests/scan/$bench.sv
LIST

# four states from X, without the cells' specify blocks, and exit 1 on an \$error
status=0
poppy sim -f "$work/files.f" --top "$bench" --timescale 1ns/1ps -nospecify --seed 1 \
    "+chains=$work/chains.txt" >"$work/shift.log" 2>&1 || status=$?
grep -iE '^(chain|scan shift)|error' "$work/shift.log" || true
echo "scan shift of $bench: exit $status, log $work/shift.log"
if [ "$structure" -ne 0 ]; then
    echo "scan chain structure: faults, logs $work/structure_*.log"
    exit 3
fi
exit $status
