# Port clocks, for flat timing of txe_top in shift

# In shift each partition's clock mux runs its port-side tree from core_clk, and the top's port clocks reach only
# the muxes' unselected inputs. The top's SDC defines them for the partitions' timing views, which flat timing
# does not read, so they are removed here. No constraint of the shift SDC names them.
foreach i {0 1 2 3} {
  delete_clock [get_clocks port_clk$i]
}
