# Hold-buffer share of the standard-cell area of one level

source [file dirname [info script]]/common.tcl
set design $::env(SIGNOFF_DESIGN)
read_db [need_file $::env(SIGNOFF_ODB)]
set block [ord::get_db_block]

set limit [expr {$design eq "txe_port" ? 8.0 : 10.0}]
# repair_timing -hold names its buffers hold<N>, the flow's own delay cells at leftover misses are
# hold_mend<R>_<N>, hold_grt<R>_<N> and hold_eco<R>_<N>, and the partition's shift ECO names its delay cells
# shift_mend<N>. Nothing else in the flow uses these prefixes.
set hold_pattern {^(hold(\d+|_[a-z]+\d+_\d+)|shift_mend\d+)$}

# Test spoil: unplaced buffers named as hold buffers, for a fifth more area
if {[spoil] eq "hold"} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set area 0.0
  foreach inst [$block getInsts] {
    if {![physical_only [$inst getMaster]] && ![[$inst getMaster] isBlock]} {
      set area [expr {$area + [square_microns [$inst getMaster]]}]
    }
  }
  set count [expr {int(ceil(0.2 * $area / [square_microns $master]))}]
  for {set k 0} {$k < $count} {incr k} {
    odb::dbInst_create $block $master hold[expr {900000 + $k}]
  }
  puts "test mode: $count hold buffers added"
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} { continue }
  set area [square_microns $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  fault hold_buffers "no standard cells in [$block getName]"
  finish hold_buffers
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%d hold buffers, %.1f um2 of %.1f um2 standard-cell area" $hold_count $hold_area $cell_area]
figure hold_buffer_area_pct [format %.2f $share] "under $limit"
if {$share >= $limit} {
  fault hold_buffers [format "%.2f%% of the standard-cell area, limit under %.0f%%" $share $limit]
}
finish hold_buffers
