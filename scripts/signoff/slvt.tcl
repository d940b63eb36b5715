# SLVT share of the cells of one level

source [file dirname [info script]]/common.tcl
read_db [need_file $::env(SIGNOFF_ODB)]
set block [ord::get_db_block]
set db [ord::get_db]
set limit 28.0

# Test spoil: a third of the cells swapped to their SLVT twin
if {[spoil] eq "slvt"} {
  set swapped 0
  set k 0
  foreach inst [$block getInsts] {
    if {[incr k] % 3} { continue }
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
    }
  }
  puts "test mode: $swapped cells swapped to SLVT"
}

set counts [dict create L 0 R 0 SL 0]
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} { continue }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
    if {$other <= 5} { fault slvt "[$inst getName] is a [$master getName], of no known Vt" }
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  fault slvt "no standard cells in [$block getName]"
  finish slvt
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%d cells: LVT %d, RVT %d, SLVT %d" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
figure slvt_cell_pct [format %.2f $share] "$limit at most"
if {$share > $limit} {
  fault slvt [format "%.2f%% of the cells, over %.0f%%" $share $limit]
}
finish slvt
