#!/usr/bin/env bash
# Serial bus masters runs
set -uo pipefail
cd "$(dirname "$0")/../../.."

out="${1:?usage: run.sh OUTPUT_DIR [SEEDS]}"
seeds="${2:-1 2 3}"
plants=tests/cases/serial/plants.txt
limit=300
mkdir -p "$out"

fail() {
    echo "serial: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "$tool is missing"
done
[ -f "$plants" ] || fail "$plants is missing"

models="sim/serial/dac_serial_model.sv sim/serial/phy_mdio_model.sv"
bench=tests/units/serial/tb_serial.sv

# Build one bench from a tree of the masters
build() {
    local tree=$1 binary=$2 log=$3
    iverilog -g2012 -Wall -Wno-timescale -o "$binary" -s tb_serial "$bench" $models \
        "$tree/dac_serial.sv" "$tree/mdio_master.sv" "$tree/serial_regs.sv" > "$log" 2>&1
}

# Judge a log from its summary line
summary_of() {
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1
}

echo "serial: building the bench, log $out/build.log"
build rtl/serial "$out/tb.vvp" "$out/build.log" || { tail -20 "$out/build.log"; fail "build failed"; }

# Plant each fault in its own copy of the masters
echo "serial: building the planted faults"
names=()
checks=()
while IFS= read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    name=$(echo "$line" | awk -F ' @@ ' '{print $1}')
    tree="$out/plant-$name"
    rm -rf "$tree"
    mkdir -p "$tree"
    cp rtl/serial/*.sv "$tree/"
    if ! python3 - "$tree" "$line" <<'EOF'
import os
import sys

tree, line = sys.argv[1], sys.argv[2]
fields = [field.strip() for field in line.split(" @@ ")]
if len(fields) != 5:
    sys.exit(f"plant line has {len(fields)} fields, expected 5: {line}")
name, path, before, after, check = fields
target = os.path.join(tree, os.path.basename(path))
text = open(target).read()
if text.count(before) != 1:
    sys.exit(f"{name}: '{before}' found {text.count(before)} times in {path}, expected once")
open(target, "w").write(text.replace(before, after))
EOF
    then
        fail "cannot plant $name"
    fi
    build "$tree" "$tree/tb.vvp" "$tree/build.log" || { tail -10 "$tree/build.log"; fail "planted $name does not build"; }
    names+=("$name")
    checks+=("$(echo "$line" | awk -F ' @@ ' '{print $5}')")
done < "$plants"
[ "${#names[@]}" -gt 0 ] || fail "no planted fault in $plants"

# Run the seeds and the planted faults side by side
run_one() {
    local binary=$1 log=$2 seed=$3
    timeout "$limit" vvp -N "$binary" +seed="$seed" > "$log" 2>&1
    echo "rc=$?" >> "$log"
}
export -f run_one
export limit
{
    for seed in $seeds; do echo "$out/tb.vvp $out/seed$seed.log $seed"; done
    for name in "${names[@]}"; do echo "$out/plant-$name/tb.vvp $out/plant-$name/run.log 1"; done
} | xargs -P 4 -n 3 bash -c 'run_one "$0" "$1" "$2"'

passed=0
failed=0
for seed in $seeds; do
    log="$out/seed$seed.log"
    summary=$(summary_of "$log")
    rc=$(sed -n 's/^rc=//p' "$log" | tail -1)
    checks_failed=$(echo "$summary" | sed -n 's/.*, \([0-9]*\) failed/\1/p')
    if [ -n "$summary" ] && [ "$rc" = "0" ] && [ "$checks_failed" = "0" ] && [ "${summary%% passed*}" -ge 20 ]; then
        passed=$((passed + 1))
        echo "serial: PASS seed $seed ($summary)"
    else
        failed=$((failed + 1))
        echo "serial: FAIL seed $seed (rc ${rc:-none}, ${summary:-no summary}), log $log"
        grep -E '^FAIL' "$log" | head -8
    fi
done

for index in "${!names[@]}"; do
    name=${names[$index]}
    check=${checks[$index]}
    log="$out/plant-$name/run.log"
    if grep -qF "FAIL  $check (" "$log"; then
        passed=$((passed + 1))
        echo "serial: PASS planted $name caught by '$check'"
    else
        failed=$((failed + 1))
        echo "serial: FAIL planted $name not caught by '$check', log $log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
