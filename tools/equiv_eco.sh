#!/bin/bash
# usage: equiv_eco.sh WORK REFERENCE CANDIDATE, each a routed database (.odb) or a netlist (.v)
# with TOP, LIBS (the slow corner's Liberty, macros and partition views last), CLOCKS, THREADS
# and WALL_S in the environment
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: equiv_eco.sh WORK REFERENCE CANDIDATE" >&2
    exit 4
fi
work=$1
for source in "$2" "$3"; do
    if [ ! -f "$source" ]; then
        echo "$source: no such database or netlist" >&2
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

# netlists
# scan ports stay on both sides, so the chains and the shift path are compared as well
for side in reference candidate; do
    source=${!side}
    case "$source" in
        *.v)
            cp "$source" "in/$side.v"
            ;;
        *.odb)
            EQUIV_DATABASE=$source EQUIV_NETLIST=in/$side.v \
                laypnr -exit -no_splash "$tools/equiv_netlist.tcl" >"$side.log" 2>&1 \
                || { tail -n 20 "$side.log"; exit 5; }
            ;;
        *)
            echo "$source: neither a database (.odb) nor a netlist (.v)" >&2
            exit 4
            ;;
    esac
done

quoted_libraries=$(printf "'%s', " $LIBS)
quoted_clocks=$(printf "'%s', " $CLOCKS)

# registers pair by name, because a timing ECO sizes, swaps, buffers and clones gates but keeps
# every flip-flop; the claim then holds from any start state, without a reset
cat >job.yaml <<EOF
input_paths:
  - 'in/reference.v'
  - 'in/candidate.v'
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted_libraries%, }]
registers: paired
clock: [${quoted_clocks%, }]
threads: $THREADS
budget_wall_s: $WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# exit 0 alone passes: 1 is a difference, 2 no answer (the budget ran out), 3 to 5 a refused input
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' run.log || true
echo "equivalence of $TOP ($(basename "$candidate") against $(basename "$reference")): exit $status, log $work/run.log"
exit $status
