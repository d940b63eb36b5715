# txe_top setup repair at placement

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

# Flag slice at the xf pins
# Global placement leaves the slice halfway to the flag sequencer, where the 443 ps that xf_ready and xf_data
# have inside the top go on wire. Its cells go into the port-buffer strip around the pins instead.
set slice_cells [dict create]
foreach inst [$block getInsts] {
  if {[string first u_flag_slice. [$inst getName]] == 0} { dict set slice_cells [$inst getName] $inst }
}

# Synthesis gives the slice's muxes no names of their own, so the gates that feed only the slice go with it.
for {set level 0} {$level < 3} {incr level} {
  foreach inst [dict values $slice_cells] {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      set net [$input getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [dict exists $slice_cells [$driver getName]]} { continue }
      if {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} { continue }
      set only_slice 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $slice_cells [[$iterm getInst] getName]]} { set only_slice 0 }
      }
      if {$only_slice && [llength [$net getBTerms]] == 0} { dict set slice_cells [$driver getName] $driver }
    }
  }
}
set slice_cells [dict values $slice_cells]
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[string match xf_* [$bterm getName]]} { lappend pin_x [lindex [$bterm getFirstPinLocation] 1] }
}
set low [expr {[tcl::mathfunc::min {*}$pin_x] - [dbu 8.0]}]
set high [expr {[tcl::mathfunc::max {*}$pin_x] + [dbu 8.0]}]
set x $low
set y [[$block getCoreArea] yMin]
foreach inst $slice_cells {
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth] + [dbu 0.216]}]
  if {$x > $high} {
    set x $low
    set y [expr {$y + [dbu 0.27]}]
  }
}
puts "FLOW: [llength $slice_cells] u_flag_slice cells moved to the xf pins"
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 60

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Flop clusters against the pins or macros that they serve
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

proc distance_to_box {insts box} {
  set total 0.0
  foreach inst $insts {
    lassign [centre [list $inst]] x y
    set dx [expr {max([microns [$box xMin]] - $x, 0.0, $x - [microns [$box xMax]])}]
    set dy [expr {max([microns [$box yMin]] - $y, 0.0, $y - [microns [$box yMax]])}]
    set total [expr {$total + $dx + $dy}]
  }
  return [expr {$total / [llength $insts]}]
}

# Flag slice by the xf pins
set slice {}
foreach inst [$block getInsts] {
  if {[string first u_flag_slice. [$inst getName]] == 0 && [[$inst getMaster] isSequential]} { lappend slice $inst }
}
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[string match xf_* [$bterm getName]]} {
    lappend pin_x [microns [lindex [$bterm getFirstPinLocation] 1]]
  }
}
lassign [centre $slice] slice_x slice_y
set pins_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
puts [format "FLOW: u_flag_slice %d flops centred at %.1f, %.1f um, xf pins centred at x = %.1f um" \
  [llength $slice] $slice_x $slice_y $pins_x]

# Bank register stages by their bank
set worst 0.0
set sum 0.0
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  set prefix [string range [$inst getName] 0 [expr {[string first .u_bank. [$inst getName]] - 1}]]
  set stage {}
  foreach flop [$block getInsts] {
    if {[string first $prefix. [$flop getName]] == 0 && [[$flop getMaster] isSequential]} { lappend stage $flop }
  }
  set distance [distance_to_box $stage [$inst getBBox]]
  set worst [expr {max($worst, $distance)}]
  set sum [expr {$sum + $distance}]
  incr banks
}
puts [format "FLOW: bank register stages lie %.1f um from their bank on average, %.1f um at worst" [expr {$sum / $banks}] $worst]

write_stage 11_timing
