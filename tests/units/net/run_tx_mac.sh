#!/usr/bin/env bash
# Transmit MAC testbench and its planted faults
set -u -o pipefail
cd "$(dirname "$0")/../../.."

out=${1:?usage: run_tx_mac.sh BUILD_DIR}
limit=${TX_MAC_CPU_LIMIT:-120}
mkdir -p "$out"
passed=0
failed=0

for tool in iverilog vvp timeout prlimit sed cmp; do
    if ! command -v "$tool" >/dev/null; then
        echo "tx_mac: $tool is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Copy the unit for Icarus
# Icarus 13 refuses an enum state assigned from a conditional of two enum
# labels, so the copy gets an explicit cast there. The logic is unchanged.
prepare() {
    local dir=$1
    mkdir -p "$dir"
    cp rtl/net/net_tx_mac.sv "$dir/net_tx_mac.sv"
    sed -i "s/\(state[[:space:]]*<=[[:space:]]*\)\([a-z_]\+ ? [A-Z_]\+ : [A-Z_]\+\);/\1state_t'(\2);/" \
        "$dir/net_tx_mac.sv"
}

# Build the bench against one copy of the unit
build() {
    local dir=$1
    echo "tx_mac: building $dir/net_tx_mac.sv, log $dir/build.log"
    if ! iverilog -g2012 -Wall -Wno-timescale -o "$dir/tb.vvp" -s tb_net_tx_mac \
            tests/units/net/tb_net_tx_mac.sv "$dir/net_tx_mac.sv" rtl/net/net_crc32_byte.sv \
            >"$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        rm -f "$dir/tb.vvp"
        return 1
    fi
}

# Run the bench on the unit as written
# Each run is bounded by processor time, with a wall-clock backstop, so that
# a busy machine does not fail it.
status=0
prepare "$out/good"
if build "$out/good"; then
    echo "tx_mac: running, log $out/good/run.log"
    timeout $((limit * 60)) prlimit --cpu="$limit" vvp -N "$out/good/tb.vvp" >"$out/good/run.log" 2>&1 || status=$?
    grep -E '^tx_mac: (case|PASS|FAIL|gap|frame lengths|[0-9]+ frames)' "$out/good/run.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/good/run.log" | tail -n 1)
    if [ "$status" -eq 0 ] && [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        passed=$((passed + 1))
        echo "tx_mac: bench passed ($summary)"
    else
        failed=$((failed + 1))
        echo "tx_mac: FAIL bench (exit $status, summary '${summary:-none}')"
    fi
else
    failed=$((failed + 1))
    echo "tx_mac: FAIL bench does not build"
fi

# Plant a fault in a copy and expect the bench to catch it
plant() {
    local name=$1 edit=$2 expect=$3 dir=$4
    local status=0
    prepare "$dir"
    cp "$dir/net_tx_mac.sv" "$dir/unplanted.sv"
    sed -i "$edit" "$dir/net_tx_mac.sv"
    if cmp -s "$dir/unplanted.sv" "$dir/net_tx_mac.sv"; then
        failed=$((failed + 1))
        echo "tx_mac: FAIL planted $name fault, the sed found no line to change"
    elif ! build "$dir"; then
        failed=$((failed + 1))
        echo "tx_mac: FAIL planted $name copy does not build"
    else
        echo "tx_mac: running the planted $name copy, log $dir/run.log"
        timeout $((limit * 60)) prlimit --cpu="$limit" vvp -N "$dir/tb.vvp" +stop_at_failure >"$dir/run.log" 2>&1 || status=$?
        if [ "$status" -ne 0 ] && grep -q "^tx_mac: FAIL $expect" "$dir/run.log"; then
            passed=$((passed + 1))
            grep -m 3 "^tx_mac: FAIL $expect" "$dir/run.log" | sed 's/^/  /'
            grep "^tx_mac: frame lengths" "$dir/run.log" | sed 's/^/  /'
            echo "tx_mac: planted $name fault caught"
        else
            failed=$((failed + 1))
            echo "tx_mac: FAIL planted $name fault not caught (exit $status, log $dir/run.log)"
        fi
    fi
}

# Pad short frames to 58 bytes
plant padding \
    "s/^\([[:space:]]*localparam[[:space:]]\+int[[:space:]]\+MIN_BYTES[[:space:]]*=[[:space:]]*\)60;/\158;/" \
    "padding" "$out/planted"

# Shorten the gap
# With GAP at 12 the unit idles 14 cycles between waiting frames, so a GAP of
# 9 leaves 11 byte times, one below the limit.
plant gap \
    "s/^\([[:space:]]*localparam[[:space:]]\+int[[:space:]]\+GAP[[:space:]]*=[[:space:]]*\)12;/\19;/" \
    "gap of" "$out/planted_gap"

# Send short entries as frames, as before the header check
plant short \
    "s/^\([[:space:]]*wire[[:space:]]\+short_entry[[:space:]]*=\).*;/\1 1'b0;/" \
    "lengths 0 to 13 dropped" "$out/planted_short"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
