# Timing-driven global placement

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
set_flow_dont_use

# Checks that stop the flow in CI. Unconstrained endpoints are checked once the chains are stitched.
check_macros
check_supplies

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 6_gpl
