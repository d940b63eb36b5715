# txe_top detailed route and fill

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
set_flow_layers
set reports $build/reports

# The trial left 39,824 markers after the first pass, which took eight minutes. Until the congestion in the
# centre channel is gone the router stops after its second pass, and the markers are counted in the final report.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -droute_end_iter 1 -verbose 1

# Fill every row
# Plain fillers only: decap cells placed after routing can break spacing to the wires. Each Vt needs its own,
# or filler_placement stops on the first row that holds another implant (DPL-0050).
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supplies

write_stage 15_drt
