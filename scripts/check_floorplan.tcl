# Placed design against the floorplan and scan targets, run in openroad

set root [file normalize [file dirname [info script]]/..]
set design $::env(CHECK_DESIGN)
source $root/flow/floorplan/$design.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double($::units)}]
}

proc fault {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}

# Test mode: spoil one thing in the loaded database or settings, so that the named check must fail
if {[info exists ::env(CHECK_SPOIL)]} {
  switch $::env(CHECK_SPOIL) {
    pin_side {
      set bterm [$block findBTerm [expr {$design eq "txe_port" ? "p_disp_data\[0\]" : "p0_disp_data\[0\]"}]]
      set bpin [lindex [$bterm getBPins] 0]
      set box [$bpin getBBox]
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      set top [[$block getDieArea] yMax]
      odb::dbBox_create $bpin $layer [$box xMin] [expr {$top - [$box dy]}] [$box xMax] $top
      $bpin setPlacementStatus PLACED
    }
    utilization {
      set target_utilization [expr {$target_utilization - 0.2}]
    }
    layers {
      set signal_layers {M2 M9}
    }
    chain {
      foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          [$inst findITerm SI] disconnect
          break
        }
      }
    }
    orientation {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} {
          $inst setPlacementStatus PLACED
          $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
          break
        }
      }
    }
    keepout {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} { set bank [$inst getBBox]; break }
      }
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setLocation [expr {[$bank xMin] - $units / 4}] [$bank yMin]
          break
        }
      }
    }
    default {
      error "unknown spoil $::env(CHECK_SPOIL)"
    }
  }
  puts "test mode: $::env(CHECK_SPOIL) spoiled"
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target_utilization}]]
# Repair adds buffers after the floorplan is sized, so the placed figure may stand up to 6 points above target.
# The floor of the band is the level's own (utilization_floor).
if {$utilization < $target_utilization - $utilization_floor || $utilization > $target_utilization + 0.06} {
  fault utilization [format "%.1f%% is outside %.0f%% -%.0f/+6 points" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_floor}]]
}

# Routing layers
set limits [open $root/signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> limit_layer
close $limits
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  if {[string range [lindex $layers 1] 1 end] > [string range $limit_layer 1 end]} {
    fault layers "$kind routing reaches [lindex $layers 1], above $limit_layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set number [string range [$layer getName] 1 end]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {$number > [string range $limit_layer 1 end]} {
      fault layers "pin [$bterm getName] is on [$layer getName]"
    }
  }
}

# Pin sides
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
}
set die_top [um [[$block getDieArea] yMax]]
set table [open $root/flow/pins/south_edge.csv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] scope pin top_pin offset layer
  if {$design eq "txe_port"} {
    if {$scope ne "quarter"} { continue }
    set checks [list $pin $offset]
  } else {
    if {$top_pin eq ""} { continue }
    set checks {}
    if {$scope eq "quarter"} {
      foreach port {0 1 2 3} {
        lappend checks [string map [list "{i}" $port] $top_pin] [expr {$port * $partition_pitch + $offset}]
      }
    }
  }
  foreach {name x} $checks {
    lassign [pin_box $name] pin_x low high
    if {$pin_x eq "" || $low > 0.001 || abs($pin_x - $x) > 0.001} {
      fault pins "$name is not at x = $x on the south edge"
    }
  }
}
close $table
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  lassign [pin_box $name] x low high
  if {$design eq "txe_port"} {
    if {[regexp {^acc_(ce|we|addr|wdata|rdata)\[(\d+)\]} $name -> field bit]} {
      set bank [expr {$field in {ce we} ? $bit : $bit / ($field eq "addr" ? 8 : 64)}]
      set range [expr {$bank < 2 ? $north_acc_low : $north_acc_high}]
    } elseif {[regexp {^(slot|flag|ctl|evt|scan)_} $name]} {
      set range $north_control
    } else {
      continue
    }
  } else {
    if {[string match cfg_* $name]} {
      set range $north_cfg
    } elseif {[string match scan_* $name]} {
      set range $north_scan
    } else {
      continue
    }
  }
  if {$x eq "" || abs($high - $die_top) > 0.001 || $x < [lindex $range 0] || $x > [lindex $range 1]} {
    fault pins "$name is not on the north edge within $range"
  }
}

# Macros and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {$design eq "txe_top"} {
  set partitions {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set box [$inst getBBox]
    if {$master eq $partition_master && [regexp {u_port(\d)} $name -> port]} {
      dict set partitions $port $box
      if {[$inst getOrient] ne "R0" || abs([um [$box xMin]] - $port * $partition_pitch) > 0.001} {
        fault macros "$name is not R0 in quarter $port"
      }
    } elseif {$master eq $bank_master && [regexp {u_acc(\d).*bank\D*(\d)} $name -> port bank]} {
      set want [expr {$bank % 2 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $want} {
        fault macros "$name is [$inst getOrient], not $want"
      }
      dict set banks $port.$bank $box
    } elseif {$master in $table_masters} {
      dict set tables $master $inst
    }
  }
  foreach port {0 1 2 3} {
    set partition [dict get $partitions $port]
    foreach pair {0 1} {
      set west [dict get $banks $port.[expr {2 * $pair}]]
      set east [dict get $banks $port.[expr {2 * $pair + 1}]]
      set channel [um [expr {[$east xMin] - [$west xMax]}]]
      if {abs($channel - $bank_channel) > 0.1} {
        fault macros "bank pair $pair of port $port faces a [format %.2f $channel] um channel"
      }
      if {[$west xMin] < [$partition xMin] || [$east xMax] > [$partition xMax] || [$west yMin] < [$partition yMax]} {
        fault macros "bank pair $pair of port $port is not directly north of its partition"
      }
    }
    if {$port > 0} {
      set channel [um [expr {[$partition xMin] - [[dict get $partitions [expr {$port - 1}]] xMax]}]]
      if {$channel < 6.0 - 0.1 || $channel > 12.0} {
        fault macros "channel west of partition $port is [format %.2f $channel] um"
      }
    }
  }
  foreach master $table_masters want {MY R0} {
    if {[[dict get $tables $master] getOrient] ne $want} {
      fault macros "$master is not $want"
    }
  }
}
set halo_x [expr {round([lindex $row_halo 0] * $units)}]
set halo_y [expr {round([lindex $row_halo 1] * $units)}]
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      if {$inside < 5} { fault keepout "[$inst getName] lies within the halo of [$macro getName]" }
      incr inside
    }
  }
}

# Scan chains
proc next_links {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      # A flop may drive a functional output and the next scan input from one QN net.
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$iterm getInst]
      } elseif {[regexp {^(BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}
set stitched {}
foreach chain $scan_chains {
  lassign $chain index clock
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      fault chains "chain $index breaks or forks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $links] links)"
      break
    }
    set link [lindex $links 0]
    if {$link eq "scan_out\[$index\]"} {
      break
    }
    if {[string match scan_out* $link]} {
      fault chains "chain $index ends on $link"
      break
    }
    if {[dict exists $stitched $link]} {
      fault chains "chain $index loops at [$link getName]"
      break
    }
    dict set stitched $link $index
    incr length
    set last $link
    set net [[$link findITerm QN] getNet]
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fault chains "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "chain $index on $clock: $length flops"
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {![dict exists $stitched $inst]} {
      fault chains "[$inst getName] is on no chain"
    }
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    fault chains "[$inst getName] is a $master, not a scan flop"
  }
}
puts "$flops scan flops, [dict size $stitched] on chains"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
