#!/usr/bin/env bash
# MULT18X18D model against the RTL of the image's product shapes
set -uo pipefail

out="$1"
model="${2:-tests/netlist/mult18x18d_model.sv}"
mkdir -p "$out"

fail() {
    echo "mult: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in yosys yosys-config verilator; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
cells="$(yosys-config --datdir)/ecp5"
[ -f "$cells/common_sim.vh" ] || fail "Yosys ECP5 cell models not found in $cells"
[ -f "$model" ] || fail "multiplier model $model is missing"

# Synthesize the shapes with the flow's own script
echo "mult: synthesizing mult_check with flow/synth.tcl"
FLOW_TOP=mult_check FLOW_OUT="$out" FLOW_FILES=tests/netlist/mult/mult_check.sv \
    yosys -q -l "$out/synth.log" -c flow/synth.tcl > /dev/null 2>&1 || fail "synthesis failed"
count=$(awk '$2 == "MULT18X18D" { print $1 }' "$out/utilization.txt")
echo "mult: synthesis gave ${count:-0} MULT18X18D"
[ "${count:-0}" -ge 11 ] || fail "expected at least 11 MULT18X18D, so that every product is in a multiplier"
yosys -q -p "read_json $out/exciter.json; rename mult_check mult_check_netlist; write_verilog -noattr $out/mult_netlist.v" \
    > "$out/write.log" 2>&1 || fail "Yosys could not write the netlist"

# Build and run the RTL and the netlist side by side
echo "mult: building the comparison with $model"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_mult_check -I"$cells" -Mdir "$out/obj" \
    tests/netlist/mult/tb_mult_check.sv tests/netlist/mult/mult_check.sv "$out/mult_netlist.v" \
    "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$model" > "$out/build.log" 2>&1 || {
    grep -A4 '%Error' "$out/build.log" | head -20
    fail "the comparison did not build"
}
"$out/obj/Vtb_mult_check" > "$out/run.log" 2>&1
cat "$out/run.log"
tail -n 5 "$out/run.log" | grep -q '^1 passed, 0 failed$'
