#!/usr/bin/env bash
# Scheduler unit testbench cases
set -u -o pipefail

binary=$1
logs=$2
shift 2
mkdir -p "$logs"
rm -f "$logs"/*.status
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

# Run the cases side by side, then judge each summary line in order
# Bound each case by processor time, with a wall-clock backstop
# A wall-clock limit alone failed audio_stall_return at load 100 (CI beside a
# release run), while the case needs well under a minute of a processor.
jobs=${SCHED_JOBS:-8}
cpu_limit=${SCHED_CPU_LIMIT:-600}
for case in "$@"; do
    name=$(basename "$case" .txt)
    echo "sched: starting case $name"
    ( status=0
      timeout 7200 prlimit --cpu="$cpu_limit" "$binary" "$case" > "$logs/$name.log" 2>&1 || status=$?
      echo "$status" > "$logs/$name.status" ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait

for case in "$@"; do
    name=$(basename "$case" .txt)
    log=$logs/$name.log
    status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
    summary=$(tail -n 1 "$log" 2>/dev/null)
    grep -E '^FAIL' "$log" 2>/dev/null | head -5 | sed 's/^/  /'
    if [ "$status" = "0" ] && [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        passed=$((passed + 1))
        echo "sched: case $name ok ($summary)"
    else
        failed=$((failed + 1))
        echo "sched: case $name FAILED (exit $status, last line '$summary', log $log)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
