`verilator_config
// The SRAM model is behavioural, with timed blocking assignments in its clocked process
lint_off -file "*sim/sram/*"
