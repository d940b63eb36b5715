# Port buffers and electrical repair

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
set_flow_dont_use

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 8_repair
