# Global route on the partition's layers, timing with its parasitics

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/mend_hold.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set_flow_dont_use
set reports $build/reports
file mkdir $reports

# Route
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Timing with global-route parasitics, repaired only where it misses
# The SDC is read once the parasitics exist, since it picks its reference registers from the latencies.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
# One repair round a session. The flow runs this script twice, the second time on the first one's database, so that
# the second round takes what the first one's legalization and rerouting undid. A second round in the same session
# stopped with EST-0104 (inconsistent parasitics state) in run P8.
# With the fitted layer capacitance, detailed routing of run P7 still lost 8 ps on average over its 40 worst paths
# and up to 25 ps where a high-fanout net's routed tree reaches its far sink the long way, so setup keeps 15 ps here.
set stage [dict get {14_hold 15_grt1 15_grt1 15_grt} $::env(FLOW_PREVIOUS)]
if {[sta::worst_slack_cmd max] < 0.015e-9 || [sta::worst_slack_cmd min] < 0.005e-9} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 8 -max_buffer_percent 10
  set_flow_dont_use
  estimate_parasitics -global_routing
  mend_hold hold_${stage}_ 3
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_$stage.rpt
  global_connect
  check_supplies
  estimate_parasitics -global_routing
  puts [format "FLOW: repair in %s, setup WNS %.1f ps, hold WNS %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/${stage}_hold_paths.rpt
foreach line [report_clock_tree] { puts "FLOW: $line" }

write_stage $stage
