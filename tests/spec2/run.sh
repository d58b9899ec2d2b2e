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
timeout_seconds=${SPEC2_TIMEOUT:-900}
passed=0
failed=0

# Start every bench and case file side by side
declare -a wants benches names statuses
while [ $# -gt 0 ]; do
    wants+=("$1")
    benches+=("$2")
    names+=("$3")
    shift 3
done
for index in "${!names[@]}"; do
    read -ra command <<<"${benches[$index]}"
    cases=${names[$index]}
    log=$logs/$(basename "$cases" .txt).log
    if [ ! -x "${command[0]}" ] || [ ! -f "$cases" ]; then
        echo "missing bench ${command[0]} or case file $cases" >"$log"
        echo 127 >"$log.status"
        continue
    fi
    echo "run.sh: $(basename "$cases" .txt) on $(basename "${command[-1]}"), expecting it to ${wants[$index]}"
    ( timeout "$timeout_seconds" "${command[@]}" "$cases" >"$log" 2>&1; echo $? >"$log.status" ) &
done
wait

# Judge each run from its last line
for index in "${!names[@]}"; do
    want=${wants[$index]}
    name=$(basename "${names[$index]}" .txt)
    log=$logs/$name.log
    status=$(cat "$log.status" 2>/dev/null || echo 1)
    if [ "$want" = pass ]; then
        cat "$log"
    else
        grep -E '^(FAIL|case)' "$log" | sed 's/^/  /'
    fi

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

    echo "run.sh: $name: $summary"
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
    if [ "$status" -ne 0 ] && [ "$bench_failed" -eq 0 ]; then
        echo "run.sh: $name exited with status $status"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
