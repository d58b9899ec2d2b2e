#!/usr/bin/env bash
# Network bench on the Ethernet unit netlist
set -uo pipefail

out="$1"
mkdir -p "$out"

label=netlist-net
source "$(dirname "$0")/common.sh"

# Synthesize net_top with the flow's own script
echo "netlist-net: synthesizing net_top with flow/synth.tcl"
rtl="$(ls rtl/net/*.sv | paste -sd ' ') rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv rtl/common/peer_reset.sv rtl/common/sdp_ram.sv"
FLOW_TOP=net_top FLOW_OUT="$out" FLOW_FILES="$rtl" \
    yosys -q -l "$out/synth.log" -c flow/synth.tcl > /dev/null 2>&1 || {
    tail -20 "$out/synth.log"
    fail "synthesis failed"
}
grep -E "LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|IDDRX1F" "$out/utilization.txt"

echo "netlist-net: writing Verilog"
yosys -q -p "read_json $out/exciter.json; write_verilog -noattr $out/net_netlist.v" > "$out/write.log" 2>&1 ||
    fail "Yosys could not write the netlist"

# Check that every cell type has a model with behaviour
# The cell library is read without cells_sim.v, whose DP16KD is an empty
# black box that reads zero, so the block RAM model here takes its place.
models=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv tests/netlist/dp16kd_model.sv)
echo "netlist-net: cell types and their models"
python3 tests/netlist/cell_models.py --json "$out/exciter.json" --verilog "$out/net_netlist.v" --top net_top \
    "${models[@]}" || fail "a cell type of the netlist has no model with behaviour"

# Build the network bench on the netlist
echo "netlist-net: building the network bench"
verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module net_top -Isim/ecp5 -I"$cells" -Mdir "$out/obj" \
    -CFLAGS "-std=c++17 -O2 -iquote $PWD/tests/spec2/common -iquote $PWD/model/include" \
    sim/ecp5/models.vlt "$out/net_netlist.v" "${models[@]}" \
    "$PWD/model/src/host_link.cpp" "$PWD/tests/spec2/net/tb_spec2_net.cpp" > "$out/build.log" 2>&1 || {
    grep -A4 '%Error' "$out/build.log" | head -30
    fail "the network bench did not build on the netlist"
}

# Run the CI case files, the planted ones expected to fail
echo "netlist-net: running the network cases"
tests/spec2/run.sh "$out/logs" pass "$out/obj/Vnet_top" tests/cases/spec2/net.txt \
    fail "$out/obj/Vnet_top" tests/cases/spec2/net_plant.txt
