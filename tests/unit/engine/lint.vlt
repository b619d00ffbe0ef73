`verilator_config
// The shared package holds the constants of every partition
lint_off -rule UNUSEDPARAM -file "*indri_pkg.sv"
