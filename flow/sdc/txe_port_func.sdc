# txe_port constraints, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name port_clk -period 1000 [get_ports port_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks port_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# scan_mode selects the port tree's clock, so it is held at port_clk in the flow as well, and core_clk never
# reaches the port-side registers in this mode.
set_case_analysis 0 [get_ports scan_mode]
# OpenSTA's clock network runs through constants, so check_setup would still see core_clk on every port-side
# register through the mux. The mux's core_clk leg is cut here, where scan_mode already holds it at 0.
set_disable_timing [get_pins -of_objects [get_nets u_port_clk_mux.test_leg] -filter "direction==input"]
# Sign-off sets SCAN_HELD in this mode, and the scan muxes are then held in their functional position.
# The flow leaves scan_en free instead, so that the chain links get hold repair at the functional clocks.
if {[info exists ::env(SCAN_HELD)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is static through each test phase, so no path from it needs timing in the flow.
  set_false_path -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl

# Link-layer buses, port_clk
# Every port_clk register of the engine sits in a partition, so the top has no tree of its own to count these
# budgets from. They count from the port_clk pin instead, and the partition absorbs its own insertion.
set link_inputs [get_ports {p_disp_valid p_disp_data* p_ret_valid p_ret_data*}]
set link_outputs [get_ports {p_disp_ready p_ret_ready}]
set_input_delay -clock port_clk -max 400 $link_inputs
set_input_delay -clock port_clk -min 0 $link_inputs
set_output_delay -clock port_clk -max 400 $link_outputs
set_output_delay -clock port_clk -min 0 $link_outputs

# Scan chain 2, port_clk
set outside [at_mean_arrival port_clk]
# Nothing samples the chains in this mode, and a chain may end on a flop anywhere in the partition.
# So the scan pins leave only 10% of the period outside, and shift holds them to the test budget.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[2]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[2]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2]}]

# Port reset, port_clk
set_input_delay {*}$outside -min 0 [get_ports port_rst_n]
set_input_delay {*}$outside -max 0 [get_ports port_rst_n]
# port_rst_n is asynchronous and feeds only its two-flop synchronizer, so it gets a bound in place of a budget.
set_max_delay -ignore_clock_latency 888 -from [get_ports port_rst_n]
# The synchronizer takes the edge at any time, so hold is not checked on the raw reset.
set_false_path -hold -from [get_ports port_rst_n]

# Crossbar buses, core_clk
set outside [at_mean_arrival core_clk]
set crossbar_inputs [get_ports {x_disp_ready x_disp_done x_ret_ready}]
set crossbar_outputs [get_ports {x_disp_valid x_disp_data* x_ret_valid x_ret_data*}]
set_input_delay {*}$outside -max 495 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max 495 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# Slot, flag, accumulator, control and event ports, core_clk
set inner_inputs [get_ports {slot_gnt_* acc_rdata* ctl_*}]
set inner_outputs [get_ports {slot_req_* flag_done_* acc_ce* acc_we* acc_addr* acc_wdata* evt_*}]
set_input_delay {*}$outside -max 666 $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max 666 $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# Core reset from the top's distribution register, core_clk
set_input_delay {*}$outside -max 444 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan chains 0 and 1, core_clk, 10% of the period as above
set_input_delay {*}$outside -max 89 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max 89 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]

# Crossings between port_clk and core_clk
# Gray write pointers, FIFO words and the port's live level cross into core_clk, through synchronizers or under a synchronized pointer.
# One core_clk period keeps the bits of a Gray pointer within one capture cycle of each other.
set_max_delay -ignore_clock_latency 888 -from [get_clocks port_clk] -to [get_clocks core_clk]
# Gray read pointers and the open and run levels cross back into port_clk, each through a synchronizer.
set_max_delay -ignore_clock_latency 888 -from [get_clocks core_clk] -to [get_clocks port_clk]
# The clocks are asynchronous, so hold between them means nothing. The bound above takes its place.
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
# Same reason in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
