#!/usr/bin/env bash
# Growth table on broken statistics
set -u

source_run=$1
work=$2
release=$3
passed=0
failed=0

# Copy the RTL and statistics of a finished run
fresh() {
    rm -rf "$work"
    for side in release now; do
        mkdir -p "$work/$side"
        cp -r "$source_run/$side/src" "$work/$side/src"
        cp "$source_run/$side/utilization.json" "$work/$side/utilization.json"
    done
}

# Run the generator on the copy and expect its exit status and message
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    local output code=0
    output=$(python3 flow/growth.py --release "$release" --out "$work" --table "$work/table.rst" --reuse "$@" 2>&1) || code=$?
    if [ "$code" -eq "$status" ] && grep -q -- "$message" <<<"$output"; then
        echo "growth-selftest: $name ok (exit $code, '$(grep -m1 -- "$message" <<<"$output")')"
        passed=$((passed + 1))
    else
        echo "growth-selftest: $name FAILED (exit $code, expected $status with '$message')"
        echo "$output" | tail -5
        failed=$((failed + 1))
    fi
}

# Edit one statistics file in place
edit() {
    python3 - "$1" "$2" <<'PY'
import json, sys
path, action = sys.argv[1], sys.argv[2]
stat = json.load(open(path))
modules = stat["modules"]
scheduler = next(name for name in modules if "$exciter_top.u_scheduler" in name)
fm = next(name for name in modules if "$exciter_top.g_station[1].u_fm" in name)
if action == "drop-unit":
    del modules[scheduler]
elif action == "bad-count":
    modules[fm]["num_cells_by_type"]["LUT4"] = "12a"
elif action == "no-counts":
    del modules[fm]["num_cells_by_type"]
elif action == "extra-lut":
    modules[fm]["num_cells_by_type"]["LUT4"] += 1
json.dump(stat, open(path, "w"))
PY
}

if [ ! -f "$source_run/now/utilization.json" ] || [ ! -f "$source_run/release/utilization.json" ]; then
    echo "growth-selftest: FAILED, no finished run in $source_run (run make growth first)"
    echo "0 passed, 1 failed"
    exit 1
fi

fresh
expect "unchanged statistics" 0 "table written" --new u_serial

fresh
edit "$work/release/utilization.json" drop-unit
expect "scheduler missing in the release" 1 "u_scheduler .* missing from the synthesis statistics" --new u_serial

fresh
edit "$work/now/utilization.json" bad-count
expect "count that is no number" 1 "not a number" --new u_serial

fresh
edit "$work/now/utilization.json" no-counts
expect "unit without counts" 1 "no cell counts" --new u_serial

fresh
edit "$work/now/utilization.json" extra-lut
expect "units not adding up" 1 "adds up to" --new u_serial

fresh
head -c 5000 "$source_run/now/utilization.json" > "$work/now/utilization.json"
expect "cut statistics" 1 "cannot read" --new u_serial

fresh
expect "new unit not listed" 1 "u_serial is not in the release"

fresh
expect "listed unit not new" 1 "u_delay is listed with --new" --new u_serial --new u_delay

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
