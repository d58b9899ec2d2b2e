#!/usr/bin/env bash
# Serial bench on each planted fault
set -u -o pipefail
if [ $# -ne 3 ]; then
    echo "usage: plants.sh BUILDDIR TABLE CASES"
    echo "0 passed, 1 failed"
    exit 1
fi
build=$1
table=$2
cases=$3
root=$(pwd)
caught=0
missed=0

# List equivalent rows, which are kept but not run
awk -F'\t' '!/^#/ && NF == 5 && $4 == "equivalent" {print "plants.sh: row " $1 " is equivalent, not run"}' "$table"
rows=$(awk -F'\t' '!/^#/ && NF == 5 && $4 == "live" {print $1}' "$table")
if [ -z "$rows" ]; then
    echo "plants.sh: no live rows in $table"
    echo "0 passed, 1 failed"
    exit 1
fi

for row in $rows; do
    dir=$build/plant-$row
    mkdir -p "$dir"

    # Copy the RTL with the row's fault
    if ! python3 tests/spec2/serial/plant.py apply --table "$table" --row "$row" --out "$dir/rtl"; then
        echo "plants.sh: row $row cannot be applied"
        missed=$((missed + 1))
        continue
    fi

    # Build the bench on the copy
    if ! verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module serial_regs -Mdir "$dir/obj" \
        -CFLAGS "-std=c++17 -O2 -iquote $root/tests/spec2/common" \
        "$dir/rtl/dac_serial.sv" "$dir/rtl/mdio_master.sv" "$dir/rtl/serial_regs.sv" \
        "$root/tests/spec2/serial/tb_spec2_serial.cpp" >"$dir/build.log" 2>&1; then
        echo "plants.sh: row $row does not build, log $dir/build.log"
        missed=$((missed + 1))
        continue
    fi

    # Run every case, which must fail
    timeout 600 "$dir/obj/Vserial_regs" "$cases" >"$dir/run.log" 2>&1
    status=$?
    summary=$(tail -n 1 "$dir/run.log")
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [[ $summary =~ ^[0-9]+\ passed,\ ([0-9]+)\ failed$ ]] &&
        [ "${BASH_REMATCH[1]}" -gt 0 ]; then
        echo "plants.sh: row $row caught, $summary"
        grep '^FAIL' "$dir/run.log" | head -n 4 | sed 's/^/    /'
        caught=$((caught + 1))
    else
        echo "plants.sh: row $row NOT caught (status $status, $summary)"
        missed=$((missed + 1))
    fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
