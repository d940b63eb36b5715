# Port clocks and scan enable, for flat timing of txe_top in shift

# In shift each partition's clock mux runs its port-side tree from core_clk, and the top's port clocks reach only
# the muxes' unselected inputs. The top's SDC defines them for the partitions' timing views, which flat timing
# does not read, so they are removed here. No constraint of the shift SDC names them.
foreach i {0 1 2 3} {
  delete_clock [get_clocks port_clk$i]
}

# Scan flops of the partitions
# The top's SDC holds the SE pins of its own scan flops and times scan_en from its port. Flat, the partitions' scan
# flops are reached too, and are held the same way, so that scan_en stays timed only at the clock gates' test enables.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
