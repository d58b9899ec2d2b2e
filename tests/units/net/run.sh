#!/usr/bin/env bash
# Ethernet unit testbench cases
set -u -o pipefail

binary=$1
logs=${2:-build/net/logs}
mkdir -p "$logs"
passed=0
failed=0

if [ ! -x "$binary" ]; then
    echo "net: testbench $binary is missing"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run one case and judge its summary line
for name in traffic overflow resets reply_reset addresses_kept reply_tx_reset reply_opens_tx reset_reading; do
    log=$logs/$name.log
    echo "net: running case $name"
    status=0
    timeout 600 "$binary" "$name" >"$log" 2>&1 || status=$?
    summary=$(tail -n 1 "$log")
    grep -E '^(FAIL|note)' "$log" | sed 's/^/  /'
    if [ "$status" -eq 0 ] && [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        passed=$((passed + 1))
        echo "net: case $name ok ($summary)"
    else
        failed=$((failed + 1))
        echo "net: case $name FAILED (exit $status, last line '$summary', log $log)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
