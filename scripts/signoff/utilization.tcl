# Utilization of one level, and at the top the channels between partitions

source [file dirname [info script]]/common.tcl
set design $::env(SIGNOFF_DESIGN)
source $root/flow/floorplan/$design.tcl
set odb [need_file $::env(SIGNOFF_ODB)]
read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The target is judged with a tolerance of half a point, because the core height is a whole number of rows.
set limit [expr {$design eq "txe_port" ? 58.0 : 53.0}]
set tolerance 0.5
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

proc core_square_microns {block} {
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
}

# Standard cells without taps, fill and decap, and macros or partitions, of one block
proc netlist_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} { continue }
    if {[$master isBlock]} {
      set macros [expr {$macros + [square_microns $master]}]
    } else {
      set cells [expr {$cells + [square_microns $master]}]
    }
  }
  return [list $cells $macros]
}

# Floorplan utilization, judged on the scan-swapped netlist as placement received it
# The 5_scan database of the same build holds that netlist before any buffer, tree or repair cell is added.
set scan_odb [env_or SIGNOFF_SCAN_ODB [file join [file dirname $odb] 5_scan.odb]]
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db [need_file $scan_odb]
set scan_block [[$scan_db getChip] getBlock]
if {[$scan_block getName] ne $design} {
  fault utilization "$scan_odb holds [$scan_block getName], not $design"
  finish utilization
}
set core_area [core_square_microns $scan_block]
if {abs($core_area - [core_square_microns $block]) > 0.01} {
  fault utilization [format "core of %.1f um2 in %s, %.1f um2 in the final database" $core_area $scan_odb [core_square_microns $block]]
}
lassign [netlist_area $scan_block] cell_area macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "scan netlist: cells %.1f um2, macros and partitions %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
figure utilization_pct [format %.2f $utilization] "$limit at most, tolerance $tolerance"
if {$utilization > $limit + $tolerance} {
  fault utilization [format "%.2f%% is over %.1f%% by more than %.1f points" $utilization $limit $tolerance]
}

# Routed figure, for information: every cell but fill and decap, as report_design_area counts it
set routed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
  set routed_area [expr {$routed_area + [square_microns $master]}]
}
puts [format "note: routed utilization %.2f%% (%.1f um2 with taps, tree, repair and hold cells)" \
  [expr {100.0 * $routed_area / [core_square_microns $block]}] $routed_area]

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
