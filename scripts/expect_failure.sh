#!/bin/bash
set -uo pipefail
name=$1
pattern=$2
shift 2

output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | sed 's/^/    /' | tail -8
verdict=$(printf '%s\n' "$output" | grep -E '^(PASS|FAIL) ' | tail -1)
if [ $status -eq 0 ]; then
    echo "FAIL negative $name: the check passed (${verdict:-no verdict})"
    exit 1
fi
# A check that could not run fails too, so the failure must also name the
# planted fault.
if ! printf '%s\n' "$output" | grep -qE -- "$pattern"; then
    echo "FAIL negative $name: the check failed, but not on the planted fault (${verdict:-no verdict})"
    exit 1
fi
echo "PASS negative $name: ${verdict:-the check failed}"
