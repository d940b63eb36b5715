# txe_top final views, extracted timing at SS, TT and FF, and the figures of the targets

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
set corners {slow typical fast}
read_corner_libraries $corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set block [ord::get_db_block]
set reports $build/reports

# A net named like an instance loses its parasitics in the SPEF, whose nodes name:index read as that instance's pins.
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "  net [$net getName] shares its name with an instance"
    incr clashes
  }
}
if {$clashes > 0} {
  fail "$clashes nets share their name with an instance"
}

# Views, written before extraction because it drops the router's patches
write_stage 16_final
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] \
  $build/final.v

# Extracted timing
# The kit has one set of RC rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
file delete txe_top.totCap
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints
write_sdc $build/final.sdc

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

proc paths {corner delay} {
  return [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

proc link_input {path} {
  return [regexp {^p[0-3]_(disp|ret)_} [get_full_name [get_property $path startpoint]]]
}

set summary [open $reports/final.txt w]
foreach corner $corners {
  set setup [expr {[sta::worst_slack_scene $corner max] * 1e12}]
  set setup_total 0.0
  foreach path [paths $corner max] { set setup_total [expr {$setup_total + [get_property $path slack]}] }
  set hold 0.0
  set hold_total 0.0
  set link_hold 0.0
  set link_count 0
  foreach path [paths $corner min] {
    set slack [get_property $path slack]
    if {[link_input $path]} {
      set link_hold [expr {min($link_hold, $slack)}]
      incr link_count
    } else {
      set hold [expr {min($hold, $slack)}]
      set hold_total [expr {$hold_total + $slack}]
    }
  }
  puts $summary [format "%-7s setup WNS %7.1f ps TNS %9.1f ps  hold WNS %6.1f ps TNS %8.1f ps, link-layer inputs %6.1f ps on %d endpoints" \
    $corner $setup $setup_total $hold $hold_total $link_hold $link_count]
}

# Clock insertion and skew of core_clk over the top's flops and the partitions' flops
# A pin's latest arrival is that of the slow corner and its earliest that of the fast one, so SS and FF are
# read per pin. The partition's flops follow from its pin and its own view's clock paths.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set port_lib [lsearch -inline [env_list FLOW_MACRO_LIBS] *txe_port_ss.lib]
foreach {corner bound view} {slow max ss fast min ff} {
  set early [block_insertion [string map [list _ss.lib _$view.lib] $port_lib] core_clk min]
  set late [block_insertion [string map [list _ss.lib _$view.lib] $port_lib] core_clk max]
  set top {}
  set slice {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_port* $name] || [string match *u_macro/* $name]} { continue }
    set at [get_property $pin arrival_${bound}_rise]
    lappend top $at
    if {[string match u_flag_slice.* $name]} { lappend slice $at }
  }
  set top [lsort -real $top]
  set all $top
  set pins {}
  foreach port {0 1 2 3} {
    set at [get_property [get_pins u_port$port/core_clk] arrival_${bound}_rise]
    lappend pins [format %.1f $at]
    lappend all [expr {$at + $early}] [expr {$at + $late}]
  }
  set all [lsort -real $all]
  set srams [lsort -real [lmap pin [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}] {
    get_property $pin arrival_${bound}_rise
  }]]
  puts $summary [format "%-7s core_clk top flops %d at %.1f to %.1f ps, mean %.1f; flag slice mean %.1f; SRAM pins %.1f to %.1f ps" \
    $corner [llength $top] [lindex $top 0] [lindex $top end] [mean $top] [mean $slice] [lindex $srams 0] [lindex $srams end]]
  puts $summary [format "%-7s core_clk partition pins %s ps, %.1f to %.1f ps inside; skew over both levels %.1f ps" \
    $corner [join $pins {, }] $early $late [expr {[lindex $all end] - [lindex $all 0]}]]
}
foreach corner $corners {
  report_clock_latency -clocks core_clk -scenes $corner -digits 1 > $reports/final_clock_$corner.rpt
}

# Router markers, cells, utilization, Vt and hold-buffer share
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts $summary "router markers $markers"

set vt [dict create L 0 R 0 SL 0]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[$master getType] ne "CORE"} { continue }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr vt $flavour }
}
lassign [cell_area] cells area
lassign [cell_area hold*] hold_cells hold_area
set core [$block getCoreArea]
puts $summary [format "cells %d, cell area %.1f um2, macros %.1f um2, utilization %.1f%%" $cells $area $macro_area \
  [expr {100.0 * ($area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]]
puts $summary [format "Vt share LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" {*}[lmap flavour {L R SL} {expr {100.0 * [dict get $vt $flavour] / $cells}}]]
puts $summary [format "hold buffers %d, %.1f um2, %.2f%% of the standard-cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
close $summary

set file [open $reports/final.txt]
foreach line [split [string trim [read $file]] \n] { puts "FLOW: $line" }
close $file

# Picture view without fill and power grid
remove_fillers
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
write_def $reports/routed_picture.def
