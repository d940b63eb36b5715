# txe_top timing model at one corner, with only that corner loaded, and its abstract from the SS session

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/scripts/corners_top.tcl
set tag $::env(FLOW_VIEW_CORNER)
set corner [dict get {ss slow tt typical ff fast} $tag]
set views $::env(FLOW_VIEWS)
read_corner_libraries [list $corner]
read_db $build/final.odb
read_spef -corner $corner $build/final.spef

# write_timing_model counts an input's driving cell into every arc, the clock pins' into their insertion too,
# so the model is written from the SDC without set_driving_cell.
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set sdc $views/logs/txe_top_model_$tag.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_constraints $sdc

write_timing_model -scene $corner -library_name txe_top_$tag -cell_name txe_top $views/txe_top_$tag.lib
if {$tag eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/txe_top.lef
}

# Clock tree paths as the model gives them
foreach clock {core_clk port_clk0 port_clk1 port_clk2 port_clk3 cfg_clk} {
  puts [format "FLOW: %s %-9s clock tree path %.1f to %.1f ps" $tag $clock \
    [block_insertion $views/txe_top_$tag.lib $clock min] [block_insertion $views/txe_top_$tag.lib $clock max]]
}
