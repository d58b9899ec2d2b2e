# Whole-design synthesis
yosys -import

set top   $::env(FLOW_TOP)
set out   $::env(FLOW_OUT)
set files [split [string trim $::env(FLOW_FILES)]]

# Read primitives and RTL
# The vendor cells go in as a library of empty modules, because read_slang
# does not see the parameters of cells loaded with read_verilog -lib.
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang --top $top --empty-blackboxes -v $cells {*}$files

# Map to the device
# Wide-LUT muxes stay on unless FLOW_NOWIDELUT is 1, because they cost no LUTs
# and shorten the deep select trees of the register maps.
set map_options {}
if {[info exists ::env(FLOW_NOWIDELUT)] && $::env(FLOW_NOWIDELUT) eq "1"} {
    lappend map_options -nowidelut
}
synth_ecp5 -top $top {*}$map_options
check -assert

# Write netlist and statistics
write_json $out/exciter.json
tee -q -o $out/utilization.json stat -json
tee -q -o $out/utilization.txt stat
