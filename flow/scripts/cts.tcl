# Clock trees, port tree balanced to the core tree, setup repair

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

# Slew and load
# The boundary registers moved to their pins after the chains were stitched, so some scan links are long.
estimate_parasitics -placement
repair_design

# Trees
# LVT buffers, the flops' own Vt. Clock wires are estimated on M5, where the trunks run.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach line [report_clock_tree] { puts "FLOW: built $line" }

# Balance the shorter tree
# In shift one test clock drives both pins, so any difference in insertion is skew on the crossings and chain links.
# Delay buffers go between the pin and the root of whichever tree is shorter, one at a time until they agree.
set balance_step [dbu 0.54]
for {set added 0} {$added < 16} {incr added} {
  set core [mean_clock_arrival core_clk slow]
  set port [mean_clock_arrival port_clk slow]
  if {abs($core - $port) < 12} { break }
  set short [expr {$core < $port ? "core_clk" : "port_clk"}]
  set bterm [$block findBTerm $short]
  set pin [$bterm getBBox]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [microns [expr {[[$block getCoreArea] yMin] + ($added + 1) * $balance_step}]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${short}_balance$added -net_name ${short}_balance_net$added
  estimate_parasitics -placement
}
puts [format "FLOW: %d balance buffers, core_clk %.1f ps, port_clk %.1f ps" $added \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival port_clk slow]]

# Constraints against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup only. Hold is repaired after the shift stage, so that func hold repair sees func setup.
repair_timing -setup -setup_margin 12 -repair_tns 100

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
write_stage 12_cts
