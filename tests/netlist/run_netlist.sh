#!/usr/bin/env bash
# Smoke case on the synthesized netlist
set -uo pipefail

out="$1"
model_lib="$2"
mkdir -p "$out"

label=netlist
source "$(dirname "$0")/common.sh"
[ -f "$model_lib" ] || fail "model library $model_lib is missing"
model_lib=$(realpath "$model_lib")

# Synthesize the short-second top with the flow's own script
# The image netlist counts 61,440,000 ticks a second, and the smoke case needs
# four PPS edges, which a gate-level run of full seconds cannot reach in hours.
echo "netlist: synthesizing exciter_short with flow/synth.tcl"
rtl=$(find rtl -name '*.sv' | sort | paste -sd ' ')
FLOW_TOP=exciter_short FLOW_OUT="$out" FLOW_FILES="$rtl tests/netlist/exciter_short.sv" \
    yosys -q -l "$out/synth.log" -c flow/synth.tcl > /dev/null 2>&1 || {
    tail -20 "$out/synth.log"
    fail "synthesis failed"
}
grep -E "Number of cells|LUT4|TRELLIS_FF|DP16KD|MULT18X18D" "$out/utilization.txt" | head -8

echo "netlist: writing Verilog"
yosys -q -p "read_json $out/exciter.json; write_verilog -noattr $out/exciter_netlist.v" > "$out/write.log" 2>&1 ||
    fail "Yosys could not write the netlist"

# Check that every cell type has a model with behaviour
# The cell library is read without cells_sim.v, whose DP16KD is an empty
# black box that reads zero, so tests/netlist/dp16kd_model.sv takes its place.
models=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" sim/ecp5/*.sv sim/sram/sram_model.sv tests/netlist/*_model.sv)
echo "netlist: cell types and their models"
python3 tests/netlist/cell_models.py --json "$out/exciter.json" --verilog "$out/exciter_netlist.v" --top exciter_short \
    "${models[@]}" || fail "a cell type of the netlist has no model with behaviour"

# Build the testbench on the netlist with the cell models in place
echo "netlist: building the testbench"
verilator --cc --exe --build --timing --no-sched-zero-delay -j 4 --prefix Vtb --top-module tb -Wno-fatal \
    -DTB_NETLIST --timescale 1ns/1ps -Mdir "$out/obj" -I"$cells" -Isim/ecp5 \
    -CFLAGS "-std=c++17 -O2 -I$PWD/tests/top -iquote $PWD/model/include" \
    sim/ecp5/models.vlt sim/sram/sram_model.vlt "$out/exciter_netlist.v" "${models[@]}" \
    sim/serial/dac_serial_model.sv sim/serial/phy_mdio_model.sv \
    tests/top/tb_exciter.sv tests/top/dac_capture.sv tests/top/rgmii_source.sv tests/top/rgmii_sink.sv \
    tests/top/main.cpp tests/top/harness.cpp tests/top/exciter_cases.cpp tests/top/aux_measure.cpp "$model_lib" \
    > "$out/build.log" 2>&1 || {
    grep -A4 '%Error' "$out/build.log" | head -30
    fail "the netlist testbench did not build"
}

# Run the case and take its summary
# NETLIST_CASE=registers gives a 6 ms case that only reads registers back.
case_name=${NETLIST_CASE:-smoke}
echo "netlist: running the $case_name case"
start=$(date +%s)
"$out/obj/Vtb" +case="$case_name" +ecp5_seed=1 +pps_offset_ns=4.0 +limit_ms=${NETLIST_LIMIT_MS:-80} > "$out/$case_name.log" 2>&1
status=$?
cat "$out/$case_name.log"
echo "netlist: $case_name case took $(( $(date +%s) - start )) s"

# Judge the log against the listed misses
# The netlist keeps no RTL hierarchy, so the testbench leaves out its probes of
# the delay lines, the tracker, the pulls, the FM input and the stream words
# that the scheduler takes. The smoke checks that compare those probes with
# the model cannot run there and must fail, and every other check must pass.
misses=()
if [ "$case_name" = smoke ]; then
    for station in 0 1 2 3; do
        misses+=(--miss "pulls of station $station equal the model"
                 --miss "rate tracker output of station $station equals the model"
                 --miss "audio at the FM input of station $station equals the model")
    done
    misses+=(--miss "DLY_STATUS unwritten bit of the model equals the RTL's"
             --miss "unwritten periods of the model equal the RTL's"
             --miss "delay-line verdicts fail exactly within the clk_sys outages"
             --miss "delay line of station 0 plays the tracker sample of DLY_DELAY periods before"
             --miss "stream packets reach the scheduler within the arrival window")
fi
python3 tests/netlist/judge_netlist.py "$out/$case_name.log" --status "$status" "${misses[@]}"
