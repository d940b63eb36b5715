# Clock insertion and skew at SS across the hierarchy, one mode, in sta

source [file dirname [info script]]/common.tcl
set mode $::env(SIGNOFF_MODE)
read_level txe_top $mode SS
check_annotation

set level_limit 350.0
set root_limit 595.0
set partition_skew_limit 80.0
set hierarchy_skew_limit 100.0

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fault clock_tree "[get_name $clock] is ideal, so there is no tree to measure"
  }
}
if {$failures > 0} {
  finish clock_tree
}

# Test spoils
switch [spoil] {
  limits {
    foreach name {level_limit root_limit partition_skew_limit hierarchy_skew_limit} { set $name 1.0 }
    puts "test mode: every clock limit lowered to 1 ps"
  }
  slow_leaf {
    set flop [lindex [all_registers -clock core_clk -clock_pins] 0]
    foreach pin [all_registers -clock core_clk -clock_pins] {
      if {[string match u_port2/* [get_full_name $pin]]} { set flop $pin; break }
    }
    set driver [get_pins -of_objects [get_nets -of_objects $flop] -filter "direction == output"]
    set_timing_derate -late -cell_delay 4.0 [get_cells -of_objects $driver]
    puts "test mode: late delay of [get_full_name [get_cells -of_objects $driver]] raised fourfold"
  }
  slow_gate {
    set gates [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] { get_full_name $cell }]]
    set gate [lsearch -inline -glob $gates u_port2/u_stage*]
    if {$gate eq ""} {
      fault clock_tree "no clock gate of u_port2's staging buffer to spoil"
      finish clock_tree
    }
    set_timing_derate -late -cell_delay 4.0 [get_cells $gate]
    puts "test mode: late delay of the clock gate $gate raised fourfold"
  }
}

# Only rising-edge flops and macros are expected, and the figures are read at the rising edge
if {[llength [all_registers -level_sensitive -cells]] > 0 || [llength [all_registers -fall_clock [all_clocks] -cells]] > 0} {
  fault clock_tree "latches or falling-edge registers found, which this script does not measure"
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc latest {values} {
  return [lindex [lsort -real $values] end]
}

proc earliest {values} {
  return [lindex [lsort -real $values] 0]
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
  return [earliest $values]
}

# Sinks by clock and level. The SRAM clock pins are clocked early on purpose, so they are kept apart from the flops.
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set flops {}
set unclocked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} { continue }
    set value [arrival $pin]
    if {![string is double -strict $value] || $value <= 0.0} {
      incr unclocked
      continue
    }
    set level top
    regexp {^u_port(\d)/} [get_full_name $pin] -> level
    dict lappend flops [list $name $level] $value
  }
}

# Sixteen banks with one clock pin and two tables with a read and a write clock
set sram_arrivals {}
set sram_pins [get_pins -quiet -hierarchical -filter "direction == input" {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
if {[llength $sram_pins] != 20} {
  fault clock_tree "[llength $sram_pins] SRAM clock pins found, 20 expected"
}
foreach pin $sram_pins {
  set value [arrival $pin]
  set pin_clocks [get_property $pin clocks]
  if {![string is double -strict $value] || $value <= 0.0 || [llength $pin_clocks] != 1} {
    incr unclocked
    continue
  }
  dict lappend sram_arrivals [get_name $pin_clocks] $value
}
if {[dict size $flops] == 0} {
  fault clock_tree "no register clock pins found"
  finish clock_tree
}
if {$unclocked > 0} {
  fault clock_tree "$unclocked register or SRAM clock pins have no clock insertion, or more than one clock"
}

# Figures of one root. Every root is judged on its own in both modes, because in shift the test clock
# enters at every root and the offset between roots is timed on the crossing paths, not counted as skew.
proc judge {name value limit} {
  figure $name [format %.1f $value] "$limit at most"
  if {$value > $limit} {
    fault clock_tree [format "%s %.1f ps over %.0f ps" $name $value $limit]
  }
}

set clocks [lsort -unique [lmap key [dict keys $flops] {lindex $key 0}]]
foreach clock $clocks {
  set levels {}
  dict for {key values} $flops {
    if {[lindex $key 0] eq $clock} { dict set levels [lindex $key 1] $values }
  }
  set every_flop {}
  set top_insertion {}
  set partition_insertion {}
  set partition_skew {}
  set root_to_flop {}

  if {[dict exists $levels top]} {
    set values [dict get $levels top]
    puts [format "%s top: %d flops at %.1f to %.1f ps" $clock [llength $values] [earliest $values] [latest $values]]
    lappend top_insertion [latest $values]
    lappend every_flop {*}$values
  }
  if {[dict exists $sram_arrivals $clock]} {
    set values [dict get $sram_arrivals $clock]
    puts [format "%s top: %d SRAM clock pins at %.1f to %.1f ps" $clock [llength $values] [earliest $values] [latest $values]]
    lappend top_insertion [latest $values]
  }

  foreach level [lsort [dict keys $levels]] {
    if {$level eq "top"} { continue }
    set values [dict get $levels $level]
    set clock_pin [expr {[string match port_clk* $clock] ? "port_clk" : $clock}]
    set at_pin [pin_arrival $level $clock_pin]
    set skew [spread $values]
    puts [format "%s u_port%s: pin %.1f ps, %d flops at %.1f to %.1f ps, %.1f to %.1f ps from the pin, skew %.1f ps" \
      $clock $level $at_pin [llength $values] [earliest $values] [latest $values] \
      [expr {[earliest $values] - $at_pin}] [expr {[latest $values] - $at_pin}] $skew]
    lappend top_insertion $at_pin
    lappend partition_insertion [expr {[latest $values] - $at_pin}]
    lappend partition_skew $skew
    lappend root_to_flop [latest $values]
    lappend every_flop {*}$values
  }

  judge ${clock}_top_insertion_${mode}_ps [latest $top_insertion] $level_limit
  if {[llength $partition_insertion] > 0} {
    judge ${clock}_partition_insertion_${mode}_ps [latest $partition_insertion] $level_limit
    judge ${clock}_root_to_partition_flop_${mode}_ps [latest $root_to_flop] $root_limit
    judge ${clock}_partition_skew_${mode}_ps [latest $partition_skew] $partition_skew_limit
  }
  judge ${clock}_hierarchy_skew_${mode}_ps [spread $every_flop] $hierarchy_skew_limit
}

# A clock that reaches only SRAM pins would go unjudged above
foreach clock [dict keys $sram_arrivals] {
  if {$clock ni $clocks} {
    fault clock_tree "$clock reaches SRAM clock pins but no flop"
  }
}
finish clock_tree
