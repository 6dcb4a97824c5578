#!/bin/bash
# usage: equiv_functional.sh WORK REFERENCE CANDIDATE
# REFERENCE is the synthesis of changed RTL (.v), CANDIDATE the routed database (.odb) of a
# functional ECO; with TOP, LIBS (the slow corner's Liberty, macros and partition views last),
# CLOCKS, THREADS and WALL_S in the environment
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: equiv_functional.sh WORK REFERENCE CANDIDATE" >&2
    exit 4
fi
work=$1
for source in "$2" "$3"; do
    if [ ! -f "$source" ]; then
        echo "$source: no such netlist or database" >&2
        exit 4
    fi
done
reference=$(realpath "$2")
candidate=$(realpath "$3")
tools=$(dirname "$(realpath "$0")")

# the checker refuses paths through symbolic links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

# candidate, without the scan outputs, which synthesis ties low until the chains are stitched
EQUIV_DATABASE=$candidate EQUIV_NETLIST=in/net.v EQUIV_REMOVED_PORTS='scan_out*' \
    laypnr -exit -no_splash "$tools/equiv_netlist.tcl" >netlist.log 2>&1 || { tail -n 20 netlist.log; exit 5; }

# reference, the synthesized netlist with its scan outputs taken off in the same way
library_options=()
for library in $LIBS; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$TOP" "${library_options[@]}" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v "$reference" >ref.log 2>&1 || { tail -n 20 ref.log; exit 4; }

quoted_libraries=$(printf "'%s', " $LIBS)
quoted_clocks=$(printf "'%s', " $CLOCKS)

# registers pair by name, since the round takes the new ones' names from synthesis; functional
# mode alone, because the chains are stitched in the layout
cat >job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted_libraries%, }]
mode: replace
coarse_cells: true
registers: paired
clock: [${quoted_clocks%, }]
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: $WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# exit 0 alone passes: 1 is a difference, 2 no answer (the budget ran out), 3 to 5 a refused input
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' run.log || true
echo "equivalence of $TOP ($(basename "$candidate") against $(basename "$reference")): exit $status, log $work/run.log"
exit $status
