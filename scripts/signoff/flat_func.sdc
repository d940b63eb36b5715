# Crossings inside the partitions, for flat timing of txe_top in func (ps)

# Each partition's own SDC bounds its port_clk and core_clk crossings. Flat, its port clock is port_clk0 to port_clk3,
# so the same exceptions are given here under the top's clock names.
foreach i {0 1 2 3} {
  # Gray pointers, FIFO words and the live level cross into core_clk through synchronizers, within one core period.
  set_max_delay -ignore_clock_latency 888 -from [get_clocks port_clk$i] -to [get_clocks core_clk]
  # Gray read pointers and the open and run levels cross back the same way.
  set_max_delay -ignore_clock_latency 888 -from [get_clocks core_clk] -to [get_clocks port_clk$i]
  # The clocks are asynchronous, so hold between them means nothing. The bounds above take its place.
  set_false_path -hold -from [get_clocks port_clk$i] -to [get_clocks core_clk]
  # Same reason in the other direction.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk$i]
}

# Port trees
# Each partition's clock mux is held at port_clk by scan_mode, but OpenSTA's clock network runs through the constant,
# so core_clk would reach every port-side register too. The mux's core_clk leg is cut, as in the partition's own SDC.
foreach i {0 1 2 3} {
  set_disable_timing [get_pins -of_objects [get_nets u_port$i/u_port_clk_mux.test_leg] -filter "direction == input"]
}
