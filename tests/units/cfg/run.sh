#!/usr/bin/env bash
# Configuration mirror runs
set -uo pipefail
cd "$(dirname "$0")/../../.."

out="${1:?usage: run.sh OUTPUT_DIR}"
limit=300
mkdir -p "$out"

for tool in verilator timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "cfg: $tool is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Build the testbench
echo "cfg: building with Verilator, log $out/build.log"
if ! verilator --binary --timing --x-initial-edge -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -Irtl/common tests/units/cfg/tb_cfg.sv rtl/top/cfg_mirror.sv rtl/top/cfg_commit.sv rtl/top/reg_fabric.sv \
        rtl/top/reg_fabric_bb.sv rtl/top/station_regs.sv rtl/sched/regbridge_bbr.sv \
        rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
        --top-module tb_cfg -Mdir "$out/obj" -o tb_cfg > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "cfg: build failed"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run and judge from the summary line
echo "cfg: running, log $out/run.log"
timeout "$limit" "$out/obj/tb_cfg" > "$out/run.log" 2>&1
rc=$?
cat "$out/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
checks_passed=${summary%% passed*}
checks_failed=$(echo "$summary" | sed -n 's/.*, \([0-9]*\) failed/\1/p')
if [ "$rc" != "0" ] || [ -z "$summary" ] || [ "$checks_failed" != "0" ] || [ "${checks_passed:-0}" -lt 90 ]; then
    echo "cfg: run failed (exit $rc, summary '${summary:-none}')"
    exit 1
fi
echo "cfg: all checks passed"
