# Func setup and hold at SS and FF, keeping the shift-mode hold buffers

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/mend_hold.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set_flow_dont_use

# The SDC picks its reference registers from the latencies at the time it is read, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup first, without taking out buffers, since some of them are hold buffers for shift
repair_timing -setup -setup_margin 12 -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_flow_dont_use
for {set round 0} {$round < 3} {incr round} {
  if {[mend_hold hold_mend${round}_ 5] == 0} { break }
  estimate_parasitics -placement
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Figures
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach line [report_clock_tree] { puts "FLOW: $line" }
lassign [cell_area] cells area
lassign [cell_area hold*] hold_cells hold_area
puts [format "FLOW: hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $area}] $area]

write_stage 14_hold
