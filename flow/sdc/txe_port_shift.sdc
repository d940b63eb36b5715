# txe_port constraints, scan shift mode (ps, fF)

# Test clock
# Every clock pin carries the 5 ns test clock in shift, and the clock mux runs the port tree from core_clk.
# port_clk then drives only the mux's unselected input, so it gets no clock here.
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# Shift holds scan_en and scan_mode high, which selects the scan input of every scan flop and core_clk at the port tree's mux.
# scan_en is held at the scan flops' SE pins rather than at its port. OpenSTA passes no clock edge through a clock gate
# whose test enable is held high, and every register behind a gate would go unclocked.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl

# Port reset
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0 [get_ports port_rst_n]
set_input_delay {*}$outside -max 0 [get_ports port_rst_n]
# port_rst_n stays asynchronous in shift and feeds only its synchronizer, so it keeps the functional bound.
set_max_delay -ignore_clock_latency 888 -from [get_ports port_rst_n]
# The synchronizer takes the edge at any time, so hold is not checked on the raw reset.
set_false_path -hold -from [get_ports port_rst_n]

# Every other port, core_clk
# The link-layer registers and scan chain 2 are clocked through the mux in this mode, so their ports count
# from the mean core_clk arrival like the rest.
set core_inputs [get_ports {p_disp_valid p_disp_data* p_ret_valid p_ret_data* x_disp_ready x_disp_done x_ret_ready
  slot_gnt_* acc_rdata* ctl_* core_rst_n scan_in*}]
set core_outputs [get_ports {p_disp_ready p_ret_ready x_disp_valid x_disp_data* x_ret_valid x_ret_data* slot_req_*
  flag_done_* acc_ce* acc_we* acc_addr* acc_wdata* evt_* scan_out*}]
set_input_delay {*}$outside -max 3750 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3750 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan enable
# scan_en reaches only the clock gates' test enables here, which check it against their clock pins. Its buffer tree
# to some 7,300 pins takes about 600 ps at SS, so it has 1 ns outside, 20% of the test period.
set_input_delay {*}$outside -max 1000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
