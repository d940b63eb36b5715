`verilator_config
// package constants that only the top level uses
lint_off -rule UNUSEDPARAM -file "*rtl/common/txe_pkg.sv"
// scan ports are declared for the chains stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/port/txe_port.sv" -match "*scan_*"
// queue occupancy is only needed by the staging buffer
lint_off -rule PINCONNECTEMPTY -file "*rtl/port/txe_disp_*.sv" -match "*count*"
