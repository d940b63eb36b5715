# Unplaced repair and setup timing of txe_combine at SS, run from the build folder by timing.sh

read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob lib/*.lib] {
  read_liberty $lib
}
read_verilog txe_combine.v
link_design txe_combine

# Clock and variation
create_clock -name core_clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 4 [all_outputs]

# Return FIFO side and partition control, from flops next to the unit
set_input_delay 200 -clock core_clk [get_ports {in_valid in_data* enable flush}]
set_output_delay 200 -clock core_clk [get_ports {in_pop busy}]

# Core reset from the top's distribution register
set_input_delay 444 -clock core_clk [get_ports rst_n]

# Crossbar return bus, at the partition's south-edge budget
set_input_delay 495 -clock core_clk [get_ports out_ready]
set_output_delay 495 -clock core_clk [get_ports {out_valid out_data*}]

# Accumulator banks and event counters, registered at the top
set_input_delay 666 -clock core_clk [get_ports acc_rdata*]
set_output_delay 666 -clock core_clk [get_ports {acc_ce* acc_we* acc_addr* acc_wdata* evt_*}]

# Repair without placement
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -repair_tns 100

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
report_worst_slack -max -digits 1
source groups.tcl
report_tns -digits 1
report_design_area
puts "cells [llength [get_cells *]]"
