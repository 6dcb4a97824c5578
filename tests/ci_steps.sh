#!/bin/bash
# runs each step of the continuous-integration check, logs it, and prints one
# line per step and a closing count; a step that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

steps_file=${1:-tests/ci_steps.txt}
log_folder=build/ci
mkdir -p "$log_folder"

passed=0
failed=0
failed_names=()

while IFS='|' read -r name command; do
    name=$(echo "$name" | xargs)
    [ -z "$name" ] && continue
    case "$name" in \#*) continue ;; esac

    start=$(date +%s)
    if bash -c "$command" >"$log_folder/$name.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
    echo "$result $name ($(( $(date +%s) - start )) s, log $log_folder/$name.log)"
    if [ "$result" = FAIL ]; then
        tail -n 15 "$log_folder/$name.log" | sed 's/^/    /'
    fi
done < "$steps_file"

echo "failed steps: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
