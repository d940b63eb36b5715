# Hold repair in scan shift, on the built trees

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set_flow_dont_use

# The SDC picks its reference registers from the latencies at the time it is read, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Crossings between the two trees are timed only in this mode. Its setup is loose, so nothing here stops
# a hold buffer that costs func setup. The func stage after this one repairs setup around these buffers.
estimate_parasitics -placement
report_worst_slack -min
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_flow_dont_use

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min
lassign [cell_area] cells area
lassign [cell_area hold*] hold_cells hold_area
puts [format "FLOW: hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $area}] $area]

write_stage 13_shift
