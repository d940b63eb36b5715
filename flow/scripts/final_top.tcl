# txe_top final views, extracted timing and figures

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
read_corner_libraries
read_stage $::env(FLOW_PREVIOUS)
set ::clock_tree_built 1
read_constraints
set_flow_layers
set block [ord::get_db_block]
set reports $build/reports

# Views, written before extraction because it drops the router's patches
write_stage 16_final
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] \
  $build/final.v
write_sdc $build/final.sdc

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -setup -corner slow > $reports/final_skew.rpt

proc worst {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
}

proc total {corner delay} {
  set sum 0.0
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set sum [expr {$sum + [get_property $path slack]}]
  }
  return $sum
}

set summary [open $reports/final.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps  TNS %.1f ps" $corner \
    [worst $corner max] [total $corner max] [worst $corner min] [total $corner min]]
}

# Router markers and wire length
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} { catch {incr length [$wire getLength]} }
}
puts $summary [format "router markers %d  signal wire %.0f um" $markers [microns $length]]

set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}] }
}
set area [standard_cell_area]
puts $summary [format "cell area %.1f um2 (hold buffers and repair included)  utilization %.1f%%" $area \
  [expr {100.0 * ($area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]]
close $summary

set file [open $reports/final.txt]
foreach line [split [string trim [read $file]] \n] { puts "FLOW: $line" }
close $file
