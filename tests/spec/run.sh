#!/usr/bin/env bash
# Spec bench runner
set -u -o pipefail

if [ $# -lt 3 ] || [ $(( ($# - 1) % 2 )) -ne 0 ]; then
    echo "usage: run.sh LOGDIR BENCH CASES [BENCH CASES ...]"
    echo "0 passed, 1 failed"
    exit 1
fi
logs=$1
shift
mkdir -p "$logs"
timeout_seconds=${SPEC_TIMEOUT:-900}
passed=0
failed=0

while [ $# -gt 0 ]; do
    bench=$1
    cases=$2
    shift 2
    name=$(basename "$cases" .txt)
    log=$logs/$name.log

    # Refuse a missing bench or case file
    if [ ! -x "$bench" ] || [ ! -f "$cases" ]; then
        echo "run.sh: $name: missing bench $bench or case file $cases"
        failed=$((failed + 1))
        continue
    fi

    echo "run.sh: $name on $(basename "$bench")"
    timeout "$timeout_seconds" "$bench" "$cases" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}

    # Take the tally from the last line, or count the run as one failure
    summary=$(tail -n 1 "$log")
    if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
        if [ "$status" -ne 0 ] && [ "${BASH_REMATCH[2]}" -eq 0 ]; then
            echo "run.sh: $name exited with status $status"
            failed=$((failed + 1))
        fi
    else
        echo "run.sh: $name ended without a tally (status $status, 124 is a time-out)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
