# Shift hold on the routed partition

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

# Parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(FLOW_PREVIOUS)_shift.spef
file delete txe_port.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(FLOW_PREVIOUS)_shift.spef
}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  puts [format "FLOW: before, %s shift hold WNS %.1f ps" $corner [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}

# Registers of the port tree
# The shift stage balances the two trees on placement parasitics, and the routed trees drift apart after it.
# In the clock-mux trial the port tree reached its flops 40 ps before the core tree at FF once routed, and the
# Gray pointer into the return FIFO's synchronizer missed shift hold by 6.5 ps. So shift hold is repaired here
# again, on the routed layout.
set port_flops {}
set nets [list [$block findNet port_tree_clk]]
if {[lindex $nets 0] eq "NULL"} { fail "no net port_tree_clk at the port tree's clock mux" }
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set port_flops [get_full_name [get_cells [$inst getName]]] 1
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
  }
  set nets $next
}
puts "FLOW: [dict size $port_flops] registers on the port tree"

# Delay cells on the crossings that read under the margin, a round at a time. The margin
# covers the route that follows, which the func ECO stage redoes for the whole partition.
est::set_parasitics_src placement
global_route -start_incremental -allow_congestion
set margin 10
set added 0
for {set round 0} {$round < 4} {incr round} {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} { continue }
    # An input's budget counts from the register nearest its tree's mean, so a register on a late branch misses
    # shift hold from an input once routed (acc_rdata[137] at -3.0 ps at FF in the first gated build). Such a path
    # gets its delay at the capture pin as well.
    if {[get_property $start is_port]} {
      dict set pins [get_full_name $end] $end
      continue
    }
    set from [dict exists $port_flops [get_full_name [get_cells -of_objects $start]]]
    set to [dict exists $port_flops [get_full_name [get_cells -of_objects $end]]]
    # A path inside one tree gets its delay at the capture pin, so that only paths into that pin slow down. With
    # the clock gates, the gated entries stand apart from their tree's other registers, and after routing such
    # paths read -14.4 ps at FF in the first gated build.
    if {$from == $to} {
      dict set pins [get_full_name $end] $end
      continue
    }
    # The delay goes on the first pin after the launching register, so that it slows only paths from the other
    # tree. At the capture pin it also sat on a func path from core_clk through the synchronizer's clear gate.
    set launch [get_full_name [get_cells -of_objects $start]]
    set first ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && [get_full_name [get_cells -of_objects $pin]] ne $launch} {
        set first $pin
        break
      }
    }
    if {$first eq ""} { fail "no input pin after [get_full_name $start] on a crossing path" }
    dict set pins [get_full_name $first] $first
  }
  if {![dict size $pins]} { break }
  foreach pin [dict values $pins] {
    set name shift_mend$added
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net
    incr added
  }
}
puts "FLOW: $added delay cells at shift hold misses"
foreach corner {slow fast} {
  puts [format "FLOW: edited, %s shift hold WNS %.1f ps" $corner [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}

# Only the new cells move in legalization. The fill goes, and the final stage puts it back.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[string match shift_mend* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The new nets need routing guides, or the detailed router leaves them open
global_route -end_incremental -allow_congestion
global_connect
check_supplies

# The nets of the new cells lose their wires, so that the next stage's extraction reads no wire on a pin that has
# left its net. Every other wire stays, and the func ECO stage after this one takes up all of them whenever the
# layout has changed.
foreach inst [$block getInsts] {
  if {![string match shift_mend* [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
write_stage 18_eco_shift
