#!/bin/bash
# runs each step of the continuous-integration check, logs it, and prints one
# line per step and a closing count; a step that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

steps_file=${1:-tests/ci_steps.txt}
misses_file=${2:-tests/ci_misses.txt}
log_folder=build/ci
mkdir -p "$log_folder"

passed=0
failed=0
failed_names=()
listed=0

# a listed miss is a step that is known to fail, with its reason; it still runs, and it fails
# the whole run once it passes, so that its row is taken out
listed_reason() {
    [ -f "$misses_file" ] || return 1
    grep -E "^$1[[:space:]]" "$misses_file" | head -n 1 | sed -E "s/^$1[[:space:]]+//"
}

while IFS='|' read -r name command; do
    name=$(echo "$name" | xargs)
    [ -z "$name" ] && continue
    case "$name" in \#*) continue ;; esac

    start=$(date +%s)
    reason=$(listed_reason "$name" || true)
    # a step reads nothing from the list of steps, which is this loop's input
    if bash -c "$command" >"$log_folder/$name.log" 2>&1 </dev/null; then
        if [ -n "$reason" ]; then
            result="FAIL (listed as a miss but passed: take its row out)"
            failed=$((failed + 1))
            failed_names+=("$name")
        else
            result=PASS
            passed=$((passed + 1))
        fi
    elif [ -n "$reason" ]; then
        result="MISS (listed: $reason)"
        listed=$((listed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
    echo "$result $name ($(( $(date +%s) - start )) s, log $log_folder/$name.log)"
    if [ "$result" != PASS ]; then
        tail -n 15 "$log_folder/$name.log" | sed 's/^/    /'
    fi
done < "$steps_file"

echo "failed steps: ${failed_names[*]:-none}; listed misses that failed: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
