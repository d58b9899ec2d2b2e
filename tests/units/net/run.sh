#!/usr/bin/env bash
# Ethernet unit testbench cases
set -u -o pipefail

binary=$1
logs=${2:-build/net/logs}
planted=${3:-}
mkdir -p "$logs"
passed=0
failed=0

if [ ! -x "$binary" ]; then
    echo "net: testbench $binary is missing"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run one case and judge its summary line
# Each case is bounded by 600 s of processor time, with four times that in
# wall time as a backstop, so that a busy machine does not fail it.
for name in traffic subcarrier overflow resets reply_reset addresses_kept reply_tx_reset reply_opens_tx reset_reading reply_sys_reset reply_sys_reset_late stream_reset_sweep flush_phase_sweep reply_address_write fifo_reset_phase fifo_open_phase; do
    log=$logs/$name.log
    echo "net: running case $name"
    status=0
    timeout 2400 prlimit --cpu=600:660 "$binary" "$name" >"$log" 2>&1 || status=$?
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

# Expect the case to fail on the planted copy
# Its transmit FIFO ties read_busy low, so a clk_sys reset flushes the FIFO
# under the frame on the wire and the MAC sends stale words under a good FCS.
if [ -n "$planted" ]; then
    log=$logs/planted_flush.log
    status=0
    if [ -x "$planted" ]; then
        echo "net: running case reply_sys_reset on the planted copy, log $log"
        timeout 2400 prlimit --cpu=600:660 "$planted" reply_sys_reset >"$log" 2>&1 || status=$?
    else
        echo "net: planted copy $planted is missing" >"$log"
    fi
    if [ "$status" -ne 0 ] && grep -q '^FAIL .*reply on the wire leaves whole' "$log"; then
        passed=$((passed + 1))
        grep -E '^(FAIL|note .*(FCS|first difference))' "$log" | sed 's/^/  /'
        echo "net: planted flush fault caught"
    else
        failed=$((failed + 1))
        echo "net: FAIL planted flush fault not caught (exit $status, log $log)"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
