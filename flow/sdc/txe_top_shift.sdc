# txe_top constraints, scan shift mode (ps, fF)

# Test clock
# Every clock pin carries the 5 ns test clock in shift. The clocks keep their names and are timed together,
# so the paths that cross between trees are checked for setup and hold.
create_clock -name core_clk -period 5000 [get_ports core_clk]
foreach i {0 1 2 3} {
  create_clock -name port_clk$i -period 5000 [get_ports port_clk$i]
}
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# Shift holds scan_en and scan_mode high, which selects the scan input of every scan flop. scan_en is held at the
# scan flops' SE pins rather than at its port, because inside each partition it also drives the clock gates' test
# enables, which are checked against their clock pins (the partition's timing view carries those checks).
set_case_analysis 1 [get_ports scan_mode]
# The synthesized netlist has no scan flops yet. They are swapped in after the floorplan.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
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

# Link-layer buses, scan chains 2, 5, 8 and 11, and port resets
# Each partition's clock mux runs its port-side tree from core_clk in this mode, so these ports count from the
# mean core_clk arrival like the crossbar buses. The port clocks stay defined because every partition's timing
# view takes its port_clk pin for the clock of these pins.
set outside [at_mean_arrival core_clk]
foreach i {0 1 2 3} {
  set chain [expr {3 * $i + 2}]
  set link_inputs [get_ports "p${i}_disp_valid p${i}_disp_data* p${i}_ret_valid p${i}_ret_data* scan_in\[$chain\]"]
  set link_outputs [get_ports "p${i}_disp_ready p${i}_ret_ready scan_out\[$chain\]"]
  set_input_delay {*}$outside -max 2000 $link_inputs
  set_input_delay {*}$outside -min 0 $link_inputs
  set_output_delay {*}$outside -max 2000 $link_outputs
  set_output_delay {*}$outside -min 0 $link_outputs

  set_input_delay {*}$outside -min 0 [get_ports port_rst_n$i]
  set_input_delay {*}$outside -max 0 [get_ports port_rst_n$i]
}
# The port resets stay asynchronous in shift and run to the partitions' synchronizers, so they keep the functional bound.
set_max_delay -ignore_clock_latency 888 -from [get_ports port_rst_n*]
# A synchronizer takes the edge at any time, so hold is not checked on a raw reset.
set_false_path -hold -from [get_ports port_rst_n*]

# Crossbar and flag buses, and the core scan chains, core_clk
set core_inputs [get_ports {x*_disp_ready x*_disp_done x*_ret_ready xf_ready
  scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10]
  scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {x*_disp_valid x*_disp_data* x*_ret_valid x*_ret_data* xf_valid xf_data*
  scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Core reset
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 0 [get_ports core_rst_n]
# core_rst_n stays asynchronous in shift and feeds only its synchronizer, so it keeps the functional bound.
set_max_delay -ignore_clock_latency 888 -from [get_ports core_rst_n]
# The synchronizer takes the edge at any time, so hold is not checked on the raw reset.
set_false_path -hold -from [get_ports core_rst_n]

# Scan enable
# Its path runs through the top's buffer tree and then the partition's to some 7,300 pins in each partition, so the
# port keeps 500 ps outside, a tenth of the test period.
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Register port and scan chain 15, cfg_clk
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[15]}]
set register_outputs [get_ports {cfg_ack cfg_rdata* scan_out[15]}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Register-port reset
set_input_delay {*}$outside -min 0 [get_ports cfg_rst_n]
set_input_delay {*}$outside -max 0 [get_ports cfg_rst_n]
# cfg_rst_n stays asynchronous in shift and feeds only its synchronizer, so it keeps the functional bound.
set_max_delay -ignore_clock_latency 888 -from [get_ports cfg_rst_n]
# The synchronizer takes the edge at any time, so hold is not checked on the raw reset.
set_false_path -hold -from [get_ports cfg_rst_n]
