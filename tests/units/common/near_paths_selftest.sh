#!/usr/bin/env bash
# Near-path listing self-test on hand-made routed designs
set -u -o pipefail

out=${1:?usage: near_paths_selftest.sh OUTPUT_DIR}
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
mkdir -p "$out"
cases=tests/cases/flow/near_paths
list="python3 flow/near_paths.py --clock clk_sys=100 --clock clk_tx=125 --margin 10"
passed=0
failed=0

result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
        sed 's/^/  /' "$out/case.log"
    fi
}

# The late clk_sys endpoint is listed; the early one and the other clock's are not
echo "case: good"
ok=1
if $list --out "$out/good.txt" $cases/good > "$out/case.log" 2>&1 \
    && grep -q "^good: 1 endpoints in 1 registers$" "$out/good.txt" \
    && grep -q "9.52 ns .*u_dst.late.DI from u_logic.decide" "$out/good.txt" \
    && ! grep -q "u_dst.early\|u_fast.edge" "$out/good.txt"; then
    ok=0
fi
result $ok "late endpoint listed, early and cross-clock endpoints left out"

# A wider margin takes the early endpoint in too
echo "case: wider margin"
ok=1
if python3 flow/near_paths.py --clock clk_sys=100 --clock clk_tx=125 --margin 12 --out "$out/wide.txt" \
        $cases/good > "$out/case.log" 2>&1 \
    && grep -q "^good: 2 endpoints in 2 registers$" "$out/wide.txt"; then
    ok=0
fi
result $ok "12 % margin lists both clk_sys endpoints"

# Inputs that must be refused
for name in bad_endpoint no_timings no_routed; do
    echo "case: $name (must be refused)"
    if $list --out "$out/$name.txt" $cases/$name > "$out/case.log" 2>&1; then
        result 1 "$name was accepted"
    elif grep -q "^FAIL " "$out/case.log"; then
        result 0 "$name refused: $(grep -m1 '^FAIL ' "$out/case.log" | cut -c1-120)"
    else
        result 1 "$name failed without a reason"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
