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
# Without the forwarding, a counter picked in two consecutive cycles reads
# the RAM word before the first write lands and counts once.
planted=$out/planted
mkdir -p "$planted"
cp rtl/net/net_regs.sv "$planted/net_regs.sv"
sed -i "s/^\([[:space:]]*wire[[:space:]]\+forward[[:space:]]*=\).*;/\1 1'b0;/" "$planted/net_regs.sv"
status=0
if cmp -s rtl/net/net_regs.sv "$planted/net_regs.sv"; then
    failed=$((failed + 1))
    echo "regs: FAIL planted fault, the sed found no forwarding line to change"
elif ! build "$planted/net_regs.sv" "$planted"; then
    failed=$((failed + 1))
    echo "regs: FAIL planted copy does not build"
else
    echo "regs: running the planted copy, log $planted/run.log"
    timeout "$limit" vvp -N "$planted/tb.vvp" >"$planted/run.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] && grep -q '^regs: FAIL back to back' "$planted/run.log"; then
        passed=$((passed + 1))
        grep -m 3 '^regs: FAIL back to back' "$planted/run.log" | sed 's/^/  /'
        echo "regs: planted forwarding fault caught"
    else
        failed=$((failed + 1))
        echo "regs: FAIL planted forwarding fault not caught (exit $status, log $planted/run.log)"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
