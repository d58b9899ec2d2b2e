#!/usr/bin/env bash
# Scheduler unit testbench cases
set -u -o pipefail

binary=$1
logs=$2
shift 2
mkdir -p "$logs"
passed=0
failed=0

if [ ! -x "$binary" ]; then
    echo "sched: testbench $binary is missing"
    echo "0 passed, 1 failed"
    exit 1
fi
if [ $# -eq 0 ]; then
    echo "sched: no cases given"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run one case and judge its summary line
for case in "$@"; do
    name=$(basename "$case" .txt)
    log=$logs/$name.log
    echo "sched: running case $name"
    status=0
    timeout 600 "$binary" "$case" > "$log" 2>&1 || status=$?
    summary=$(tail -n 1 "$log")
    grep -E '^FAIL' "$log" | head -5 | sed 's/^/  /'
    if [ "$status" -eq 0 ] && [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        passed=$((passed + 1))
        echo "sched: case $name ok ($summary)"
    else
        failed=$((failed + 1))
        echo "sched: case $name FAILED (exit $status, last line '$summary', log $log)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
