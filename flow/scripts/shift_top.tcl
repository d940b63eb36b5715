# txe_top hold repair in scan shift, on the built trees

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
read_corner_libraries
read_stage $::env(FLOW_PREVIOUS)
set ::clock_tree_built 1
read_constraints
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

# The crossings and the chain links across partition ports are timed only in this mode.
estimate_parasitics -placement

# Crossings between clocks are repaired with 25 ps more hold uncertainty than the SDC's 8 ps. No later stage
# times this mode, and on placement parasitics the cfg_clk to core_clk crossings of run T7 read up to 9.8 ps
# more hold slack than on its routed layout. In run T13, repaired with 10 ps more, the register port's
# held_wdata into op_wdata missed by 11.0 ps at FF in sign-off: the routed core tree came out about 20 ps
# slower than its placement estimate (the root wire up the channel between u_port1 and u_port2 alone 8 ps),
# while the cfg tree, hung on that estimate, did not.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {[get_name $from] ne [get_name $to]} {
      set_clock_uncertainty -hold -from $from -to $to 33
    }
  }
}
report_worst_slack -min
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -max_utilization 60} message]} {
  puts "FLOW: shift hold repair stopped: $message"
}
set_flow_dont_use

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min
set added 0.0
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  set master [$inst getMaster]
  set added [expr {$added + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr count
}
puts [format "FLOW: shift hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" $count $added \
  [expr {100.0 * $added / [standard_cell_area]}] [standard_cell_area]]

write_stage 13_shift
