# Detailed route after the ECO, in a session of its own

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
set reports $build/reports

set_flow_layers
if {[design_is_routed]} {
  puts "FLOW: every net still routed after the ECO, detailed route skipped"
  file delete $reports/eco_route_drc.rpt
} else {
  puts "FLOW: wires taken up in the ECO, detailed route of the whole partition"
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas
if {![design_is_routed]} {
  fail "unrouted nets remain after the ECO"
}

write_stage 18_eco
