# txe_top clock trees: the register tree, own branches for the SRAMs and the flag slice, partition trunks,
# the cfg tree at the core insertion, and timing repair

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
read_corner_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that launch into an SRAM input, searched back through up to four gates
proc launching_flops {inst} {
  set flops [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [output_iterm $net]
      if {$driver eq ""} { continue }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} { continue }
      if {[$source findITerm CLK] ne "NULL"} {
        dict set flops [$source getName] $source
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict values $flops]
}

# A buffer and its output net. The net must not share the buffer's name, since a SPEF reader takes a node
# such as name:12 for a pin of the instance of that name and drops the net's parasitics.
proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Sinks in order of x, cut where the next one is further than limit from the group's first or the group is full
proc groups_along_x {iterms limit size} {
  set sorted [lsort -real -index 0 [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]]
  set groups {}
  set group {}
  foreach item $sorted {
    lassign $item x y iterm
    if {[llength $group] && ([llength $group] >= $size || abs($x - $first_x) > $limit || abs($y - $first_y) > $limit)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set first_x $x
      set first_y $y
    }
    lappend group $iterm
  }
  lappend groups $group
  return $groups
}

# Clock sinks off the tree
# The tree builder puts macros on a macro tree of their own and balances it against the registers by its
# own estimate. The placement abstract's clock pin carries 2.2 pF of unbuffered flops, which got the
# registers a 246-buffer delay chain. So the tree is built for the registers alone, and the macro pins get
# branches of their own afterwards. So do the flag slice's flops in the port-buffer strip, which are port
# registers. The builder reached them through leaves 95 um down the centre channel, 25 to 45 ps after the mean.
set sram_masters [concat [list $bank_master] $table_masters]
set sram_clocks {}
set partition_clocks {}
set strip_clocks {}
set strip_top [dbu $partition_y]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$master in $sram_masters && $pin in {clk rclk wclk}} {
      lappend sram_clocks $iterm
      $iterm disconnect
    } elseif {$master eq $partition_master && $pin eq "core_clk"} {
      lappend partition_clocks $iterm
      $iterm disconnect
    } elseif {$pin eq "CLK" && [[$inst getBBox] yMax] <= $strip_top && [$iterm getNet] ne "NULL" \
        && [trace_to_port [$iterm getNet]] eq "core_clk"} {
      lappend strip_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "FLOW: [llength $sram_clocks] SRAM, [llength $partition_clocks] partition and [llength $strip_clocks] strip clock pins taken off the tree"

# Register tree
# SLVT buffers of x12 and up in clusters of 30 put the top's flops at 297 ps on average and 349 ps at worst in
# a trial. Clusters of 60 um at most left the mean and brought the latest flop to 329 ps. LVT buffers gave
# 351 ps on average, and an RVT tree of x4 and x8 in the default clusters 530. Leaves of 30 flops along a bank
# channel reached 74 ps of clock slew at TT in sign-off, over its 60 ps. Leaves of 20 cut the worst slew at SS
# from 109 to 74 ps on the placement estimate, for 4 ps more on the mean.
# The builder's dummy loads (CKINVDC cells on the faster leaves) balance nothing that the clock plan needs, since
# the top's own skew has room, and drew 0.052 mW of the top's own cells in run T13's sign-off, where those cells
# stood 0.081 mW over their goal. So none are inserted.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load

# Stray sinks
# The builder leaves a few sinks far from the leaf that drives them: in run T13 one leaf at x = 126 um drove flops
# from x = 67 to 196 um, and its flop at 77 um from the leaf (u_flag.port_bits[2][1]) was the top's latest, at
# 361.7 ps against 350, with 70.7 ps of clock slew at TT against 60. A sink more than 40 um from its leaf moves
# to the nearest leaf, when that one stands within 25 um of it.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} { continue }
  set driver [output_iterm $net]
  if {$driver eq ""} { continue }
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $x $y $net]
}
set moved 0
foreach leaf $leaves {
  lassign $leaf leaf_x leaf_y net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= [dbu 40.0]} { continue }
    set best ""
    foreach other $leaves {
      lassign $other other_x other_y other_net
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other_net] }
    }
    if {[lindex $best 0] > [dbu 25.0]} { continue }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr moved
  }
}
puts "FLOW: $moved stray sinks moved to a nearer leaf"

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clk eq "NULL" || [$clk getNet] eq "NULL"} { continue }
  set clock [trace_to_port [$clk getNet]]
  if {$clock eq "core_clk"} { lappend core_flops $clk }
  if {$clock eq "cfg_clk"} { lappend cfg_flops $clk }
}
set core_target [mean [lmap iterm $core_flops {arrival $iterm}]]
set tree_nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] && [output_iterm $net] ne "" && [trace_to_port $net] eq "core_clk"} {
    lappend tree_nets $net
  }
}
puts [format "FLOW: register tree of %d nets, %d flops at %.1f ps on average" [llength $tree_nets] [llength $core_flops] $core_target]

