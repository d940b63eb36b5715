`verilator_config
// Package constants are shared by every unit
lint_off -rule UNUSEDPARAM -file "*/txe_pkg.sv"
// Low bit of the adder's carry-in trick
lint_off -rule UNUSEDSIGNAL -file "*/txe_fp32_add.sv" -match "*raw_low*"
