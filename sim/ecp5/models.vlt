`verilator_config
// The primitive models are behavioural and written for speed, not for synthesis style
lint_off -file "*sim/ecp5/*"
