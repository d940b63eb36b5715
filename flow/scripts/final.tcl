# Fill, final database, netlist and DEF, then timing on extracted parasitics

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set reports $build/reports
set block [ord::get_db_block]

# Fill every remaining site, as the stock flow does. Each Vt's implant takes fill of its own Vt.
set fill {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement -verbose
global_connect
check_supplies

# Hand-off files, written before extraction. The stage runs once after routing and once after the ECO.
write_stage [dict get {16_drt 17_final 18_vt 19_final} $::env(FLOW_PREVIOUS)]
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
file delete txe_port.totCap
# The kit has one set of RC rules, so both corners take the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  puts [format "FLOW: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/final_hold_paths.rpt
foreach line [report_clock_tree] { puts "FLOW: $line" }

# Cells, Vt and hold share
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr vt $flavour }
}
lassign [cell_area] cells area
lassign [cell_area hold*] hold_cells hold_area
set core [$block getCoreArea]
puts [format "FLOW: cells %d, cell area %.1f um2, utilization %.1f%%" $cells $area \
  [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]]
puts [format "FLOW: Vt share LVT %.1f%% RVT %.1f%% SLVT %.1f%%" {*}[lmap flavour {L R SL} {expr {100.0 * [dict get $vt $flavour] / $cells}}]]
puts [format "FLOW: hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]

# Picture view without the power grid
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
write_def $reports/routed_picture.def
