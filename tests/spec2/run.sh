#!/usr/bin/env bash
# Spec2 bench runner
set -u -o pipefail

if [ $# -lt 4 ] || [ $(( ($# - 1) % 3 )) -ne 0 ]; then
    echo "usage: run.sh LOGDIR {pass|fail} BENCH CASES [...]"
    echo "0 passed, 1 failed"
    exit 1
fi
logs=$1
shift
mkdir -p "$logs"
timeout_seconds=${SPEC2_TIMEOUT:-240}
passed=0
failed=0

while [ $# -gt 0 ]; do
    want=$1
    bench=$2
    cases=$3
    shift 3
    name=$(basename "$cases" .txt)
    log=$logs/$name.log

    # Refuse a missing bench or case file
    read -ra command <<<"$bench"
    if [ ! -x "${command[0]}" ] || [ ! -f "$cases" ]; then
        echo "run.sh: $name: missing bench $bench or case file $cases"
        failed=$((failed + 1))
        continue
    fi

    echo "run.sh: $name on $(basename "${command[-1]}"), expecting it to $want"
    if [ "$want" = pass ]; then
        timeout "$timeout_seconds" "${command[@]}" "$cases" 2>&1 | tee "$log"
        status=${PIPESTATUS[0]}
    else
        timeout "$timeout_seconds" "${command[@]}" "$cases" >"$log" 2>&1
        status=$?
        grep -E '^(FAIL|case)' "$log" | sed 's/^/  /'
    fi

    # Take the tally from the last line, or count the run as one failure
    summary=$(tail -n 1 "$log")
    if ! [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        echo "run.sh: $name ended without a tally (status $status, 124 is a time-out)"
        failed=$((failed + 1))
        continue
    fi
    bench_passed=${BASH_REMATCH[1]}
    bench_failed=${BASH_REMATCH[2]}

    # A planted fault must be caught by at least one failing check
    if [ "$want" = fail ]; then
        if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ "$bench_failed" -gt 0 ]; then
            echo "run.sh: $name: planted fault caught ($bench_failed checks failed)"
            passed=$((passed + 1))
        else
            echo "run.sh: $name: planted fault NOT caught (status $status, $summary)"
            failed=$((failed + 1))
        fi
        continue
    fi

    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
    if [ "$status" -ne 0 ] && [ "$bench_failed" -eq 0 ]; then
        echo "run.sh: $name exited with status $status"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
