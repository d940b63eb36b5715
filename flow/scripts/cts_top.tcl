# txe_top clock trees, early SRAM clocks, port and cfg trees to the core insertion, timing repair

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

# SRAM and partition clock pins off the tree
# The tree builder puts macros on a macro tree of their own and balances it against the registers by its
# own estimate. The placement abstract's clock pin carries 2.2 pF of unbuffered flops, which got the
# registers a 246-buffer delay chain. So the tree is built for the registers alone, and each macro pin
# is hung on it afterwards at the time that it needs.
set sram_masters [concat [list $bank_master] $table_masters]
set sram_clocks {}
set partition_clocks {}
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
    }
  }
}
puts "FLOW: [llength $sram_clocks] SRAM and [llength $partition_clocks] partition clock pins taken off the tree"

# Clock trees
estimate_parasitics -placement
# SLVT buffers of x12 and up in clusters of 30 put the top's flops at 307 ps on average in a trial, near the
# planned 290. LVT buffers gave 351 ps, and an RVT tree of x4 and x8 in the default clusters 530.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 -repair_clock_nets -apply_ndr none

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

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

# Clock nets from a register up to the root, each with its driver
proc tree_nets {flop} {
  set nets {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} { break }
    lappend nets [list $net $driver]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clk eq "NULL" || [$clk getNet] eq "NULL"} { continue }
  set clock [trace_to_port [$clk getNet]]
  if {$clock eq "core_clk"} { lappend core_flops $clk }
  if {$clock eq "cfg_clk"} { lappend cfg_flops $clk }
}
proc delay_chain {name net sink target location} {
  for {set count 0} {$count < 24} {incr count} {
    if {[arrival $sink] >= $target - 20.0} { break }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name ${name}_delay$count -net_name ${name}_delay$count
    estimate_parasitics -placement
  }
  puts [format "FLOW: %s delayed by %d buffers, sink at %.1f ps against %.1f ps" $name $count [arrival $sink] $target]
}

# SRAM clock pins about 50 ps ahead of the registers beside them
# The macros ask 50 ps of hold, and that lead meets it without buffers on their 1,342 inputs.
# Each pin joins the net one level above the leaf of its nearest launching register, and moves up at most
# two more levels while the measured lead is under 35 ps. Nets nearer the trunk are far from the banks,
# and their wire to a 25 fF pin slowed a whole branch by up to 100 ps in a trial.
set sram_lines {}
foreach iterm $sram_clocks {
  set inst [$iterm getInst]
  set flops [launching_flops $inst]
  if {![llength $flops]} { fail "no register launches into [$inst getName]" }
  set reference [mean [lmap flop $flops {arrival [$flop findITerm CLK]}]]
  lassign [$iterm getAvgXY] found x y
  set nearest [lindex [lsort -real -index 0 [lmap flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found flop_x flop_y
    list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop
  }]] 0 1]
  set path [tree_nets $nearest]
  set top [expr {min(3, [llength $path] - 1)}]
  for {set level 1} {$level <= $top} {incr level} {
    $iterm connect [lindex $path $level 0]
    estimate_parasitics -placement
    if {$reference - [arrival $iterm] >= 35.0 || $level == $top} { break }
    $iterm disconnect
  }
  if {[$iterm getNet] eq "NULL"} { $iterm connect [lindex $path 0 0] }
  lappend sram_lines [list $iterm $reference]
}

# The partitions and the cfg tree are timed against the register tree as the SRAMs left it.
set core_target [mean [lmap iterm $core_flops {arrival $iterm}]]

# Partition clock pins from a trunk of their own
# The partition's flops must arrive with the top's, so each pin is clocked earlier by the partition's own
# insertion. A buffer at the core_clk pin drives one buffer under each partition pin, and delay buffers
# behind that one bring the pin to its time.
set port_lib [lsearch -inline [env_list FLOW_MACRO_LIBS] *txe_port_ss.lib]
set core_insertion [block_insertion $port_lib core_clk]
set port_insertion [block_insertion $port_lib port_clk]
if {$core_insertion == 0.0} {
  set core_insertion 170.0
  set port_insertion 170.0
  puts "FLOW: the partition view has no clock tree, so 170 ps is assumed inside it"
}
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set root_port [$block findBTerm core_clk]
lassign [$root_port getFirstPinLocation] found root_x root_y
set trunk [odb::dbInst_create $block $buffer_master partition_clock_trunk]
$trunk setLocation $root_x [expr {[[$block getCoreArea] yMin] + [dbu 2.16]}]
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block partition_clock_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [$root_port getNet]
[$trunk findITerm Y] connect $trunk_net
foreach iterm $partition_clocks {
  set partition [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master [$partition getName]_clock]
  $buffer setLocation $x [expr {[[$partition getBBox] yMin] - [dbu 1.62]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$partition getName]_core_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}
global_connect
estimate_parasitics -placement
foreach iterm $partition_clocks {
  set partition [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  delay_chain [$partition getName]_core_clk [$iterm getNet] $iterm [expr {$core_target - $core_insertion}] \
    [list [microns $x] [expr {[microns $y] - 2.7}]]
}

# cfg tree to the core insertion
# cfg_clk reaches only the register port, so its tree comes out far shorter than the core tree. In shift one
# test clock drives both, and buffers at its root keep the handshake crossings and chain 15 from that skew.
# The port clocks get no such buffers: their registers are inside the partitions, so the link-layer budgets
# count from the pin, and every picosecond on the port_clk pin would be a hold miss on the p* inputs.
set cfg_port [$block findBTerm cfg_clk]
set cfg_early [lindex [lsort -command {apply {{a b} {expr {[arrival $a] < [arrival $b] ? -1 : 1}}}} $cfg_flops] 0]
set cfg_offset [expr {[mean [lmap iterm $cfg_flops {arrival $iterm}]] - [arrival $cfg_early]}]
lassign [$cfg_port getFirstPinLocation] found x y
delay_chain cfg_clk [$cfg_port getNet] $cfg_early [expr {$core_target - $cfg_offset}] \
  [list [microns $x] [expr {[microns $y] - 4.0}]]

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
  lappend all_core [expr {$pin_time + $core_insertion}]
  puts $file [format "core_clk, u_port%d pin %.1f ps, flops %.1f ps with %.1f ps inside" $port $pin_time \
    [expr {$pin_time + $core_insertion}] $core_insertion]
  set sink [[$block findInst u_port$port] findITerm port_clk]
  set inside $port_insertion
  puts $file [format "port_clk%d, u_port%d pin %.1f ps, flops %.1f ps with %.1f ps inside" $port $port [arrival $sink] \
    [expr {[arrival $sink] + $inside}] $inside]
}
puts $file [spread "cfg_clk, register port flops" $cfg_flops]
set leads {}
foreach line $sram_lines {
  lassign $line iterm reference
  lappend leads [expr {$reference - [arrival $iterm]}]
}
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
