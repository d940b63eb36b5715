# Utilization of one level, and at the top the channels between partitions

source [file dirname [info script]]/common.tcl
set design $::env(SIGNOFF_DESIGN)
source $root/flow/floorplan/$design.tcl
read_db [need_file $::env(SIGNOFF_ODB)]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set limit [expr {$design eq "txe_port" ? 58.0 : 53.0}]
set channel_limit 12.0

switch [spoil] {
  utilization {
    set limit [expr {$limit - 10.0}]
    puts "test mode: utilization limit lowered to $limit%"
  }
  channel {
    set inst [$block findInst u_port1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 8 * $units}] $y
    puts "test mode: u_port1 moved 8 um east"
  }
}

# Cells, taps included, as report_design_area counts them. Fill and decap are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [square_microns $master]}]
  } else {
    set cell_area [expr {$cell_area + [square_microns $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2, macros and partitions %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
figure utilization_pct [format %.2f $utilization] "$limit at most"
if {$utilization > $limit} {
  fault utilization [format "%.2f%% is over %.1f%%" $utilization $limit]
}

# Channels between neighbouring partitions along the south edge
if {$design eq "txe_top"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  if {[llength $boxes] != 4} {
    fault channels "[llength $boxes] partitions found, 4 expected"
  }
  set boxes [lsort -integer -index 0 $boxes]
  set widest 0.0
  for {set k 1} {$k < [llength $boxes]} {incr k} {
    lassign [lindex $boxes [expr {$k - 1}]] west_min west_max west_name
    lassign [lindex $boxes $k] east_min east_max east_name
    set channel [expr {double($east_min - $west_max) / $units}]
    puts [format "channel %s to %s: %.3f um" $west_name $east_name $channel]
    if {$channel > $widest} { set widest $channel }
    if {$channel <= 0.0 || $channel > $channel_limit} {
      fault channels [format "%s to %s is %.3f um, outside 0 to %.0f um" $west_name $east_name $channel $channel_limit]
    }
  }
  figure widest_channel_um [format %.3f $widest] "$channel_limit at most"
}

finish utilization
