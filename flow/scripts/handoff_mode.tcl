# Hand-off constraints of one mode on the final database, and the clock insertion that they give

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
set mode $::env(FLOW_VIEW_MODE)
set views $::env(FLOW_VIEWS)
set corners {slow typical fast}
read_corner_libraries $corners
read_db $build/final.odb

# The kit has one set of RC rules, so every corner reads the same extraction.
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints
write_sdc $views/${design}_$mode.sdc

# Clock insertion at each corner, from the clock pin
# The SDC's driving cell adds its own delay ahead of the pin, so every figure counts from the arrival at the
# pin's first load. A partition's flops are reached through its pin and the clock tree path of its own view
# at that corner, which report_clock_latency would take from the first corner's view at every corner.
proc rising_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return {} }
  return [list $early $late]
}

proc span {times} {
  set early [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]]
  set late [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]
  set mean [expr {[tcl::mathop::+ {*}[lmap pair $times { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]] / [llength $times]}]
  return [format "%5d %7.1f %7.1f %7.1f" [llength $times] $early $mean $late]
}

set port_lib [lindex [lsearch -all -inline [env_list FLOW_MACRO_LIBS] *txe_port_ss.lib] 0]
set report [open $views/${design}_${mode}_clocks.txt w]
puts $report [format "%-6s %-8s %-10s %-10s %5s %7s %7s %7s" mode corner clock sinks count early mean late]
foreach corner $corners {
  set tag [dict get {slow ss typical tt fast ff} $corner]
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set load [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]
    if {$load eq ""} { fail "clock pin $port drives nothing" }
    set origin [rising_arrival $load $clock $corner]
    if {![llength $origin]} { fail "no rising arrival of $clock at [get_full_name $load] at $corner" }
    lassign $origin origin_early origin_late

    set groups [dict create flops {} partitions {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set times [rising_arrival $pin $clock $corner]
      # A partition is listed under each of its clocks with all of its clock pins.
      if {![llength $times] && $master eq "txe_port"} { continue }
      if {![llength $times]} { fail "no rising arrival of $clock at [get_full_name $pin] at $corner" }
      lassign $times early late
      set early [expr {$early - $origin_early}]
      set late [expr {$late - $origin_late}]
      if {$master eq "txe_port"} {
        set lib [string map [list _ss.lib _$tag.lib] $port_lib]
        set inner [lindex [split [get_full_name $pin] /] end]
        dict lappend groups partitions [list [expr {$early + [block_insertion $lib $inner min]}] \
          [expr {$late + [block_insertion $lib $inner max]}]]
      } elseif {[string match fake* $master]} {
        dict lappend groups macros [list $early $late]
      } else {
        dict lappend groups flops [list $early $late]
      }
    }
    set found 0
    dict for {group times} $groups {
      if {![llength $times]} { continue }
      puts $report [format "%-6s %-8s %-10s %-10s %s" $mode $corner $clock $group [span $times]]
      incr found
    }
    if {!$found} { fail "$clock reaches no register" }
  }
}
close $report

set file [open $views/${design}_${mode}_clocks.txt]
foreach line [split [string trim [read $file]] \n] { puts "FLOW: $line" }
close $file
