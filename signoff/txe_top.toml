# txe_top sign-off configuration
include = "signoff/txe_top.limits.toml"
design = "designs/txe_top.json"

[vars]
build = "build/top"
port = "build/port"

[files]
synth = "$build/orfs/results/asap7/txe_top/base/1_2_yosys.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/txe_top_func.sdc"]
vars = { SCAN_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/txe_top_shift.sdc"]

[timing]
max_delay_ns = 0.888

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan pins in func, 10% of the chain's period outside
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.089]
output_ns = [0.0, 0.089]

# Every port in shift but the clocks and resets, 40% of the test period outside
[[timing.port]]
name = ["p*_disp_valid", "p*_disp_ready", "p*_disp_data", "p*_ret_valid", "p*_ret_ready", "p*_ret_data",
        "x*_disp_valid", "x*_disp_ready", "x*_disp_data", "x*_disp_done", "x*_ret_valid", "x*_ret_ready", "x*_ret_data",
        "xf_valid", "xf_ready", "xf_data",
        "cfg_req", "cfg_ack", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_rdata",
        "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan enable in shift, a tenth of the test period outside, since its buffer trees at both levels take the rest
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.5]

# The hardened partition, from its own hand-off views
[[macro]]
name = "txe_port"
lef = "$port/txe_port.lef"
gds = "$port/final.gds"
lib = { slow = "$port/txe_port_ss.lib", typical = "$port/txe_port_tt.lib", fast = "$port/txe_port_ff.lib" }

# SRAMs, the kit's views with our own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Register-port toggles and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_front.req_toggle", "u_regs.ack_toggle", "u_regs.core_up", "u_cfg_rst_sync.rst_out_n"]
reason = "request and acknowledge toggles, and the core-up and synchronized cfg reset levels, each through a two-flop synchronizer"

# Held request and read data
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.held_write", "u_regs.u_front.held_addr", "u_regs.u_front.held_wdata", "u_regs.core_rdata"]
reason = "held stable from before the toggle is sent until the other side's toggle has come back, and read only after the synchronized toggle; none of them is reset, so a reset on the sending side never changes a word that the other side is reading"

# Raw resets into the top's synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous resets, each sampled only by its two-flop reset synchronizer"

# Raw port resets into the partitions
[[crossing]]
scheme = "other"
from = ["port_rst_n*"]
reason = "each port reset runs straight to its partition, where the reset synchronizer is checked at the partition's own level"

# Element events from the partitions
# Bit 1 of each partition's element count is a constant 0 at LANES = 1, so the partition's timing view gives that
# output no clock. Bit 0 is registered on core_clk inside the partition.
[[crossing]]
scheme = "other"
from = ["u_port*.evt_elem"]
to = ["u_regs.elem_q"]
reason = "bit 1 is tied low inside each partition at one lane and never changes; bit 0 leaves a core_clk register of the partition"

