# txe_port abstract for the top: LEF and SS Liberty

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)

# write_timing_model counts an input's driving cell into every arc, and on the clock pin into the clock tree
# path (seconds on an unbuffered clock net), so the model is written from the SDC without set_driving_cell.
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
file mkdir $build/abstract
set file [open $build/abstract/txe_port_abstract.sdc w]
puts -nonewline $file $text
close $file
read_constraints $build/abstract/txe_port_abstract.sdc
set_flow_layers

# The clock tree is not built yet, so clock nets get no wire load and the model no insertion delay.
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement

write_timing_model -library_name txe_port_ss -cell_name txe_port $build/abstract/txe_port_ss.lib
write_abstract_lef -bloat_occupied_layers $build/abstract/txe_port.lef

write_stage 11_abstract
