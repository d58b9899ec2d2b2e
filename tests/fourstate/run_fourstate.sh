#!/usr/bin/env bash
# Four-state start-up run of exciter_top in Icarus
set -uo pipefail

out="$1"
ticks_per_second="$2"
mkdir -p "$out"

fail() {
    echo "fourstate: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in yosys yosys-config iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Elaborate the RTL into plain Verilog
# Icarus does not parse every SystemVerilog construct of the units, so Yosys
# elaborates them first and keeps the vendor cells as instances for the models.
packages=$(find rtl -name '*_pkg.sv' | sort | tr '\n' ' ')
sources=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort | tr '\n' ' ')
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
echo "fourstate: elaborating exciter_top with Yosys"
yosys -q -l "$out/yosys.log" -p "read_slang --top exciter_top --empty-blackboxes -G TICKS_PER_SECOND=$ticks_per_second \
    -v $cells $packages $sources; hierarchy -top exciter_top; setattr -set keep 1 exciter_top/w:rst_*; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; \
    write_verilog -noattr $out/exciter_rtl.v" >/dev/null 2>&1 || {
    grep -i -A4 error "$out/yosys.log" | head -20
    fail "Yosys could not elaborate exciter_top"
}

# Compile with the primitive models
echo "fourstate: compiling with Icarus"
iverilog -g2012 -o "$out/tb_fourstate.vvp" -s tb_fourstate -I sim/ecp5 \
    "$out/exciter_rtl.v" sim/ecp5/*.sv tests/fourstate/tb_fourstate.sv > "$out/iverilog.log" 2>&1 || {
    head -20 "$out/iverilog.log"
    fail "Icarus could not compile the testbench"
}

# Run with a planted unknown, which the check must report
echo "fourstate: running with an unknown planted on led"
timeout 1200 vvp -n "$out/tb_fourstate.vvp" +plant_unknown +watch_ns=3000 > "$out/planted.log" 2>&1
grep -q '^FAIL  led unknown' "$out/planted.log" || fail "the planted unknown on led was not reported"
echo "pass  planted unknown on led reported"

# Run and take the summary from the last line
echo "fourstate: running"
timeout 1200 vvp -n "$out/tb_fourstate.vvp" > "$out/run.log" 2>&1
status=$?
grep -v '^VCD\|\$finish called' "$out/run.log" | grep -v -E '^[0-9]+ passed, [0-9]+ failed$'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
[ -n "$summary" ] || fail "the run printed no summary"
passed=$(( ${summary%% passed*} + 1 ))
failed=${summary##*passed, }
failed=${failed%% failed}
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
