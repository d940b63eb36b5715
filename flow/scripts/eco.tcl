# Timing ECO on the routed partition, against its extracted parasitics

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/mend_hold.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set_flow_dont_use
set reports $build/reports
set block [ord::get_db_block]

# Parasitics of the routed layout
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  puts [format "FLOW: before, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}

# Place and size of every cell before the edits
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Edits
# Slew first, with some margin, since the routed scan links and long nets read slower than their estimates.
# Then setup, and hold with delay cells at its pins.
global_route -start_incremental -allow_congestion
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
set_flow_dont_use
for {set round 0} {$round < 3} {incr round} {
  if {[mend_hold hold_eco${round}_ 2] == 0} { break }
}
foreach corner {slow fast} {
  puts [format "FLOW: edited, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}

# Only new and resized cells move in legalization, and cells that came locked (the taps) stay locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} { continue }
  if {[lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets that touch a new, moved or resized cell
set touched {}
set changed 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $present $name]} { incr removed }
}
puts "FLOW: [dict size $touched] nets touched"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# Every signal wire is taken up and the router starts again from the guides. With only the touched nets
# taken up, it stopped in its second pass with DRT-1231 on a scan-enable pin that no edit had touched.
# Without a single edit the routed wires stay, and the route stage then finds nothing to do.
if {$changed == 0 && $removed == 0} {
  puts "FLOW: no cell added, moved, resized or removed, routed wires kept"
} else {
  puts "FLOW: $changed cells added, moved or resized, $removed removed, every signal wire taken up"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_connect
check_supplies

# The detailed router runs in a session of its own. Run here, after the parasitics had been read, it routed
# clean and then stopped in its post-processing with a Tcl error, before the database was written.
write_stage 18_eco_edit
