# Placed timing at SS and placement figures

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
estimate_parasitics -placement
set reports $build/reports
set block [ord::get_db_block]

# Worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Setup by clock
set summary [open $reports/summary.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  set worst [find_timing_paths -path_group $name -path_delay max]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $summary [format "clock %-10s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" $name $wns $tns [llength $ends]]
}

# Cells, area and Vt
set cells 0
set area 0.0
set taps 0
set flops 0
set macro_area 0.0
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr vt $flavour }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $summary [format "cells %d (flops %d, taps %d)  cell area %.1f um2  macro area %.1f um2" $cells $flops $taps $area $macro_area]
puts $summary [format "core %.3f x %.3f um  utilization %.1f%%" [microns [$core dx]] [microns [$core dy]] [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $summary [format "Vt share LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" {*}[lmap flavour {L R SL} {expr {100.0 * [dict get $vt $flavour] / $cells}}]]
close $summary

set file [open $reports/summary.txt]
foreach line [split [string trim [read $file]] \n] { puts "FLOW: $line" }
close $file

write_def $reports/placed.def
write_stage 10_report
