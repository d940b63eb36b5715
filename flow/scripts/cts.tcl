# Clock trees and setup repair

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

# Clock mux test leg
# The tree builder takes the mux's core_clk input for a sink and delays it to the registers' insertion, which in
# shift would put the whole port tree one register insertion behind the core tree. The input is taken off the net
# for the build and joined to the core_clk pin again after it.
set mux_net [$block findNet port_tree_clk]
if {$mux_net eq "NULL"} { fail "no net port_tree_clk at the port tree's clock mux" }
set mux_insts {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isOutputSignal]} { continue }
  lappend mux_insts [$iterm getInst]
  foreach input [[$iterm getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
    foreach source [[$input getNet] getITerms] {
      if {[$source isOutputSignal]} { lappend mux_insts [$source getInst] }
    }
  }
}
set core_net [[$block findBTerm core_clk] getNet]
set mux_taps {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getInst] in $mux_insts} { lappend mux_taps $iterm }
}
if {[llength $mux_taps] != 1} { fail "[llength $mux_taps] clock mux inputs on core_clk, 1 expected" }
foreach iterm $mux_taps { $iterm disconnect }

# Trees
# LVT buffers, the flops' own Vt. Clock wires are estimated on M5, where the trunks run.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach iterm $mux_taps { $iterm connect $core_net }
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach line [report_clock_tree] { puts "FLOW: built $line" }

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
