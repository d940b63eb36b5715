# Clock insertion and skew at SS across the hierarchy, one mode, in sta

source [file dirname [info script]]/common.tcl
set mode $::env(SIGNOFF_MODE)
read_level txe_top $mode SS
check_annotation

set level_limit 350.0
set root_limit 595.0
set partition_skew_limit 80.0
set hierarchy_skew_limit 100.0
if {[spoil] eq "limits"} {
  foreach name {level_limit root_limit partition_skew_limit hierarchy_skew_limit} { set $name 1.0 }
  puts "test mode: every clock limit lowered to 1 ps"
}

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fault clock_tree "[get_name $clock] is ideal, so there is no tree to measure"
  }
}
if {$failures > 0} {
  finish clock_tree
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Sinks by clock and level: register clock pins, and the SRAM clock pins at the top
set sram_pins [get_pins -quiet -hierarchical -filter "direction == input" {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set flop_arrivals {}
set sram_arrivals {}
set unclocked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set value [arrival $pin]
    if {$value <= 0.0} { incr unclocked }
    set level top
    regexp {^u_port(\d)/} [get_full_name $pin] -> level
    dict lappend flop_arrivals [list $name $level] $value
  }
}
# Sixteen banks with one clock pin and two tables with a read and a write clock
if {[llength $sram_pins] != 20} {
  fault clock_tree "[llength $sram_pins] SRAM clock pins found, 20 expected"
}
foreach pin $sram_pins {
  lappend sram_arrivals [arrival $pin]
}
if {[dict size $flop_arrivals] == 0} {
  fault clock_tree "no register clock pins found"
  finish clock_tree
}
if {$unclocked > 0} {
  fault clock_tree "$unclocked register clock pins have no clock insertion, so the tree is not built or the clocks are ideal"
}

# Arrival at a partition's clock pin, taken at the first cells that its net reaches inside the partition
proc pin_arrival {port clock_pin} {
  set values {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_port$port/$clock_pin] -filter "direction == input"] {
    if {[string match u_port$port/* [get_full_name $pin]]} { lappend values [arrival $pin] }
  }
  if {[llength $values] == 0} {
    fault clock_tree "no loads on u_port$port/$clock_pin"
    return 0.0
  }
  return [lindex [lsort -real $values] 0]
}

set worst_top 0.0
set worst_partition 0.0
set worst_root 0.0
set worst_partition_skew 0.0
set all_flops {}
set partition_flops {}
dict for {key values} $flop_arrivals {
  lassign $key clock level
  set latest [lindex [lsort -real $values] end]
  if {$level eq "top"} {
    set worst_top [expr {max($worst_top, $latest)}]
  } else {
    set clock_pin [expr {$clock eq "core_clk" ? "core_clk" : "port_clk"}]
    set at_pin [pin_arrival $level $clock_pin]
    set worst_top [expr {max($worst_top, $at_pin)}]
    set worst_partition [expr {max($worst_partition, $latest - $at_pin)}]
    set worst_root [expr {max($worst_root, $latest)}]
    puts [format "%s u_port%s: pin %.1f ps, flops %.1f to %.1f ps" $clock $level $at_pin [lindex [lsort -real $values] 0] $latest]
    if {$mode eq "func"} {
      set worst_partition_skew [expr {max($worst_partition_skew, [spread $values])}]
    } else {
      dict lappend partition_flops $level {*}$values
    }
  }
  if {($mode eq "func" && $clock eq "core_clk") || $mode eq "shift"} {
    lappend all_flops {*}$values
  }
}
# In shift one test clock drives every root, so each partition and the hierarchy are judged over all their flops.
dict for {level values} $partition_flops {
  set worst_partition_skew [expr {max($worst_partition_skew, [spread $values])}]
}
foreach value $sram_arrivals {
  set worst_top [expr {max($worst_top, $value)}]
}
set hierarchy_skew [spread $all_flops]

foreach {name value limit} [list \
    top_insertion_${mode}_ps $worst_top $level_limit \
    partition_insertion_${mode}_ps $worst_partition $level_limit \
    root_to_partition_flop_${mode}_ps $worst_root $root_limit \
    partition_skew_${mode}_ps $worst_partition_skew $partition_skew_limit \
    hierarchy_skew_${mode}_ps $hierarchy_skew $hierarchy_skew_limit] {
  figure $name [format %.1f $value] "$limit at most"
  if {$value > $limit} {
    fault clock_tree [format "%s %.1f ps over %.0f ps" $name $value $limit]
  }
}
finish clock_tree
