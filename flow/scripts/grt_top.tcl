# txe_top global route

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
read_corner_libraries
read_stage $::env(FLOW_PREVIOUS)
set ::clock_tree_built 1
read_constraints
set_flow_layers
set_flow_dont_use
set reports $build/reports

# Routing resources
# M8 and M9 carry power only, so signal_layers ends on M7. With the stock 0.25 adjustment the router was still
# removing overflow after 19 of its 50 extra passes and 15 minutes. It keeps 0.10 and stops after three passes.
# The overflow sits in the centre channel above the xf pins, and on the same tree 20 passes read -5.8 ns of setup on the
# global-route parasitics against -62 ps after three. What is left is shown in the congestion report and
# judged in detailed routing.
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_iterations 3 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# No repair at this stage. repair_design on the global-route parasitics had not finished its first pass over
# 23,823 nets after five minutes, and the misses left here (-62 ps at the xf pins, the p* hold misses that the
# clock-tree stage leaves on purpose) are judged after detailed routing.
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/grt_hold.rpt

write_stage 14_grt
