#!/usr/bin/env bash
# Lint each Ethernet module as its own top
set -u -o pipefail

out=$1
shift
mkdir -p "$out"
passed=0
failed=0

if ! command -v verilator >/dev/null; then
    echo "lint-net: verilator not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# Lint with the primitive models behind their own waiver file
for top in $(grep -ho '^module [a-z_0-9]*' rtl/net/*.sv | cut -d' ' -f2 | sort); do
    log=$out/$top.log
    echo "lint-net: verilator -Wall $top"
    if verilator --lint-only -Wall -Isim/ecp5 --top-module "$top" flow/lint_waivers.vlt sim/ecp5/models.vlt \
        sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv "$@" >"$log" 2>&1 && ! grep -q '^%' "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "lint-net: $top FAILED"
        grep '^%' "$log" | head -10
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
