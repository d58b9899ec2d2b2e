#!/usr/bin/env bash
# Upconverter unit cases
set -u -o pipefail

cases=$1
short_bench=$2
image_bench=$3
phase0_bench=$4
side_bench=$5
logs=$6
mkdir -p "$logs"
passed=0
failed=0

if [ ! -x "$short_bench" ] || [ ! -x "$image_bench" ] || [ ! -x "$phase0_bench" ] \
    || [ ! -x "$side_bench" ]; then
    echo "run.sh: testbench binary missing"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run each case line on the bench built for its second length and input phase
while read -r name settings; do
    case "$name" in ''|'#'*) continue ;; esac
    bench=$short_bench
    case " $settings " in *" tps=61440000 "*) bench=$image_bench ;; esac
    case " $settings " in *" input_phase=0 "*) bench=$phase0_bench ;; esac
    case " $settings " in *" bench=sclk_side "*) bench=$side_bench ;; esac
    log="$logs/$name.log"
    echo "running $name"
    if timeout 300 "$bench" "$name" $settings >"$log" 2>&1 \
        && [ "$(tail -n 1 "$log")" = "1 passed, 0 failed" ]; then
        passed=$((passed + 1))
        grep -E 'compared' "$log" | sed 's/^/ /'
    else
        failed=$((failed + 1))
        echo "  FAIL $name (log $log)"
        grep -E 'mismatch|too few|FAILED' "$log" | head -5 | sed 's/^/  /'
    fi
done <"$cases"

if [ $((passed + failed)) -eq 0 ]; then
    echo "run.sh: no cases in $cases"
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
