# Scan chains of one level traced from its database, and the netlist that the shift simulation runs

source [file dirname [info script]]/common.tcl
set design $::env(SIGNOFF_DESIGN)
set out $::env(SIGNOFF_OUT)
source $root/flow/floorplan/$design.tcl
read_db [need_file $::env(SIGNOFF_ODB)]
set block [ord::get_db_block]

# Chain table of the partition, for the chains that run through its copies at the top
set partition_chains {}
if {$design eq "txe_top"} {
  set file [open [need_file $::env(SIGNOFF_PARTITION_CHAINS)]]
  while {[gets $file line] >= 0} {
    lassign $line index length inverted
    dict set partition_chains $index [list $length $inverted]
  }
  close $file
  for {set port 0} {$port < 4} {incr port} {
    dict for {index entry} $partition_chains {
      lappend scan_chains [list [expr {3 * $port + $index}] "u_port$port"]
    }
  }
}

# Chain links reached from a net through buffers and inverters, each with its inversion
proc next_links {net inverted} {
  set found {}
  set pending [list [list $net $inverted]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block [list $inst $index] $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# Trace every chain from scan_in to scan_out
set stitched {}
set table {}
foreach chain [lsort -integer -index 0 $scan_chains] {
  lassign $chain index clock
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inverted 0
  set where scan_in
  while {1} {
    set links [next_links $net $inverted]
    if {[llength $links] != 1} {
      fault chains "chain $index breaks or forks after $where ([llength $links] links)"
      break
    }
    lassign [lindex $links 0] kind link inverted
    if {$kind eq "port"} {
      if {$link ne "scan_out\[$index\]"} { fault chains "chain $index ends on $link" }
      break
    }
    if {$kind eq "block"} {
      lassign $link inst part
      lassign [dict get $partition_chains $part] part_length part_inverted
      incr length $part_length
      set inverted [expr {$inverted ^ $part_inverted}]
      set where "[$inst getName] chain $part"
      set net [[$inst findITerm "scan_out\[$part\]"] getNet]
      continue
    }
    if {[dict exists $stitched $link]} {
      fault chains "chain $index loops at [$link getName]"
      break
    }
    dict set stitched $link $index
    incr length
    set inverted [expr {!$inverted}]
    set where [$link getName]
    set net [[$link findITerm QN] getNet]
  }
  puts "chain $index ($clock): $length flops, [expr {$inverted ? "inverting" : "not inverting"}]"
  lappend table [list $index $length $inverted]
}

# Every scan flop of this level on exactly one chain
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  incr flops
  if {![dict exists $stitched $inst]} {
    if {$flops - [dict size $stitched] <= 5} { fault chains "[$inst getName] is on no chain" }
  }
}
if {$flops != [dict size $stitched]} {
  fault chains "[expr {$flops - [dict size $stitched]}] of $flops scan flops are on no chain"
}
puts "$flops scan flops of this level, [dict size $stitched] on chains"

set file [open $out/chains.txt w]
foreach row $table { puts $file $row }
close $file

# Test spoil: the table above is from the intact database, and the netlist gets one flop's scan input cut
if {[spoil] eq "chain"} {
  set victim ""
  dict for {inst index} $stitched {
    if {$index == 1} { set victim $inst; break }
  }
  [$victim findITerm SI] disconnect
  puts "test mode: scan input of [$victim getName] on chain 1 cut"
}

# Test spoil: one clock gate's test enable tied low, so that its registers miss the shift clock
if {[spoil] eq "gate"} {
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {![string match ICG* [[$inst getMaster] getName]]} { continue } ; set inst }]]
  if {[llength $gates] == 0} { fault chains "no clock gate to spoil" }
  set victim [lindex $gates 0]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spoil_tie]
  set low [odb::dbNet_create $block spoil_tie_low]
  [$tie findITerm L] connect $low
  [$victim findITerm SE] disconnect
  [$victim findITerm SE] connect $low
  puts "test mode: test enable of [$victim getName] tied low"
}

# Taps and fill have no model, and the database is not written back
foreach inst [$block getInsts] {
  if {[physical_only [$inst getMaster]]} { odb::dbInst_destroy $inst }
}
write_verilog $out/netlist.v
finish chains
