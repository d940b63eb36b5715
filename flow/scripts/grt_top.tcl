# txe_top global route, then timing and repair on its parasitics

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
read_corner_libraries
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route
# M8 and M9 carry power only, so signal_layers ends on M7. Over the partitions only M7 is free, and it runs
# north to south, so every east-west run of the top lies in the strip, the channels or the rows above them.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Worst hold slack in ps up to a bound, the link-layer inputs apart
proc hold_off_link {{bound 0.0}} {
  set worst $bound
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $bound] {
    if {[regexp {^p[0-3]_(disp|ret)_} [get_full_name [get_property $path startpoint]]]} { continue }
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Timing with global-route parasitics
# The SDC is read once the parasitics exist, since it picks its reference registers from the latencies.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
puts [format "FLOW: global route, setup WNS %.1f ps, hold WNS %.1f ps, %.1f ps off the link-layer inputs (counted up to 10)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [hold_off_link 10.0]]

# Repair where it misses, each round followed by legalization and an incremental route
# The link-layer nets into the partitions stay as the clock-tree stage left them (do-not-touch), so their
# hold misses remain for the partition to close. Setup keeps 15 ps for the detailed router and hold 10 ps.
# With 5 ps the routed layout missed hold by up to 6 ps at FF, from the outer partitions' acc_wdata into their
# bank stages. A margin of 25 ps would have put buffers on 3,624 endpoints and 10 ps takes 296, so the
# detailed route stage repairs the rest on extracted parasitics.
set hold_margin 10.0
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
for {set round 1} {$round <= 2} {incr round} {
  if {[sta::worst_slack_cmd max] >= 0.015e-9 && [hold_off_link $hold_margin] >= $hold_margin} { break }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -max_utilization 60
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 60} message]} {
    puts "FLOW: hold repair stopped: $message"
  }
  set_flow_dont_use
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair$round.rpt
  global_connect
  check_supplies
  estimate_parasitics -global_routing
  puts [format "FLOW: repair round %d, setup WNS %.1f ps, hold WNS %.1f ps, %.1f ps off the link-layer inputs (counted up to 10)" $round \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [hold_off_link $hold_margin]]
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}
puts "FLOW: $added cells added by repair at global route"

check_placement -verbose
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/grt_hold.rpt

write_stage 14_grt
