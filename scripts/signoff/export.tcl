# Netlist and placement-estimated SPEF of a database that is not routed yet, for trial runs of the flat scripts

source [file dirname [info script]]/common.tcl
set out $::env(SIGNOFF_OUT)
read_corner_libraries SS
if {[info exists ::env(SIGNOFF_MACRO_LIBS)]} {
  foreach lib $::env(SIGNOFF_MACRO_LIBS) { read_liberty $lib }
}
read_db [need_file $::env(SIGNOFF_ODB)]
set block [ord::get_db_block]

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/placed.spef

foreach inst [$block getInsts] {
  if {[physical_only [$inst getMaster]]} { odb::dbInst_destroy $inst }
}
write_verilog $out/placed.v
finish export