# Delay cells one at a time before a sink, each the one that lands nearest the target, until none brings it nearer.
# The SLVT, LVT and RVT BUFx2 add from about 15 to 50 ps at SS.
proc delay_chain {name sink target} {
  set count 0
  while {$count < 24} {
    set error [expr {[arrival $sink] - $target}]
    set best ""
    foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
      lassign [$sink getAvgXY] found x y
      set buffer [new_buffer ${name}_delay$count $cell $x [expr {$y - [dbu 2.7]}]]
      set net [$sink getNet]
      [$buffer findITerm A] connect $net
      $sink disconnect
      $sink connect [[$buffer findITerm Y] getNet]
      estimate_parasitics -placement
      set trial [expr {[arrival $sink] - $target}]
      $sink disconnect
      $sink connect $net
      odb::dbNet_destroy [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {abs($trial) < abs($error) && ($best eq "" || abs($trial) < abs([lindex $best 1]))} { set best [list $cell $trial] }
    }
    if {$best eq ""} { break }
    lassign [$sink getAvgXY] found x y
    set buffer [new_buffer ${name}_delay$count [lindex $best 0] $x [expr {$y - [dbu 2.7]}]]
    set net [$sink getNet]
    [$buffer findITerm A] connect $net
    $sink disconnect
    $sink connect [[$buffer findITerm Y] getNet]
    incr count
  }
  estimate_parasitics -placement
  puts [format "FLOW: %s delayed by %d cells, sink at %.1f ps against %.1f ps" $name $count [arrival $sink] $target]
}

# Register tree delay
# The partitions' pins come later than their targets, since their trunk cannot be made shorter, and in shift the
# partitions' port trees hang on core_clk as well. In run T9 at SS their latest flops came 111 ps after the top's
# earliest flop, over the 100 ps of skew across the hierarchy, while the top's latest flop stood 30 ps under its
# 350 ps insertion limit. One delay cell ahead of the tree's root moved every top flop about 20 ps later, to the
# middle of that window (row C-1 of the design review). The SRAM, strip and cfg branches below are hung against
# the delayed tree.
# With the gated partition the window moved: its flops sit 187 to 224 ps behind its pin (against 190 to 218 in
# release 1.0, own clock-tree script on run T13), so in run T13 the top's latest flop (361.7 ps, 360.4 without
# its stray sink) set both the insertion, over 350 ps, and the skew across the hierarchy (77.8 ps over flops,
# from u_port1's earliest at 283.9 ps). Without the cell, the top's flops come about 17 ps earlier: about 344 ps
# at worst, and about 66 ps of skew to the partitions' flops. The search keeps the choice of no cell, and with
# a shift of 0 it takes it.
set root_shift 0.0
set root_loads [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set iterm
}]
if {[llength $root_loads] != 1} { fail "[llength $root_loads] loads on core_clk after the register tree, 1 expected" }
set root_input [lindex $root_loads 0]
set root_net [$root_input getNet]
lassign [$root_input getAvgXY] found root_x root_y
set best [list none 0.0]
foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L} {
  set buffer [new_buffer register_tree_delay $cell $root_x [expr {$root_y - [dbu 2.7]}]]
  [$buffer findITerm A] connect $root_net
  $root_input disconnect
  $root_input connect [[$buffer findITerm Y] getNet]
  estimate_parasitics -placement
  set shift [expr {[mean [lmap iterm $core_flops {arrival $iterm}]] - $core_target}]
  $root_input disconnect
  $root_input connect $root_net
  odb::dbNet_destroy [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if {abs($shift - $root_shift) < abs([lindex $best 1] - $root_shift)} { set best [list $cell $shift] }
}
if {[lindex $best 0] ne "none"} {
  set buffer [new_buffer register_tree_delay [lindex $best 0] $root_x [expr {$root_y - [dbu 2.7]}]]
  [$buffer findITerm A] connect $root_net
  $root_input disconnect
  $root_input connect [[$buffer findITerm Y] getNet]
}
estimate_parasitics -placement
set core_target [mean [lmap iterm $core_flops {arrival $iterm}]]
puts [format "FLOW: register tree delayed by %s, %.1f ps against %.1f ps, flops at %.1f ps on average" \
  [lindex $best 0] [lindex $best 1] $root_shift $core_target]

# Distance from a point to the nearest pin of a net, and that pin's place
proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pin_x $pin_y] }
  }
  return $best
}

