# txe_port placement-stage timing view at one more corner, for the top's early checks

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
set corner $::env(FLOW_VIEW_CORNER)
read_libraries $corner
read_db $build/11_abstract.odb

# Same constraints as the SS abstract: no driving cell, no clock wire load
read_constraints $build/abstract/txe_port_abstract.sdc
set_flow_layers
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement

set name txe_port_[string tolower $corner]
write_timing_model -library_name $name -cell_name txe_port $build/abstract/$name.lib
