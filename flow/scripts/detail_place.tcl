# Legalization

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

write_stage 9_dpl
