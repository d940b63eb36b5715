# txe_top detailed route, hold repair on the extracted layout, and fill

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
source $::env(FLOW_ROOT)/flow/scripts/wide_nets.tcl
set corners {slow typical fast}
read_corner_libraries $corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc_first.rpt -save_guide_updates -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  fail "unrouted nets remain"
}

# Hold on the extracted layout
# Extraction reads wires much shorter than the global-route estimate. The scan input into u_port0 lost 40 ps
# that way and the outer partitions' clock trunk 17 ps, so a few hold paths that met at global route missed
# after routing (-15.7 ps at SS, -6.0 ps at FF). They are repaired here, only the new and resized cells move,
# and only their nets are routed again. The link-layer inputs stay do-not-touch, as in the earlier stages.
proc extracted_timing {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/reports/hold_repair.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build/reports/hold_repair.spef
  }
  set ::clock_tree_built 1
  read_constraints
}

proc hold_misses {} {
  set count 0
  set worst 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    if {[regexp {^p[0-3]_(disp|ret)_} [get_full_name [get_property $path startpoint]]]} { continue }
    incr count
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [list $count $worst]
}

extracted_timing
lassign [hold_misses] count worst
puts [format "FLOW: routed, %d hold misses off the link-layer inputs, worst %.1f ps" $count $worst]

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# Nets that an edit changes are estimated from placement, the rest keep their extracted parasitics.
est::set_parasitics_src placement

# Wide nets over their slew limit once routed
# In run T9 the 100 loads of placement buffer place1350 read 351 ps at SS and 367 ps at FF against 320 ps, on a
# routed tree longer than repair_design's estimate. Nets over 85% of the limit are split as in the partition's ECO.
# The registers keep their cells.
set_dont_use [get_lib_cells SDF*]
if {[split_wide_nets split 0.85 24] > 0} {
  repair_design -slew_margin 15 -cap_margin 10
}
unset_dont_use [get_lib_cells SDF*]
set_flow_dont_use

# The margin covers the placement estimate of the nets that the repair changes: with 5 ps, three endpoints of
# u_port1's acc_wdata into u_acc1's bank stage read -1.4 ps at FF once routed again (run T13).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 10} message]} {
  puts "FLOW: hold repair stopped: $message"
}
set_flow_dont_use

# Only the new and resized cells may move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect
puts "FLOW: [llength $changed] cells added or resized, [dict size $nets] nets routed again"

# A second pass also restores the patches that extraction drops from the first route. The repaired hold is
# read again in the final stage, since a third extraction here would drop them once more.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  fail "unrouted nets remain after the hold repair"
}
# Fill every row
# Plain fillers only: decap cells placed after routing can break spacing to the wires. Each Vt needs its own,
# or filler_placement stops on the first row that holds another implant (DPL-0050).
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supplies

write_stage 15_drt