# Scan is stitched in the layout, after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Bump feed on M9 for the 444.852 x 222.750 um outline: VDD bumps at x = 25 + 50m, y = 25 + 50n, VSS bumps 25 um
# further in both directions, 16 um pads. Each bump is fed at nine points, three on each of the three M9 straps
# of its rail under the pad, 6 um apart.
[power]
sources.VDD = [
  ["M9", 19.0, 19.0], ["M9", 19.0, 25.0], ["M9", 19.0, 31.0], ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0], ["M9", 31.0, 19.0], ["M9", 31.0, 25.0], ["M9", 31.0, 31.0],
  ["M9", 19.0, 69.0], ["M9", 19.0, 75.0], ["M9", 19.0, 81.0], ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0], ["M9", 31.0, 69.0], ["M9", 31.0, 75.0], ["M9", 31.0, 81.0],
  ["M9", 19.0, 119.0], ["M9", 19.0, 125.0], ["M9", 19.0, 131.0], ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0], ["M9", 31.0, 119.0], ["M9", 31.0, 125.0], ["M9", 31.0, 131.0],
  ["M9", 19.0, 169.0], ["M9", 19.0, 175.0], ["M9", 19.0, 181.0], ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0], ["M9", 31.0, 169.0], ["M9", 31.0, 175.0], ["M9", 31.0, 181.0],
  ["M9", 69.0, 19.0], ["M9", 69.0, 25.0], ["M9", 69.0, 31.0], ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0], ["M9", 81.0, 19.0], ["M9", 81.0, 25.0], ["M9", 81.0, 31.0],
  ["M9", 69.0, 69.0], ["M9", 69.0, 75.0], ["M9", 69.0, 81.0], ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0], ["M9", 81.0, 69.0], ["M9", 81.0, 75.0], ["M9", 81.0, 81.0],
  ["M9", 69.0, 119.0], ["M9", 69.0, 125.0], ["M9", 69.0, 131.0], ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0], ["M9", 81.0, 119.0], ["M9", 81.0, 125.0], ["M9", 81.0, 131.0],
  ["M9", 69.0, 169.0], ["M9", 69.0, 175.0], ["M9", 69.0, 181.0], ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0], ["M9", 81.0, 169.0], ["M9", 81.0, 175.0], ["M9", 81.0, 181.0],
  ["M9", 119.0, 19.0], ["M9", 119.0, 25.0], ["M9", 119.0, 31.0], ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0], ["M9", 131.0, 19.0], ["M9", 131.0, 25.0], ["M9", 131.0, 31.0],
  ["M9", 119.0, 69.0], ["M9", 119.0, 75.0], ["M9", 119.0, 81.0], ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0], ["M9", 131.0, 69.0], ["M9", 131.0, 75.0], ["M9", 131.0, 81.0],
  ["M9", 119.0, 119.0], ["M9", 119.0, 125.0], ["M9", 119.0, 131.0], ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0], ["M9", 131.0, 119.0], ["M9", 131.0, 125.0], ["M9", 131.0, 131.0],
  ["M9", 119.0, 169.0], ["M9", 119.0, 175.0], ["M9", 119.0, 181.0], ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0], ["M9", 131.0, 169.0], ["M9", 131.0, 175.0], ["M9", 131.0, 181.0],
  ["M9", 169.0, 19.0], ["M9", 169.0, 25.0], ["M9", 169.0, 31.0], ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0], ["M9", 181.0, 19.0], ["M9", 181.0, 25.0], ["M9", 181.0, 31.0],
  ["M9", 169.0, 69.0], ["M9", 169.0, 75.0], ["M9", 169.0, 81.0], ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0], ["M9", 181.0, 69.0], ["M9", 181.0, 75.0], ["M9", 181.0, 81.0],
  ["M9", 169.0, 119.0], ["M9", 169.0, 125.0], ["M9", 169.0, 131.0], ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0], ["M9", 181.0, 119.0], ["M9", 181.0, 125.0], ["M9", 181.0, 131.0],
  ["M9", 169.0, 169.0], ["M9", 169.0, 175.0], ["M9", 169.0, 181.0], ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0], ["M9", 181.0, 169.0], ["M9", 181.0, 175.0], ["M9", 181.0, 181.0],
  ["M9", 219.0, 19.0], ["M9", 219.0, 25.0], ["M9", 219.0, 31.0], ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0], ["M9", 231.0, 19.0], ["M9", 231.0, 25.0], ["M9", 231.0, 31.0],
  ["M9", 219.0, 69.0], ["M9", 219.0, 75.0], ["M9", 219.0, 81.0], ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0], ["M9", 231.0, 69.0], ["M9", 231.0, 75.0], ["M9", 231.0, 81.0],
  ["M9", 219.0, 119.0], ["M9", 219.0, 125.0], ["M9", 219.0, 131.0], ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0], ["M9", 231.0, 119.0], ["M9", 231.0, 125.0], ["M9", 231.0, 131.0],
  ["M9", 219.0, 169.0], ["M9", 219.0, 175.0], ["M9", 219.0, 181.0], ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0], ["M9", 231.0, 169.0], ["M9", 231.0, 175.0], ["M9", 231.0, 181.0],
  ["M9", 269.0, 19.0], ["M9", 269.0, 25.0], ["M9", 269.0, 31.0], ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0], ["M9", 281.0, 19.0], ["M9", 281.0, 25.0], ["M9", 281.0, 31.0],
  ["M9", 269.0, 69.0], ["M9", 269.0, 75.0], ["M9", 269.0, 81.0], ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0], ["M9", 281.0, 69.0], ["M9", 281.0, 75.0], ["M9", 281.0, 81.0],
  ["M9", 269.0, 119.0], ["M9", 269.0, 125.0], ["M9", 269.0, 131.0], ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0], ["M9", 281.0, 119.0], ["M9", 281.0, 125.0], ["M9", 281.0, 131.0],
  ["M9", 269.0, 169.0], ["M9", 269.0, 175.0], ["M9", 269.0, 181.0], ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0], ["M9", 281.0, 169.0], ["M9", 281.0, 175.0], ["M9", 281.0, 181.0],
  ["M9", 319.0, 19.0], ["M9", 319.0, 25.0], ["M9", 319.0, 31.0], ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0], ["M9", 331.0, 19.0], ["M9", 331.0, 25.0], ["M9", 331.0, 31.0],
  ["M9", 319.0, 69.0], ["M9", 319.0, 75.0], ["M9", 319.0, 81.0], ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0], ["M9", 331.0, 69.0], ["M9", 331.0, 75.0], ["M9", 331.0, 81.0],
  ["M9", 319.0, 119.0], ["M9", 319.0, 125.0], ["M9", 319.0, 131.0], ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0], ["M9", 331.0, 119.0], ["M9", 331.0, 125.0], ["M9", 331.0, 131.0],
  ["M9", 319.0, 169.0], ["M9", 319.0, 175.0], ["M9", 319.0, 181.0], ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0], ["M9", 331.0, 169.0], ["M9", 331.0, 175.0], ["M9", 331.0, 181.0],
  ["M9", 369.0, 19.0], ["M9", 369.0, 25.0], ["M9", 369.0, 31.0], ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0], ["M9", 381.0, 19.0], ["M9", 381.0, 25.0], ["M9", 381.0, 31.0],
  ["M9", 369.0, 69.0], ["M9", 369.0, 75.0], ["M9", 369.0, 81.0], ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0], ["M9", 381.0, 69.0], ["M9", 381.0, 75.0], ["M9", 381.0, 81.0],
  ["M9", 369.0, 119.0], ["M9", 369.0, 125.0], ["M9", 369.0, 131.0], ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0], ["M9", 381.0, 119.0], ["M9", 381.0, 125.0], ["M9", 381.0, 131.0],
  ["M9", 369.0, 169.0], ["M9", 369.0, 175.0], ["M9", 369.0, 181.0], ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0], ["M9", 381.0, 169.0], ["M9", 381.0, 175.0], ["M9", 381.0, 181.0],
  ["M9", 419.0, 19.0], ["M9", 419.0, 25.0], ["M9", 419.0, 31.0], ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0], ["M9", 431.0, 19.0], ["M9", 431.0, 25.0], ["M9", 431.0, 31.0],
  ["M9", 419.0, 69.0], ["M9", 419.0, 75.0], ["M9", 419.0, 81.0], ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0], ["M9", 431.0, 69.0], ["M9", 431.0, 75.0], ["M9", 431.0, 81.0],
  ["M9", 419.0, 119.0], ["M9", 419.0, 125.0], ["M9", 419.0, 131.0], ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0], ["M9", 431.0, 119.0], ["M9", 431.0, 125.0], ["M9", 431.0, 131.0],
  ["M9", 419.0, 169.0], ["M9", 419.0, 175.0], ["M9", 419.0, 181.0], ["M9", 425.0, 169.0], ["M9", 425.0, 175.0], ["M9", 425.0, 181.0], ["M9", 431.0, 169.0], ["M9", 431.0, 175.0], ["M9", 431.0, 181.0],
]
sources.VSS = [
  ["M9", 44.0, 44.0], ["M9", 44.0, 50.0], ["M9", 44.0, 56.0], ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0], ["M9", 56.0, 44.0], ["M9", 56.0, 50.0], ["M9", 56.0, 56.0],
  ["M9", 44.0, 94.0], ["M9", 44.0, 100.0], ["M9", 44.0, 106.0], ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0], ["M9", 56.0, 94.0], ["M9", 56.0, 100.0], ["M9", 56.0, 106.0],
  ["M9", 44.0, 144.0], ["M9", 44.0, 150.0], ["M9", 44.0, 156.0], ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0], ["M9", 56.0, 144.0], ["M9", 56.0, 150.0], ["M9", 56.0, 156.0],
  ["M9", 44.0, 194.0], ["M9", 44.0, 200.0], ["M9", 44.0, 206.0], ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0], ["M9", 56.0, 194.0], ["M9", 56.0, 200.0], ["M9", 56.0, 206.0],
  ["M9", 94.0, 44.0], ["M9", 94.0, 50.0], ["M9", 94.0, 56.0], ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0], ["M9", 106.0, 44.0], ["M9", 106.0, 50.0], ["M9", 106.0, 56.0],
  ["M9", 94.0, 94.0], ["M9", 94.0, 100.0], ["M9", 94.0, 106.0], ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 106.0, 94.0], ["M9", 106.0, 100.0], ["M9", 106.0, 106.0],
  ["M9", 94.0, 144.0], ["M9", 94.0, 150.0], ["M9", 94.0, 156.0], ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0], ["M9", 106.0, 144.0], ["M9", 106.0, 150.0], ["M9", 106.0, 156.0],
  ["M9", 94.0, 194.0], ["M9", 94.0, 200.0], ["M9", 94.0, 206.0], ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0], ["M9", 106.0, 194.0], ["M9", 106.0, 200.0], ["M9", 106.0, 206.0],
  ["M9", 144.0, 44.0], ["M9", 144.0, 50.0], ["M9", 144.0, 56.0], ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0], ["M9", 156.0, 44.0], ["M9", 156.0, 50.0], ["M9", 156.0, 56.0],
  ["M9", 144.0, 94.0], ["M9", 144.0, 100.0], ["M9", 144.0, 106.0], ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0], ["M9", 156.0, 94.0], ["M9", 156.0, 100.0], ["M9", 156.0, 106.0],
  ["M9", 144.0, 144.0], ["M9", 144.0, 150.0], ["M9", 144.0, 156.0], ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0], ["M9", 156.0, 144.0], ["M9", 156.0, 150.0], ["M9", 156.0, 156.0],
  ["M9", 144.0, 194.0], ["M9", 144.0, 200.0], ["M9", 144.0, 206.0], ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0], ["M9", 156.0, 194.0], ["M9", 156.0, 200.0], ["M9", 156.0, 206.0],
  ["M9", 194.0, 44.0], ["M9", 194.0, 50.0], ["M9", 194.0, 56.0], ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0], ["M9", 206.0, 44.0], ["M9", 206.0, 50.0], ["M9", 206.0, 56.0],
  ["M9", 194.0, 94.0], ["M9", 194.0, 100.0], ["M9", 194.0, 106.0], ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0], ["M9", 206.0, 94.0], ["M9", 206.0, 100.0], ["M9", 206.0, 106.0],
  ["M9", 194.0, 144.0], ["M9", 194.0, 150.0], ["M9", 194.0, 156.0], ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0], ["M9", 206.0, 144.0], ["M9", 206.0, 150.0], ["M9", 206.0, 156.0],
  ["M9", 194.0, 194.0], ["M9", 194.0, 200.0], ["M9", 194.0, 206.0], ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0], ["M9", 206.0, 194.0], ["M9", 206.0, 200.0], ["M9", 206.0, 206.0],
  ["M9", 244.0, 44.0], ["M9", 244.0, 50.0], ["M9", 244.0, 56.0], ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0], ["M9", 256.0, 44.0], ["M9", 256.0, 50.0], ["M9", 256.0, 56.0],
  ["M9", 244.0, 94.0], ["M9", 244.0, 100.0], ["M9", 244.0, 106.0], ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0], ["M9", 256.0, 94.0], ["M9", 256.0, 100.0], ["M9", 256.0, 106.0],
  ["M9", 244.0, 144.0], ["M9", 244.0, 150.0], ["M9", 244.0, 156.0], ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0], ["M9", 256.0, 144.0], ["M9", 256.0, 150.0], ["M9", 256.0, 156.0],
  ["M9", 244.0, 194.0], ["M9", 244.0, 200.0], ["M9", 244.0, 206.0], ["M9", 250.0, 194.0], ["M9", 250.0, 200.0], ["M9", 250.0, 206.0], ["M9", 256.0, 194.0], ["M9", 256.0, 200.0], ["M9", 256.0, 206.0],
  ["M9", 294.0, 44.0], ["M9", 294.0, 50.0], ["M9", 294.0, 56.0], ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0], ["M9", 306.0, 44.0], ["M9", 306.0, 50.0], ["M9", 306.0, 56.0],
  ["M9", 294.0, 94.0], ["M9", 294.0, 100.0], ["M9", 294.0, 106.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0], ["M9", 306.0, 94.0], ["M9", 306.0, 100.0], ["M9", 306.0, 106.0],
  ["M9", 294.0, 144.0], ["M9", 294.0, 150.0], ["M9", 294.0, 156.0], ["M9", 300.0, 144.0], ["M9", 300.0, 150.0], ["M9", 300.0, 156.0], ["M9", 306.0, 144.0], ["M9", 306.0, 150.0], ["M9", 306.0, 156.0],
  ["M9", 294.0, 194.0], ["M9", 294.0, 200.0], ["M9", 294.0, 206.0], ["M9", 300.0, 194.0], ["M9", 300.0, 200.0], ["M9", 300.0, 206.0], ["M9", 306.0, 194.0], ["M9", 306.0, 200.0], ["M9", 306.0, 206.0],
  ["M9", 344.0, 44.0], ["M9", 344.0, 50.0], ["M9", 344.0, 56.0], ["M9", 350.0, 44.0], ["M9", 350.0, 50.0], ["M9", 350.0, 56.0], ["M9", 356.0, 44.0], ["M9", 356.0, 50.0], ["M9", 356.0, 56.0],
  ["M9", 344.0, 94.0], ["M9", 344.0, 100.0], ["M9", 344.0, 106.0], ["M9", 350.0, 94.0], ["M9", 350.0, 100.0], ["M9", 350.0, 106.0], ["M9", 356.0, 94.0], ["M9", 356.0, 100.0], ["M9", 356.0, 106.0],
  ["M9", 344.0, 144.0], ["M9", 344.0, 150.0], ["M9", 344.0, 156.0], ["M9", 350.0, 144.0], ["M9", 350.0, 150.0], ["M9", 350.0, 156.0], ["M9", 356.0, 144.0], ["M9", 356.0, 150.0], ["M9", 356.0, 156.0],
  ["M9", 344.0, 194.0], ["M9", 344.0, 200.0], ["M9", 344.0, 206.0], ["M9", 350.0, 194.0], ["M9", 350.0, 200.0], ["M9", 350.0, 206.0], ["M9", 356.0, 194.0], ["M9", 356.0, 200.0], ["M9", 356.0, 206.0],
  ["M9", 394.0, 44.0], ["M9", 394.0, 50.0], ["M9", 394.0, 56.0], ["M9", 400.0, 44.0], ["M9", 400.0, 50.0], ["M9", 400.0, 56.0], ["M9", 406.0, 44.0], ["M9", 406.0, 50.0], ["M9", 406.0, 56.0],
  ["M9", 394.0, 94.0], ["M9", 394.0, 100.0], ["M9", 394.0, 106.0], ["M9", 400.0, 94.0], ["M9", 400.0, 100.0], ["M9", 400.0, 106.0], ["M9", 406.0, 94.0], ["M9", 406.0, 100.0], ["M9", 406.0, 106.0],
  ["M9", 394.0, 144.0], ["M9", 394.0, 150.0], ["M9", 394.0, 156.0], ["M9", 400.0, 144.0], ["M9", 400.0, 150.0], ["M9", 400.0, 156.0], ["M9", 406.0, 144.0], ["M9", 406.0, 150.0], ["M9", 406.0, 156.0],
  ["M9", 394.0, 194.0], ["M9", 394.0, 200.0], ["M9", 394.0, 206.0], ["M9", 400.0, 194.0], ["M9", 400.0, 200.0], ["M9", 400.0, 206.0], ["M9", 406.0, 194.0], ["M9", 406.0, 200.0], ["M9", 406.0, 206.0],
]

# Power at the workload: the partitions' goal carried up, 26 + 63.09 + 4 x 20.4 + 13.6 mW. The 26 mW are the
# statement's macro figures, and the 63.09 mW the SRAM clock pins as the kit's Liberty charges them.
[[goal]]
figure = "power_mw"
max = 184.3

# The top's own cells, no more than in release 1.0 (204.793 less 191.157 mW of macros)
[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 13.637

# Coverage
[[coverage.exclude]]
module = "txe_combine"
text = ["if (add_valid[stage][other] && (add_addr[stage][other] == ent_addr[issue_slot[lane]])"]
reason = "with LANES = 1 the adder takes one element a cycle in stream order and two contributions to one word are at least eight elements apart, so an older sum of the same half has always left the adder before a following word issues; the check serves larger LANES"


# Structure
[[allow]]
what = "constant_output"
names = ["xf_data[54]", "xf_data[55]", "xf_data[56]", "xf_data[57]", "xf_data[58]", "xf_data[59]", "xf_data[60]", "xf_data[61]", "xf_data[62]", "xf_data[63]"]
reason = "bits 63 to 54 of the flag message are zero by the interface specification"
