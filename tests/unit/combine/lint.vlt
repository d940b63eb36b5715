`verilator_config
// Package constants are shared by every unit
lint_off -rule UNUSEDPARAM -file "*/txe_pkg.sv"
