# Timing ECO on the routed partition, against its extracted parasitics

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/mend_hold.tcl
source $::env(FLOW_ROOT)/flow/scripts/wide_nets.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set_flow_dont_use
set reports $build/reports
set block [ord::get_db_block]

# Parasitics of the routed layout, extracted here rather than read from final.spef, which holds the ECO's own
# result whenever this stage runs again after the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(FLOW_PREVIOUS).spef
file delete txe_port.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(FLOW_PREVIOUS).spef
}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  puts [format "FLOW: before, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}

# A net that an edit changes loses its extracted parasitics. Without a source the resizer then falls back to wire-load
# models (EST-0027), which give such a net almost no wire, so it is estimated from placement with the fitted layer RC.
# Every other net keeps its extracted parasitics.
est::set_parasitics_src placement

set came_routed [design_is_routed]

# Place and size of every cell before the edits
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Edits
# The registers keep their cells. In a trial of this stage repair_design made 39 flops SDFHx2_R for slew, whose setup
# time is 15 ps longer, and u_combine.rdata_q[228] went from +25.7 to -2.3 ps behind its hold delay cell once routed.
# With the registers set dont_touch, repair_design stopped with RSZ-3006 on a net that one of them drives.
set_dont_use [get_lib_cells SDF*]

# Slew first, with some margin, since the routed scan links and long nets read slower than their estimates.
# Nets of more than 24 loads are split once before repair_design too, while every net still has its extracted wiring
# (repair_design serves smaller ones): in run P17
# repair_design put a buffer (wire7318) ahead of x_disp_ready's 88 loads, whose new net then had only the placement
# estimate, so the split after it missed the net, which read 328 ps of slew at FF and -70.2 ps of setup at SS once
# routed (the stage had estimated +12.0 ps).
global_route -start_incremental -allow_congestion
set split [split_wide_nets presplit 0.75 24 25]
repair_design -slew_margin 15 -cap_margin 10

# Wide nets still over 75% of the slew limit on their extracted wiring are split, in groups of at most 24 loads.
# At 85% a 73-load net that this stage passed read 321 ps at FF in sign-off once the ECO route had rewired it
# (first gated build), against the 320 ps limit.
set split [split_wide_nets split 0.75 24]
if {$split > 0} {
  repair_design -slew_margin 15 -cap_margin 10
}

# Setup, then hold with delay cells at its pins. The setup margin covers what P9 lost between the ECO's estimate
# and its extracted result (+4.1 to -7.1 ps).
repair_timing -setup -setup_margin 12 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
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
# taken up, it stopped in its second pass with DRT-1231 on a scan-enable pin that no edit had touched, and in
# another run it routed every net again over the wires that were kept (795,794 violations a third of the way
# through its first pass). Without a single edit the routed wires stay, and the route stage then finds nothing to do.
# A layout that came in partly unrouted (the shift stage's delay cells) is taken up in the same way.
if {$changed == 0 && $removed == 0 && $came_routed} {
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
