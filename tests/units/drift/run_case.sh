#!/usr/bin/env bash
# Drift bench case with its expected outcome
set -uo pipefail

bench="${1:?usage: run_case.sh BENCH CASES NAME pass|fail:CHECK LOG}"
cases="${2:?}"
name="${3:?}"
expect="${4:?}"
log="${5:?}"
limit="${DRIFT_TIMEOUT:-1800}"

if [ ! -x "$bench" ]; then
    echo "run_case: $bench is missing"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$(dirname "$log")"

# Run with progress on the console
echo "run_case: $name with $bench, expected $expect"
status=0
timeout "$limit" "$bench" "$cases" "$name" 2>&1 | tee "$log" || status=$?
summary=$(tail -n 1 "$log")
if ! [[ "$summary" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "run_case: $name ended without a summary line (exit $status)"
    echo "0 passed, 1 failed"
    exit 1
fi
failed=${BASH_REMATCH[2]}

# Judge the outcome
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && [ "$failed" -eq 0 ]; then
        echo "run_case: $name passed"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "run_case: $name FAILED (exit $status, '$summary')"
    echo "0 passed, 1 failed"
    exit 1
fi
wanted="${expect#fail:}"
if [ "$status" -eq 1 ] && [ "$failed" -gt 0 ] && grep -q "^FAIL  .*$wanted" "$log"; then
    echo "run_case: $name failed '$wanted' as it must"
    grep "^FAIL  .*$wanted" "$log" | head -n 4
    echo "1 passed, 0 failed"
    exit 0
fi
echo "run_case: $name was not caught by '$wanted' (exit $status, '$summary')"
echo "0 passed, 1 failed"
exit 1