# A branch hangs on a tree net whose arrival brings its sinks nearest their target without being late, and
# delay cells before its root make up the rest. Its root moves next to the nearest pin of that net, so the tree
# net gains one buffer input and no wire, and its own timing hardly moves. The error function gives how late
# the sinks are. A first tap on the nearest net gives the arrival that the root needs, and the nets that
# arrive up to 60 ps before it are tried, nearest first.
proc hang_branch {root error_of} {
  set input [$root findITerm A]
  lassign [$input getAvgXY] found x y
  set first [lindex [lsort -real -index 0 [lmap net $::tree_nets {list [lindex [nearest_pin $net $x $y] 0] $net}]] 0 1]
  $input connect $first
  estimate_parasitics -placement
  set need [expr {[arrival $input] - [{*}$error_of]}]
  $input disconnect

  set candidates {}
  foreach net $::tree_nets {
    set at [arrival [output_iterm $net]]
    if {$at < $need - 60.0 || $at > $need + 5.0} { continue }
    lappend candidates [concat [nearest_pin $net $x $y] [list $net]]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    lassign $candidate distance pin_x pin_y net
    $root setLocation [expr {round($pin_x)}] [expr {round($pin_y) + [dbu 0.27]}]
    $input connect $net
    estimate_parasitics -placement
    set error [{*}$error_of]
    $input disconnect
    set key [expr {$error > 0.0 ? 1000.0 + $error : -$error}]
    if {$best eq "" || $key < [lindex $best 2]} { set best [list $net $error $key $pin_x $pin_y] }
  }
  if {$best eq ""} {
    set best [list $first 0.0 0.0 $x $y]
  }
  lassign $best net error key pin_x pin_y
  $root setLocation [expr {round($pin_x)}] [expr {round($pin_y) + [dbu 0.27]}]
  $input connect $net
  estimate_parasitics -placement
  if {[{*}$error_of] < -5.0} {
    delay_chain [$root getName] $input [expr {[arrival $input] - [{*}$error_of]}]
  }
  puts [format "FLOW: %s on %s, %d nets tried, sinks %.1f ps from their target" [$root getName] [$net getName] \
    [llength [lrange $candidates 0 7]] [{*}$error_of]]
}

# SRAM branches
# The SRAM clock pins must lead the registers beside them by about 50 ps. The macros ask 50 ps of hold, and that
# lead meets it without buffers on their 1,342 inputs. Hung one by one on tree nets, the 25 fF pins and their
# buffers slowed the branches above them and raised the mean of the top's flops by 7 to 27 ps in trials. The pins
# therefore get branches of their own: a buffer for the pins of each channel, and one for each third of the
# die, which joins the register tree near it. A single root in the middle put 40 ps of wire on the outer thirds.
proc sram_leads {pairs} {
  return [lmap pair $pairs {
    lassign $pair iterm flops
    expr {[mean [lmap flop $flops {arrival $flop}]] - [arrival $iterm]}
  }]
}

