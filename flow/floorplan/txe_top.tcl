# txe_top floorplan and flow settings

# Outline, um
set die_width 444.852
set die_height 222.750
set core_margin {0.0 0.54}
set target_utilization 0.53
set utilization_floor 0.03

# Partitions along the south edge, above a strip of port-buffer rows
set partition_master txe_port
set partition_pitch 112.704
set partition_y 5.400

# Accumulator banks: a row north of each partition, two mirrored pairs, each facing a 10 um channel
set bank_master fakeram_256x64
set bank_y 98.400
set bank_channel 10.0
set bank_pair_centres {26.676 80.028}

# Slot and order tables at the centre of the north strip, pins facing a shared channel
set table_masters {fakeregfile_128x64 fakeregfile_64x64}
set table_y 164.160
set table_channel 10.0

# Layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer M5

# North-edge pin ranges, um from the west edge
set north_cfg {195.0 219.0}
set north_scan {226.0 250.0}

# Scan chains of the top's own logic: index and clock port
set scan_chains {{12 core_clk} {13 core_clk} {14 core_clk} {15 cfg_clk}}

# Placement
set place_density 0.60
set tap_distance 25
set row_halo {1.08 0.54}
