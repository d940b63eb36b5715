# Vt ECO on the routed partition: the last setup misses, by a faster Vt of cells on their paths
#
# The three Vt flavours of a cell share their layout, so a swap changes no wire and needs no routing. A cell on a
# path under the setup margin at SS goes one flavour faster (RVT to LVT, LVT to SLVT) when hold at FF through
# its output keeps the floor in both modes. Func hold is read here, shift hold from the table that the stage
# before wrote, less what the swaps made for the same endpoint took off func hold.
# In run P18 the ECO's whole route left u_grant.input_grant[1] at -0.2 ps from slot_gnt_tag[1], through two
# BUFx2 RVT delay cells, with 28.4 ps of hold at FF in func and 25.1 ps in shift.

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set block [ord::get_db_block]
set parasitics $build/18_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_constraints

set setup_margin 5.0
set hold_floor 10.0

set shift_hold [dict create]
set file [open $build/reports/shift_hold_by_cell.txt]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 3} { fail "cannot parse '$line' in shift_hold_by_cell.txt" }
  lassign $line name pin slack
  dict set shift_hold $name $slack
}
close $file
if {[dict size $shift_hold] < 1000} { fail "only [dict size $shift_hold] cells in shift_hold_by_cell.txt" }

proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
      return ""
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc slack_of {pin bound} {
  set value [get_property $pin slack_$bound]
  if {![string is double -strict $value] || abs($value) > 1e6} { return 1e6 }
  return $value
}

puts [format "FLOW: before, setup WNS %.1f ps, hold WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
set swapped {}
set tried [dict create]
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -corner slow -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $paths]} { break }
  # A swap updates the timing and leaves the path objects stale, so each path is read into names first.
  set work {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} { continue }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set endpoint [get_property $path endpoint]
    lappend work [list [get_full_name $endpoint] [get_property $endpoint is_port] $cells]
  }
  set changed 0
  foreach item $work {
    lassign $item endpoint_name is_port cells
    set endpoint [expr {$is_port ? [get_ports $endpoint_name] : [get_pins $endpoint_name]}]
    if {[slack_of $endpoint max] >= $setup_margin} { continue }
    set loss 0.0
    foreach name $cells {
      if {[dict exists $tried $name]} { continue }
      dict set tried $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
      set master [[$inst getMaster] getName]
      set fast [faster $master]
      if {$fast eq "" || ![dict exists $shift_hold $name] || [dict get $shift_hold $name] eq "none"} { continue }
      set out [output_pin $inst]
      set end_before [slack_of $endpoint max]
      set hold_before [slack_of $out min]
      replace_cell $name $fast
      set end_after [slack_of $endpoint max]
      set hold_after [slack_of $out min]
      set shift_after [expr {[dict get $shift_hold $name] - $loss - ($hold_before - $hold_after)}]
      if {$end_after <= $end_before || $hold_after < $hold_floor || $shift_after < $hold_floor} {
        replace_cell $name $master
        continue
      }
      set loss [expr {$loss + $hold_before - $hold_after}]
      lappend swapped [list $name $master $fast]
      puts [format "FLOW: %s %s to %s, endpoint %s %.1f to %.1f ps, hold %.1f to %.1f ps, shift hold about %.1f ps" \
        $name $master $fast $endpoint_name $end_before $end_after $hold_before $hold_after $shift_after]
      incr changed
      if {$end_after >= $setup_margin} { break }
    }
  }
  if {$changed == 0} { break }
}
puts [format "FLOW: %d cells swapped to a faster Vt, setup WNS %.1f ps, hold WNS %.1f ps" [llength $swapped] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_stage 18_vt