set third [expr {[[$block getDieArea] xMax] / 3}]
set sides {}
set channel 0
foreach group [groups_along_x $sram_clocks [dbu 12.0] 4] {
  lassign [centroid $group] x y
  set leaf [new_buffer sram_clock_channel$channel BUFx12f_ASAP7_75t_SL [expr {$x - [dbu 0.6]}] $y]
  set side [expr {$x < $third ? "west" : ($x > 2 * $third ? "east" : "centre")}]
  foreach iterm $group {
    $iterm connect [[$leaf findITerm Y] getNet]
    set flops [launching_flops [$iterm getInst]]
    if {![llength $flops]} { fail "no register launches into [[$iterm getInst] getName]" }
    dict lappend sides $side [list $iterm [lmap flop $flops {$flop findITerm CLK}]]
  }
  dict lappend side_leaves $side [$leaf findITerm A]
  incr channel
}
set sram_pairs {}
dict for {side pairs} $sides {
  set inputs [dict get $side_leaves $side]
  lassign [centroid $inputs] x y
  set mid [new_buffer sram_clock_$side BUFx16f_ASAP7_75t_SL $x $y]
  foreach input $inputs { $input connect [[$mid findITerm Y] getNet] }
  hang_branch $mid [list apply {{pairs} {expr {55.0 - [mean [sram_leads $pairs]]}}} $pairs]
  lappend sram_pairs {*}$pairs
}
set leads [sram_leads $sram_pairs]
puts [format "FLOW: SRAM branches of %d channel buffers, lead on the registers min %.1f mean %.1f max %.1f ps" $channel \
  [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]

# Strip branch
# Leaves of up to 28 flops, a buffer at the slice's mouth of the centre channel, and a root at the top of the
# channel that drives the 90 um down to it.
set leaves {}
set index 0
foreach group [groups_along_x $strip_clocks [dbu 30.0] 28] {
  lassign [centroid $group] x y
  set leaf [new_buffer strip_clock_leaf$index BUFx12f_ASAP7_75t_SL $x $y]
  foreach iterm $group { $iterm connect [[$leaf findITerm Y] getNet] }
  lappend leaves [$leaf findITerm A]
  incr index
}
lassign [centroid $leaves] x y
set strip_mid [new_buffer strip_clock_mouth BUFx16f_ASAP7_75t_SL $x $y]
foreach input $leaves { $input connect [[$strip_mid findITerm Y] getNet] }
set channel_top [expr {$strip_top + [[[ord::get_db] findMaster $partition_master] getHeight] + [dbu 1.0]}]
set strip_root [new_buffer strip_clock_root BUFx16f_ASAP7_75t_SL $x $channel_top]
[$strip_mid findITerm A] connect [[$strip_root findITerm Y] getNet]
hang_branch $strip_root {apply {{} {expr {[mean [lmap iterm $::strip_clocks {arrival $iterm}]] - $::core_target}}}}
puts [format "FLOW: strip branch of %d leaves, %d flops at %.1f ps against %.1f ps" $index [llength $strip_clocks] \
  [mean [lmap iterm $strip_clocks {arrival $iterm}]] $core_target]
lappend core_flops {*}$strip_clocks
set core_target [mean [lmap iterm $core_flops {arrival $iterm}]]

# Partition clock pins from a trunk of their own
# The partition's flops must arrive with the top's, so each pin is clocked earlier by the partition's own
# insertion. The partition's flops spread between its shortest and longest clock path, and the pin is timed
# to put the middle of that spread on the top's mean. A buffer at the core_clk pin drives one buffer under each
# partition pin, and delay cells behind that one bring the pin to its time.
set port_lib [lsearch -inline [env_list FLOW_MACRO_LIBS] *txe_port_ss.lib]
set core_early [block_insertion $port_lib core_clk min]
set core_late [block_insertion $port_lib core_clk max]
set port_insertion [block_insertion $port_lib port_clk]
if {$core_late == 0.0} {
  set core_early 170.0
  set core_late 170.0
  set port_insertion 170.0
  puts "FLOW: the partition view has no clock tree, so 170 ps is assumed inside it"
}
set core_insertion [expr {($core_early + $core_late) / 2}]
set root_port [$block findBTerm core_clk]
lassign [$root_port getFirstPinLocation] found root_x root_y
set trunk [new_buffer partition_clock_trunk BUFx16f_ASAP7_75t_SL $root_x [expr {[[$block getCoreArea] yMin] + [dbu 2.16]}]]
[$trunk findITerm A] connect [$root_port getNet]
foreach iterm $partition_clocks {
  set partition [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set buffer [new_buffer [$partition getName]_clock BUFx16f_ASAP7_75t_SL $x [expr {[[$partition getBBox] yMin] - [dbu 1.62]}]]
  [$buffer findITerm A] connect [[$trunk findITerm Y] getNet]
  $iterm connect [[$buffer findITerm Y] getNet]
}
global_connect
estimate_parasitics -placement

foreach iterm $partition_clocks {
  delay_chain [[$iterm getInst] getName]_core_clk $iterm [expr {$core_target - $core_insertion}]
}

# cfg tree to the core insertion
# cfg_clk reaches only the register port, so its tree comes out far shorter than the core tree. In shift one
# test clock drives both, and buffers at its root keep the handshake crossings and chain 15 from that skew.
# The port clocks get no such buffers. Their registers are inside the partitions, so the link-layer budgets
# count from the pin, and every picosecond on the port_clk pin would be a hold miss on the p* inputs.
set cfg_root ""
foreach iterm [[[$block findBTerm cfg_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} { set cfg_root $iterm }
}
set cfg_offset [expr {[mean [lmap iterm $cfg_flops {arrival $iterm}]] - [arrival $cfg_root]}]
delay_chain cfg_clk $cfg_root [expr {$core_target - $cfg_offset}]

# Timing repair on the built tree, with port budgets from the final clock arrivals
detailed_placement
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -fields {cap slew} -digits 1 > $reports/cts_hold_before.rpt
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 60

# Link-layer inputs of the partitions get no hold buffers
# The partition's p_* inputs ask about 106 ps of hold after its port_clk pin at SS, and the link-layer budget
# counts from the top pin, since port_clk has no register at the top. Buffering them here put 2,000 hold cells
# into the 5 um strip under the partitions, where global routing did not converge. The misses are left for
# the partition to close against its pin.
foreach bterm [$block getBTerms] {
  if {![regexp {^p[0-3]_(disp|ret)_(valid|data)} [$bterm getName]]} { continue }
  set net [$bterm getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] isBlock]} { continue }
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { [$output getNet] setDoNotTouch 1 }
    }
  }
}

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# Hold repair can stop at its buffer limit (RSZ-0060). The stage then goes on, so that the
# shortfall shows in the figures below.
# The hold cells (HB*xp67) give the most delay for their area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -max_utilization 60} message]} {
  puts "FLOW: hold repair stopped: $message"
}
set_flow_dont_use
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr hold_count
}

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies
estimate_parasitics -placement

