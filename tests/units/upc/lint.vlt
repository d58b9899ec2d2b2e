`verilator_config
// Vendor blackboxes have no bodies
lint_off -file "*/cells_bb.v"
