#!/bin/bash
# usage: equiv_place.sh WORK DATABASE STAGES SOURCES...
# with TOP, LIBS (the slow corner's Liberty, macros last), THREADS and WALL_S in the environment
set -euo pipefail

work=$1
database=$2
stages=$3
shift 3
sources=("$@")
tools=$(dirname "$(realpath "$0")")

# the checker refuses paths through symbolic links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
stages=$(realpath "$stages")
cd "$work"

# candidate
EQUIV_DATABASE=$(realpath "$database") EQUIV_NETLIST=in/net.v EQUIV_REMOVED_PORTS='scan_out*' \
    laypnr -exit -no_splash "$tools/equiv_netlist.tcl" >netlist.log 2>&1 || { tail -n 20 netlist.log; exit 5; }

# reference
# scan_out is left out as in the candidate, because the RTL ties it low until the chains are stitched
library_options=()
for library in $LIBS; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$TOP" "${library_options[@]}" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v "${sources[@]}" >ref.log 2>&1 || { tail -n 20 ref.log; exit 4; }

quoted_libraries=$(printf "'%s', " $LIBS)

cat >job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted_libraries%, }]
mode: replace
# an x of the RTL may take the netlist's value, as in the sign-off command's equivalence check;
# the three-bit slot indexes of the five-entry path arrays can read past the end (SV-276), where
# the language leaves the value open, and under free, where the netlist has to match every value
# there, the checker finds no relation between the registers
golden_x: dont_care
coarse_cells: true
clock: ['clk']
# functional mode alone, because the scan flops and their shift path are added after synthesis
# and the RTL has none
constants: {scan_en: 0}
# both designs are compared from the reset at its minimum length, because registers that no
# reset sets (data, memories' pipelines) may power up in states that the other design lacks
reset: {rst_n: 0}
reset_cycles: 8
hints: ['$stages']
threads: $THREADS
budget_wall_s: $WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# exit 0 alone passes: 1 is a difference, 2 no answer (the budget ran out), 3 to 5 a refused input
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' run.log || true
echo "equivalence of $TOP ($(basename "$database")): exit $status, log $work/run.log"
exit $status
