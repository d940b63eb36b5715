# Port clocks and scan enable, for flat timing of txe_top in shift

# In shift each partition's clock mux runs its port-side tree from core_clk, and the top's port clocks reach only
# the muxes' unselected inputs. The top's SDC defines them for the partitions' timing views, which flat timing
# does not read, so they are removed here. No constraint of the shift SDC names them.
foreach i {0 1 2 3} {
  delete_clock [get_clocks port_clk$i]
}

# Clock gates of the partitions
# The top's SDC holds scan_en high at its port. OpenSTA passes no clock edge through a clock gate whose test enable
# is held high, so flat the partitions' gated registers would go unclocked. As in the partition's own shift SDC,
# scan_en is held at the scan flops' SE pins instead, and the gates' test enables take it as a timed input. Flat,
# scan_en crosses the top's own buffer tree before the partition's, so the top port keeps 500 ps outside. With 2 ns
# (the top's other shift ports) flat setup into the gates read -1,397.6 ps at SS on T13, with 1 ns -397.6 ps.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_input_delay {*}[at_mean_arrival core_clk] -max 500 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
