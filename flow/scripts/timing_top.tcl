# txe_top setup repair at placement

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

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
