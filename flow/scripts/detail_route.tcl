# Detailed route

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
set reports $build/reports
file mkdir $reports

set_flow_layers
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7 has no antenna rules, so check_antennas only confirms that nothing is left.
check_antennas
if {![design_is_routed]} {
  fail "unrouted nets remain"
}

write_stage 16_drt
