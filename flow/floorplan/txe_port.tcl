# txe_port floorplan and flow settings

# Outline, um. The core held 5,364 um2 of cells after the scan swap at 58% at RTL freeze. The clock gates took out
# the FIFO entries' hold multiplexers after the outline was fixed, so the placed partition now stands about 6 to 8
# points under its target, and the floorplan check allows 10.
set die_width 106.704
set die_height 88.020
set core_margin {0.0 0.54}
set target_utilization 0.58
set utilization_floor 0.10

# Layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layer M5
set supply_pin_layer M6

# North-edge pin ranges, um from the west edge, under the two bank pairs and between them
set north_acc_low {13.296 40.032}
set north_acc_high {66.648 93.384}
set north_control {41.040 65.640}

# Scan chains: index and clock port
set scan_chains {{0 core_clk} {1 core_clk} {2 port_clk}}

# Placement
set place_density 0.66
set tap_distance 25
set row_halo {0 0}
set pin_registers 1

# Routing: global-route capacity held back on every signal layer
set route_adjustment 0.25
