# Hand-off views of the routed partition, one corner per session

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
set corner $::env(FLOW_VIEW_CORNER)
read_libraries $corner
read_db $build/final.odb
read_spef $build/final.spef

# write_timing_model counts an input's driving cell into every arc, the clock pins included, so the
# views are written from the SDC without set_driving_cell.
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set sdc $build/views_[string tolower $corner].sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_constraints $sdc

set name txe_port_[string tolower $corner]
write_timing_model -library_name $name -cell_name txe_port $build/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/txe_port.lef
}
foreach line [report_clock_tree] { puts "FLOW: $corner $line" }
