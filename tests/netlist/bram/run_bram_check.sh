#!/usr/bin/env bash
# DP16KD model against the RTL of the image's block RAM shapes
set -uo pipefail

out="$1"
mkdir -p "$out"

fail() {
    echo "bram: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in yosys yosys-config verilator; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
cells="$(yosys-config --datdir)/ecp5"
[ -f "$cells/common_sim.vh" ] || fail "Yosys ECP5 cell models not found in $cells"

# Synthesize the shapes with the flow's own script
echo "bram: synthesizing bram_check with flow/synth.tcl"
FLOW_TOP=bram_check FLOW_OUT="$out" FLOW_FILES=tests/netlist/bram/bram_check.sv \
    yosys -q -l "$out/synth.log" -c flow/synth.tcl > /dev/null 2>&1 || fail "synthesis failed"
count=$(awk '$2 == "DP16KD" { print $1 }' "$out/utilization.txt")
[ "${count:-0}" -eq 4 ] || fail "expected 4 DP16KD, synthesis gave ${count:-0}"
yosys -q -p "read_json $out/exciter.json; rename bram_check bram_check_netlist; write_verilog -noattr $out/bram_netlist.v" \
    > "$out/write.log" 2>&1 || fail "Yosys could not write the netlist"

# Build and run the RTL and the netlist side by side
echo "bram: building the comparison"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_bram_check -I"$cells" -Mdir "$out/obj" \
    tests/netlist/bram/tb_bram_check.sv tests/netlist/bram/bram_check.sv "$out/bram_netlist.v" \
    "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tests/netlist/dp16kd_model.sv > "$out/build.log" 2>&1 || {
    grep -A4 '%Error' "$out/build.log" | head -20
    fail "the comparison did not build"
}
"$out/obj/Vtb_bram_check" > "$out/run.log" 2>&1
grep -v '^- ' "$out/run.log"
tail -n 5 "$out/run.log" | grep -q '^1 passed, 0 failed$'
