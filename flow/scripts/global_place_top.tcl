# txe_top timing-driven global placement, with the flag slice held at the xf pins

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

check_macros
check_supplies

# Flag slice flops in the port-buffer strip around the xf pins
# The slice is there so that xf_ready and xf_data see only a buffer and a flop inside the top. Moved there
# after placement, it took its scan links, repair buffers and feeding gates 140 um north and back through
# the centre channel. Its flops are placed here in bit order and held while the rest is placed around them,
# so the stitch and the repairs see them where they stay.
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match xf_* $name]} { dict set pin_x $name [lindex [$bterm getFirstPinLocation] 1] }
}
set low [expr {[tcl::mathfunc::min {*}[dict values $pin_x]] - [dbu 6.0]}]
set high [expr {[tcl::mathfunc::max {*}[dict values $pin_x]] + [dbu 6.0]}]

set slice {}
foreach inst [$block getInsts] {
  if {[string first u_flag_slice. [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} { continue }
  set pin xf_valid
  if {[regexp {_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} { set pin "xf_data\[$bit\]" }
  lappend slice [list [dict get $pin_x $pin] $inst]
}
set slice [lmap item [lsort -integer -index 0 $slice] {lindex $item 1}]

# Every other row of the strip takes flops, so that the muxes and port buffers fit between them.
set rows 9
set row_height [dbu 0.27]
set bottom [[$block getCoreArea] yMin]
set per_row [expr {int(ceil([llength $slice] / double($rows)))}]
set pitch [expr {($high - $low) / $per_row}]
set site [dbu 0.054]
set index 0
foreach inst $slice {
  set row [expr {$index % $rows}]
  set column [expr {$index / $rows}]
  set x [expr {$low + $column * $pitch}]
  $inst setLocation [expr {$x - $x % $site}] [expr {$bottom + 2 * $row * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "FLOW: %d u_flag_slice flops held at the xf pins, x = %.1f to %.1f um" [llength $slice] [microns $low] [microns $high]]

global_placement -timing_driven -density $place_density

foreach inst $slice {
  $inst setPlacementStatus PLACED
}

# A tie cell for each constant load
# Synthesis leaves one TIELO for the unused write data of the tables and ten buffers, and its 47 loads across
# the north strip saw 0.89 ns of slew in sign-off. The new ties stand next to their loads, and detailed placement
# legalizes them with the rest.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^TIE(LO|HI)x1_} [$master getName] -> level]} { continue }
  set cell [get_lib_cells [$master getName]]
  set port "[get_name [get_property $cell library]]/[$master getName]/[expr {$level eq "LO" ? "L" : "H"}]"
  if {[info exists done($port)]} { continue }
  set done($port) 1
  repair_tie_fanout -separation 1.0 $port
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 6_gpl
