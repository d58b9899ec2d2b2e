#!/usr/bin/env bash
# Time base unit runs
set -uo pipefail
cd "$(dirname "$0")/../../.."

out="${1:?usage: run.sh OUTPUT_DIR [SEEDS]}"
seeds="${2:-1 2 3}"
cases="normal glitch missing early rearm freerun refloss bbreset bbreset_nosys bbreset_then_sys freerun_lost
       freerun_rearm freerun_hold freerun_hold_nosys freerun_relabel freerun_relabel_hold
       reset_copy_edges pps_group_reset_phase pps_sclk_stop"
long_cases="freerun_long_loss"

# Bound each run by processor time, with four times that in wall time as a
# backstop, so that a busy machine does not fail it
limit=300
mkdir -p "$out"

for tool in verilator timeout prlimit; do
    if ! command -v "$tool" >/dev/null; then
        echo "time: $tool is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Build the testbench, and a copy with a second of 1,024 ticks for the long cases
build() {
    local dir=$1
    shift
    echo "time: building $dir with Verilator, log $out/$dir.log"
    if ! verilator --binary --timing --x-initial-edge -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            -Isim/ecp5 -Irtl/common "$@" sim/ecp5/models.vlt tests/units/time/tb_time.sv sim/ecp5/*.sv \
            rtl/common/*.sv rtl/clk/*.sv rtl/time/*.sv --top-module tb_time \
            -Mdir "$out/$dir" -o tb_time > "$out/$dir.log" 2>&1; then
        tail -20 "$out/$dir.log"
        echo "time: build of $dir failed"
        echo "0 passed, 1 failed"
        exit 1
    fi
}
build obj
build obj_long -GTPS=1024

# Run every case and seed side by side, the long cases on the first seed only
first_seed=${seeds%% *}
run_one() {
    local case_name=$1 seed=$2 dir=$3 log="$out/$1.$2.log"
    timeout $((4 * limit)) prlimit --cpu="$limit:$((limit + 60))" "$out/$dir/tb_time" +case="$case_name" \
        +ecp5_seed="$seed" > "$log" 2>&1
    echo "rc=$?" >> "$log"
}
export -f run_one
export out limit
{
    for case_name in $long_cases; do
        echo "$case_name $first_seed obj_long"
    done
    for case_name in $cases; do
        for seed in $seeds; do
            echo "$case_name $seed obj"
        done
    done
} | xargs -P "$(nproc)" -n 3 bash -c 'run_one "$0" "$1" "$2"'

# Judge each run from its own summary line
passed=0
failed=0
parities=""
runs="$(for name in $long_cases; do echo "$name.$first_seed"; done)"
runs="$runs $(for name in $cases; do for seed in $seeds; do echo "$name.$seed"; done; done)"
for run in $runs; do
    case_name=${run%.*}
    seed=${run##*.}
    log="$out/$run.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    rc=$(sed -n 's/^rc=//p' "$log" | tail -1)
    checks_passed=${summary%% passed*}
    checks_failed=$(echo "$summary" | sed -n 's/.*, \([0-9]*\) failed/\1/p')
    if [ -n "$summary" ] && [ "$rc" = "0" ] && [ "$checks_failed" = "0" ] && [ "$checks_passed" -gt 0 ]; then
        passed=$((passed + 1))
        echo "time: PASS $case_name seed $seed ($summary)"
    else
        failed=$((failed + 1))
        echo "time: FAIL $case_name seed $seed (rc ${rc:-none}, ${summary:-no summary}), log $log"
        grep -E 'FAIL' "$log" | head -5
    fi
    parities="$parities$(sed -n 's/^time: parity \([01]\),.*/\1/p' "$log")"
done

# Both clk_bb parities must have been drawn
case "$parities" in
    *0*1*|*1*0*) passed=$((passed + 1)); echo "time: PASS both clk_bb parities covered" ;;
    *) failed=$((failed + 1)); echo "time: FAIL only parity '${parities:0:1}' was drawn, add seeds" ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
