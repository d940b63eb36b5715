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

# Balance the trees
# Both trees start at the core_clk pin in this mode, the port tree behind the clock mux's gates, so any difference
# between them is skew on the crossings and on chain 2. Delay buffers go below the split on the earlier side, one
# at a time until the means of the two register groups agree within 12 ps: on the mux output, or between the
# core_clk pin and the core tree's root. Each step takes the buffer size, BUFx2 to BUFx12f, that brings the two
# means nearest. A fixed BUFx2 overshot on the core tree's loaded root in a trial, and three steps alternated between
# the trees, each a few picoseconds of skew across the hierarchy.
# The means are taken over the ungated registers only, which the walk reaches through buffers alone. Every crossing
# between the trees starts or ends at one of them (pointers, synchronizers, flush levels), while the gated entries
# only launch into the other tree's read side. Counted in, the late FIFO entries put two buffers ahead of the core
# tree in a trial and moved every core flop 20 ps later.
set block [ord::get_db_block]
proc tree_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}
proc mean_arrival {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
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
set port_pins [tree_registers $mux_net]
set core_pins [tree_registers [[$block findBTerm core_clk] getNet]]
if {[llength $port_pins] == 0 || [llength $core_pins] == 0} {
  fail "no ungated registers found on one of the trees ([llength $port_pins] port, [llength $core_pins] core)"
}
set balance_step [dbu 0.54]
for {set added 0} {$added < 16} {incr added} {
  set core [mean_arrival $core_pins]
  set port [mean_arrival $port_pins]
  if {abs($core - $port) < 12} { break }
  if {$port < $core} {
    set short port_tree
    set net $mux_net
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    lassign [[lindex $mux_insts 0] getLocation] x y
    set location [list [microns $x] [microns [expr {$y + ($added + 1) * $balance_step}]]]
  } else {
    set short core_clk
    set bterm [$block findBTerm core_clk]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm getInst] in $mux_insts} { continue }
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set pin [$bterm getBBox]
    set location [list [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
      [microns [expr {[[$block getCoreArea] yMin] + ($added + 1) * $balance_step}]]]
  }
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name ${short}_balance$added -net_name ${short}_balance_net$added

  # The step's size depends on the load under it, so each step takes the buffer size that brings the means nearest.
  # insert_buffer appends a number to the name, so the new buffer is found as the driver of the loads.
  set step [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
    -filter "direction == output"]]]
  set best ""
  foreach cell {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    replace_cell $step $cell
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $core_pins] - [mean_arrival $port_pins])}]
    if {$best eq "" || $error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  replace_cell $step $best
  # The next step goes below this one, on the net that now drives the tree roots
  if {$short eq "port_tree"} { set mux_net [$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]] }
  estimate_parasitics -placement
}
puts [format "FLOW: %d balance buffers, core tree %.1f ps, port tree %.1f ps" $added \
  [mean_arrival $core_pins] [mean_arrival $port_pins]]

# The port budgets take their reference registers from the trees as they are now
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
