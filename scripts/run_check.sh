#!/bin/bash
set -u
expect=$1
log=$2
pattern=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

# VERDICT
# A pass needs exit 0 and the pass line. An expected failure needs a non-zero exit and the failure line,
# so that a crash or a missing file never counts as the failure that was asked for.
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q -- "$pattern" "$log"; then
        echo "passed: $log"
        exit 0
    fi
    tail -n 30 "$log"
    echo "FAILED (exit $status): $log"
    exit 1
fi

if [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "failed as expected (exit $status): $log"
    grep -m 3 -- "$pattern" "$log"
    exit 0
fi
tail -n 30 "$log"
echo "SELFTEST FAILED: expected a failure matching '$pattern', got exit $status: $log"
exit 1
