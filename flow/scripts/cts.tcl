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
# A gate of 16 flops drives them directly, in place of a leaf buffer, so only the root nets and the nets behind the
# larger gates (a whole staging or return buffer entry) get a tree. Left to itself the builder put two buffers under
# every 16-flop gate and then delayed the port tree's other registers by 70 ps to match.
# The builder does not find nets by names with escaped brackets, so those nets are renamed first.
set tree_nets [list [$core_net getName] [$mux_net getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[llength [$gated_net getITerms]] > 33} {
    $gated_net rename gate_tree[llength $tree_nets]
    lappend tree_nets [$gated_net getName]
  }
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -clk_nets $tree_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach iterm $mux_taps { $iterm connect $core_net }

# Clock mux output
# The builder hangs the gates on trees of their own, so the mux now drives two tree roots. Its AO21x1 took 54 to
# 67 ps at SS there and put every port-side flop about 30 ps late. AO21x2 in LVT drives them in about half that.
set mux_output {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isOutputSignal]} { lappend mux_output [$iterm getInst] }
}
if {[llength $mux_output] != 1 || ![string match AO21* [[[lindex $mux_output 0] getMaster] getName]]} {
  fail "the port tree's clock mux does not end in one AO21 gate"
}
replace_cell [[lindex $mux_output 0] getName] AO21x2_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach line [report_clock_tree] { puts "FLOW: built $line" }

# Gated and ungated registers together
# The builder balances the gates' tree against the registers' tree by its own estimate, which takes a gate for a
# sink of no delay. In trials the gated registers came out 14 ps early on the core tree and 22 to 28 ps late on
# the port tree. Delay cells go between a tree's root net and the root buffer of its earlier part, one at a time,
# until the mean arrivals of the two parts agree within 8 ps.
proc part_registers {net} {
  set gated {}
  set plain {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set next {}
    foreach item $nets {
      lassign $item net behind_gate
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {$behind_gate} { lappend gated $pin } else { lappend plain $pin }
        } elseif {[string match BUF* $master] || [string match ICG* $master]} {
          set output [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} { continue } ; set term }] 0]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$behind_gate || [string match ICG* $master]}]]
          }
        }
      }
    }
    set nets $next
  }
  return [list $gated $plain]
}
# Arrivals as the clock report above measures them, at SS
proc mean_arrival {clock pins} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  set times {}
  dict for {pin corners} $arrivals {
    set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
    dict set times [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  set values [lmap pin $pins { dict get $times [get_full_name $pin] }]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach root_net [list $core_net $mux_net] clock {core_clk port_clk} {
  set name [$root_net getName]
  set gated_roots {}
  set plain_roots {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { continue }
    set output [[$iterm getInst] findITerm Y]
    lassign [part_registers [$output getNet]] gated plain
    if {[llength $gated] > 0 && [llength $plain] == 0} {
      lappend gated_roots $iterm
    } elseif {[llength $plain] > 0 && [llength $gated] == 0} {
      lappend plain_roots $iterm
    }
  }
  lassign [part_registers $root_net] gated plain
  if {[llength $gated_roots] == 0 || [llength $plain_roots] == 0 || [llength $gated] == 0 || [llength $plain] == 0} {
    puts "FLOW: $name has no separate gated and ungated parts, left as built"
    continue
  }
  # Only the part with fewer registers is delayed, so that the tree's insertion stays where the builder put it.
  # A late smaller part is left to the gate-by-gate step below.
  if {[llength $gated] < [llength $plain]} {
    lassign [list $gated $plain $gated_roots] small large small_roots
  } else {
    lassign [list $plain $gated $plain_roots] small large small_roots
  }
  for {set added 0} {$added < 6} {incr added} {
    set early [expr {[mean_arrival $clock $large] - [mean_arrival $clock $small]}]
    if {$early < 8} { break }
    set loads $small_roots
    set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    insert_buffer -net [[[lindex $loads 0] getNet] getName] -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_part_delay$added -net_name ${name}_part_net$added
    estimate_parasitics -placement
  }
  puts [format "FLOW: %s, %d delay cells, gated registers %.1f ps, ungated %.1f ps" $name $added \
    [mean_arrival $clock $gated] [mean_arrival $clock $plain]]
}

# Gates off the mean
# The gates' own tree is not even. In a trial the return buffer's gates came out 30 ps before the staging buffer's.
# A gate whose registers are more than 12 ps early on the ungated registers of its clock gets a BUFx2 ahead of its
# clock pin. One more than 20 ps late moves up one level, to the net that feeds its buffer, which takes 30 to 45 ps
# off it. Moving every gate over 12 ps up loaded the upper nets and left the core tree's spread at 76 ps in a trial,
# so only the worst move. Two rounds.
set trimmed 0
for {set round 0} {$round < 2} {incr round} {
  set delay {}
  set delay_pins {}
  set move_up {}
  foreach root_net [list $core_net $mux_net] clock {core_clk port_clk} {
    estimate_parasitics -placement
    lassign [part_registers $root_net] gated plain
    if {[llength $gated] == 0 || [llength $plain] == 0} { continue }
    lassign [::clock_arrival::measure $clock] name arrivals means
    set times {}
    dict for {pin corners} $arrivals {
      set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
      dict set times [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
    set target [expr {[tcl::mathop::+ {*}[lmap pin $plain { dict get $times [get_full_name $pin] }]] / [llength $plain]}]
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} { continue }
      set flops {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set name [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {[dict exists $times $name]} { lappend flops [dict get $times $name] }
      }
      if {[llength $flops] == 0} { continue }
      set late [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - $target}]
      if {$late < -12} {
        lappend delay $inst
      } elseif {$late > 20} {
        lappend move_up $inst
      }
    }

    # A lone ungated register that the builder hung on an upper level, as it did with one output register
    # 37 ps ahead of the tree's mean in a trial, gets a BUFx2 as well.
    foreach pin $plain {
      if {[dict get $times [get_full_name $pin]] - $target < -20} { lappend delay_pins $pin }
    }
  }

  # Moves first, since an edit by hand leaves the estimated parasitics stale for insert_buffer
  foreach inst $move_up {
    set clock_pin [$inst findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    incr trimmed
  }
  estimate_parasitics -placement
  foreach inst $delay {
    lassign [$inst getLocation] x y
    insert_buffer -net [[[$inst findITerm CLK] getNet] getName] -load_pins [get_pins "[$inst getName]/CLK"] \
      -buffer_cell BUFx2_ASAP7_75t_L -location [list [microns $x] [microns $y]] \
      -buffer_name gate_delay$trimmed -net_name gate_delay_net$trimmed
    incr trimmed
  }
  foreach pin $delay_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -buffer_cell BUFx2_ASAP7_75t_L -location [list [microns $x] [microns $y]] \
      -buffer_name register_delay$trimmed -net_name register_delay_net$trimmed
    incr trimmed
  }
  estimate_parasitics -placement
}
puts "FLOW: $trimmed clock gates or lone registers delayed, or gates moved up a level"
foreach line [report_clock_tree] { puts "FLOW: balanced $line" }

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