# Clock report
set file [open $reports/clock.txt w]
proc spread {label iterms} {
  set times [lsort -real [lmap iterm $iterms {arrival $iterm}]]
  return [format "%-34s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $times] \
    [lindex $times 0] [mean $times] [lindex $times end]]
}
puts $file [spread "core_clk, top flops" $core_flops]
set all_core [lmap iterm $core_flops {arrival $iterm}]
foreach port {0 1 2 3} {
  set sink [[$block findInst u_port$port] findITerm core_clk]
  set pin_time [arrival $sink]
  lappend all_core [expr {$pin_time + $core_early}] [expr {$pin_time + $core_late}]
  puts $file [format "core_clk, u_port%d pin %.1f ps, flops %.1f to %.1f ps with %.1f to %.1f ps inside" $port $pin_time \
    [expr {$pin_time + $core_early}] [expr {$pin_time + $core_late}] $core_early $core_late]
  set sink [[$block findInst u_port$port] findITerm port_clk]
  set inside $port_insertion
  puts $file [format "port_clk%d, u_port%d pin %.1f ps, flops %.1f ps with %.1f ps inside" $port $port [arrival $sink] \
    [expr {[arrival $sink] + $inside}] $inside]
}
puts $file [spread "cfg_clk, register port flops" $cfg_flops]
set leads [sram_leads $sram_pairs]
puts $file [format "SRAM clock pins %d, lead on their registers min %.1f  mean %.1f  max %.1f ps" [llength $leads] \
  [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]
set all_core [lsort -real $all_core]
puts $file [format "core_clk skew over top flops and partition flops %.1f ps" [expr {[lindex $all_core end] - [lindex $all_core 0]}]]
set area [standard_cell_area]
puts $file [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" $hold_count $hold_area $area \
  [expr {100.0 * $hold_area / $area}]]
close $file
report_clock_skew -setup > $reports/clock_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

set file [open $reports/clock.txt]
foreach line [split [string trim [read $file]] \n] { puts "FLOW: $line" }
close $file

write_stage 12_cts
