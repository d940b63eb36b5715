# Shift-mode hold slack of every cell output on the routed partition, for the Vt ECO that follows

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_corners
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set block [ord::get_db_block]
file mkdir $build/reports

# The database goes on unchanged, and is written before the extraction, which drops the router's patches (in
# the first trial of this stage, written after it, sign-off's routing check read 13,615 M2 minimum-area misses).
write_stage 18_vt_shift

# Parasitics of the routed layout, which the Vt ECO reads too: a Vt swap changes no wire
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(FLOW_PREVIOUS).spef
file delete txe_port.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(FLOW_PREVIOUS).spef
}
set ::clock_tree_built 1
read_constraints

# One line a cell output: instance, pin and its worst hold slack in ps over both corners. An output that no
# hold check reaches is written as "none".
set file [open $build/reports/shift_hold_by_cell.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { set slack none }
    puts $file "[$inst getName] [[$iterm getMTerm] getName] $slack"
    incr count
  }
}
close $file
puts [format "FLOW: shift hold slack of %d cell outputs written, worst %.1f ps" $count \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
