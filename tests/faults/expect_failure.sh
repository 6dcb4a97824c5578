#!/bin/bash
# usage: expect_failure.sh LOG MESSAGE COMMAND...
# passes when COMMAND fails and prints MESSAGE; an exit without the message is no catch
set -uo pipefail

log=$1
message=$2
shift 2
name=$(basename "$log" .log)
mkdir -p "$(dirname "$log")"

start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))

if [ "$status" -eq 0 ]; then
    echo "$name: passed on the damaged input in $seconds s, log $log"
    exit 1
fi
line=$(grep -m 1 -F -- "$message" "$log")
if [ -z "$line" ]; then
    echo "$name: exit $status in $seconds s without '$message', log $log"
    tail -n 5 "$log"
    exit 1
fi
echo "$name: fails as expected, exit $status in $seconds s: $line"
