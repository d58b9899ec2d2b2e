# Whole-design synthesis
yosys -import

set top   $::env(FLOW_TOP)
set out   $::env(FLOW_OUT)
set files [split [string trim $::env(FLOW_FILES)]]
set params {}
if {[info exists ::env(FLOW_PARAMS)]} {
    foreach param [split [string trim $::env(FLOW_PARAMS)]] { lappend params -G $param }
}

# Read primitives and RTL
# The vendor cells go in as a library of empty modules, because read_slang
# does not see the parameters of cells loaded with read_verilog -lib.
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set hierarchy {}
if {[info exists ::env(FLOW_KEEP)]} { set hierarchy --keep-hierarchy }
read_slang --top $top {*}$params {*}$hierarchy --empty-blackboxes -v $cells {*}$files

# Keep listed modules apart
# FLOW_KEEP names elaborated modules (one per instance) that flattening must
# leave whole, so that statistics can be read per unit. Brackets in the names
# become single-character wildcards because select reads them as a class.
if {[info exists ::env(FLOW_KEEP)]} {
    foreach module [split [string trim $::env(FLOW_KEEP)]] {
        setattr -mod -set keep_hierarchy 1 [string map {[ ? ] ?} $module]
    }
}

# Map to the device
# Map without PFUMX and L6MUX21 unless FLOW_WIDELUT is 1. On the upconverter
# and the sideband generator this took 2.3 % fewer LUT sites at the same Fmax
# (run 2026-12-21-flow-nowidelut).
set map_options {-nowidelut}
if {[info exists ::env(FLOW_WIDELUT)] && $::env(FLOW_WIDELUT) eq "1"} {
    set map_options {}
}
synth_ecp5 -top $top {*}$map_options
check -assert

# Write netlist and statistics
write_json $out/exciter.json
tee -q -o $out/utilization.json stat -json
tee -q -o $out/utilization.txt stat
