# txe_top scan chains by clock domain, stitched in placement order

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set block [ord::get_db_block]

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  dict lappend flops [trace_to_port [[$inst findITerm CLK] getNet]] $inst
}
set clocks {}
foreach chain $scan_chains {
  lassign $chain index clock
  dict lappend clocks $clock $index
}
foreach clock [dict keys $flops] {
  if {![dict exists $clocks $clock]} {
    fail "[llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chain"
  }
}

# Serpentine order over bands of 20 rows, alternating direction
# The band is sorted by row last, so that the row is the first key. On the placed top, bands of 5.4 um give
# 10.6 mm of chain links against 20.1 mm for bands of 1.08 um, and the lowest band is the port-buffer strip.
proc placement_order {insts} {
  set band [dbu 5.4]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc connect_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  # The RTL ties unstitched scan outputs low: remove the tie once nothing else uses it.
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

# Stitch
dict for {clock indexes} $clocks {
  set ordered [placement_order [dict get $flops $clock]]
  set count [llength $indexes]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set index [lindex $indexes $part]
    set chain [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # A chain must not end on a synchronizer's first stage, so the last such flop is moved ahead of it.
    set last [lindex $chain end]
    if {[string match *stage1* [$last getName]]} {
      for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        if {![string match *stage1* [[lindex $chain $k] getName]]} { break }
      }
      set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_port "scan_out\[$index\]" $previous
    puts "FLOW: chain $index on $clock, [llength $chain] flops"
  }
}

# Every scan input is driven now, so nothing may be left unconstrained
check_constrained

write_stage 7_stitch
