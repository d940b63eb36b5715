# txe_top constraints, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 888 [get_ports core_clk]
foreach i {0 1 2 3} {
  create_clock -name port_clk$i -period 1000 [get_ports port_clk$i]
}
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks port_clk*]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# Sign-off sets SCAN_HELD in this mode, and the scan muxes are then held in their functional position.
# The flow leaves both pins free instead, so that the chain links get hold repair at the functional clocks.
if {[info exists ::env(SCAN_HELD)]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  # Both pins are static through each test phase, so no path from them needs timing in the flow.
  set_false_path -from [get_ports {scan_en scan_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have only a typical timing view, so their arcs carry twice the usual derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# Link-layer buses, scan chains 2, 5, 8 and 11, and port resets, port_clk0 to port_clk3
foreach i {0 1 2 3} {
  set outside [at_mean_arrival port_clk$i]
  set chain [expr {3 * $i + 2}]
  set link_inputs [get_ports "p${i}_disp_valid p${i}_disp_data* p${i}_ret_valid p${i}_ret_data*"]
  set link_outputs [get_ports "p${i}_disp_ready p${i}_ret_ready"]
  # These budgets count from the port_clk pin, as the partition's do. at_mean_arrival gives the same while the
  # partition is a timing view, but in a flat netlist it picks a partition flop, 185 ps after the pin at SS.
  set_input_delay -clock port_clk$i -max 350 $link_inputs
  set_input_delay -clock port_clk$i -min 0 $link_inputs
  set_output_delay -clock port_clk$i -max 350 $link_outputs
  set_output_delay -clock port_clk$i -min 0 $link_outputs

  # Scan chain 3i + 2
  # Nothing samples the chains in this mode, and a chain may end on a flop anywhere in its partition.
  # So the scan pins get only 10% of the period outside, and shift holds them to the test budget.
  set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]

  # Port reset, passed to the partition's own synchronizer
  set_input_delay {*}$outside -min 0 [get_ports port_rst_n$i]
  set_input_delay {*}$outside -max 0 [get_ports port_rst_n$i]
}
# The port resets are asynchronous and run straight to the partitions' synchronizers, so they get a bound in place of a budget.
set_max_delay -ignore_clock_latency 888 -from [get_ports port_rst_n*]
# A synchronizer takes the edge at any time, so hold is not checked on a raw reset.
set_false_path -hold -from [get_ports port_rst_n*]

# Crossbar and flag buses, core_clk
set outside [at_mean_arrival core_clk]
set crossbar_inputs [get_ports {x*_disp_ready x*_disp_done x*_ret_ready xf_ready}]
set crossbar_outputs [get_ports {x*_disp_valid x*_disp_data* x*_ret_valid x*_ret_data* xf_valid xf_data*}]
set_input_delay {*}$outside -max 445 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max 445 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# Core scan chains, 10% of the period as above
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10]
  scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 89 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 89 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# Core reset
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and feeds only its two-flop synchronizer, so it gets a bound in place of a budget.
set_max_delay -ignore_clock_latency 888 -from [get_ports core_rst_n]
# The synchronizer takes the edge at any time, so hold is not checked on the raw reset.
set_false_path -hold -from [get_ports core_rst_n]

# Register port, cfg_clk
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Scan chain 15, 10% of the period as above
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Register-port reset
set_input_delay {*}$outside -min 0 [get_ports cfg_rst_n]
set_input_delay {*}$outside -max 0 [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous and feeds only its two-flop synchronizer, so it gets a bound in place of a budget.
set_max_delay -ignore_clock_latency 888 -from [get_ports cfg_rst_n]
# The synchronizer takes the edge at any time, so hold is not checked on the raw reset.
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between cfg_clk and core_clk
# The request toggle crosses into core_clk through a synchronizer, with address and data held until the acknowledge.
# One core_clk period keeps every held bit settled before the synchronized toggle is used.
set_max_delay -ignore_clock_latency 888 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge toggle and the held read data, and the core reset indication, cross back into cfg_clk the same way.
set_max_delay -ignore_clock_latency 888 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so a hold check between them means nothing. The bound above takes its place.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same reason in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
