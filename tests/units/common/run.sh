#!/usr/bin/env bash
# Shared block testbenches
set -u -o pipefail

out=${1:-build/flow/units}
mkdir -p "$out"
here=$(dirname "$0")
root=$(cd "$here/../../.." && pwd)
passed=0
failed=0

# Run one testbench under one clock pairing
run_case() {
    local bench=$1
    shift
    local name="$bench ${*:-default}"
    local log="$out/$bench.$(echo "${*:-default}" | tr -c 'A-Za-z0-9.\n' '_').log"
    echo "running $name"
    if timeout 300 vvp -N "$out/$bench.vvp" "$@" >"$log" 2>&1 \
        && grep -q '^[0-9]* passed, 0 failed$' "$log"; then
        passed=$((passed + 1))
        grep -E '^[0-9]+ passed' "$log" | sed 's/^/  /'
    else
        failed=$((failed + 1))
        echo "  FAIL $name (log $log)"
        tail -5 "$log" | sed 's/^/  /'
    fi
}

# Compile each bench
for bench in tb_sync_blocks tb_async_fifo tb_handshake_xfer; do
    echo "compiling $bench"
    if ! iverilog -g2012 -Wall -Wno-timescale -o "$out/$bench.vvp" "$root/tests/units/common/$bench.sv" \
        "$root"/rtl/common/*.sv >"$out/$bench.compile.log" 2>&1; then
        cat "$out/$bench.compile.log"
        failed=$((failed + 1))
        rm -f "$out/$bench.vvp"
    fi
done

run_case tb_sync_blocks
run_case tb_async_fifo +wperiod=10 +rperiod=7.3
run_case tb_async_fifo +wperiod=7.3 +rperiod=10
run_case tb_async_fifo +wperiod=16.28 +rperiod=3.11
run_case tb_async_fifo +wperiod=3.11 +rperiod=16.28
run_case tb_handshake_xfer +src_period=10 +dst_period=16.28
run_case tb_handshake_xfer +src_period=16.28 +dst_period=3.3
run_case tb_handshake_xfer +src_period=8 +dst_period=8.01
run_case tb_handshake_xfer +src_period=3.11 +dst_period=16.28

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
