#!/usr/bin/env bash
# Port counter testbench and its planted fault
set -u -o pipefail
cd "$(dirname "$0")/../../.."

out=${1:?usage: run_regs.sh BUILD_DIR}
limit=300
mkdir -p "$out"
passed=0
failed=0

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "regs: $tool is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Build the bench against one copy of the unit
build() {
    local rtl=$1 dir=$2
    mkdir -p "$dir"
    echo "regs: building $rtl, log $dir/build.log"
    if ! iverilog -g2012 -Wall -Wno-timescale -o "$dir/tb.vvp" -s tb_net_regs \
            tests/units/net/tb_net_regs.sv "$rtl" >"$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        rm -f "$dir/tb.vvp"
        return 1
    fi
}

# Run the bench on the unit as written
status=0
if build rtl/net/net_regs.sv "$out/good"; then
    echo "regs: running, log $out/good/run.log"
    timeout "$limit" vvp -N "$out/good/tb.vvp" >"$out/good/run.log" 2>&1 || status=$?
    grep -E '^regs: (case|PASS|FAIL|read|write|random)' "$out/good/run.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/good/run.log" | tail -n 1)
    if [ "$status" -eq 0 ] && [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        passed=$((passed + 1))
        echo "regs: bench passed ($summary)"
    else
        failed=$((failed + 1))
        echo "regs: FAIL bench (exit $status, summary '${summary:-none}')"
    fi
else
    failed=$((failed + 1))
    echo "regs: FAIL bench does not build"
fi

# Plant a fault in a copy and expect the bench to catch it
plant() {
    local name=$1 edit=$2 expect=$3 dir=$4
    local status=0
    mkdir -p "$dir"
    cp rtl/net/net_regs.sv "$dir/net_regs.sv"
    sed -i "$edit" "$dir/net_regs.sv"
    if cmp -s rtl/net/net_regs.sv "$dir/net_regs.sv"; then
        failed=$((failed + 1))
        echo "regs: FAIL planted $name fault, the sed found no line to change"
    elif ! build "$dir/net_regs.sv" "$dir"; then
        failed=$((failed + 1))
        echo "regs: FAIL planted $name copy does not build"
    else
        echo "regs: running the planted $name copy, log $dir/run.log"
        timeout "$limit" vvp -N "$dir/tb.vvp" >"$dir/run.log" 2>&1 || status=$?
        if [ "$status" -ne 0 ] && grep -q "^regs: FAIL $expect" "$dir/run.log"; then
            passed=$((passed + 1))
            grep -m 3 "^regs: FAIL $expect" "$dir/run.log" | sed 's/^/  /'
            echo "regs: planted $name fault caught"
        else
            failed=$((failed + 1))
            echo "regs: FAIL planted $name fault not caught (exit $status, log $dir/run.log)"
        fi
    fi
}

# Drop the forwarding
# Without it, a counter picked in two consecutive cycles reads the RAM word
# before the first write lands and counts once.
plant forwarding \
    "s/^\([[:space:]]*wire[[:space:]]\+forward[[:space:]]*=\).*;/\1 1'b0;/" \
    "back to back" "$out/planted"

# Serve the highest pending entry first
# Reversing the pick loop lets the highest pending entry win, so every write
# with all sixteen pending lands in the wrong cycle.
plant order \
    "/^[[:space:]]*service_valid[[:space:]]*=[[:space:]]*1'b0;/,/^[[:space:]]*service_valid[[:space:]]*=[[:space:]]*1'b1;/s/for[[:space:]]*(int i = COUNTERS - 1; i >= 0; i--)/for (int i = 0; i < COUNTERS; i++)/" \
    "lowest entry first" "$out/planted_order"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
