# txe_port sign-off configuration
include = "signoff/txe_port.limits.toml"
design = "designs/txe_port.json"

[vars]
build = "build/port"

[files]
synth = "$build/orfs/results/asap7/txe_port/base/1_2_yosys.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/txe_port_func.sdc"]
vars = { SCAN_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/txe_port_shift.sdc"]

[timing]
max_delay_ns = 0.888

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Link-layer buses, the top's 350 ps and 50 ps of top buffer and wire, from the port_clk pin, since the top has no
# port_clk register to count a mean arrival from
[[timing.port]]
name = ["p_disp_valid", "p_disp_ready", "p_disp_data", "p_ret_valid", "p_ret_ready", "p_ret_data"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
against = "pin"

# Crossbar buses, the top's 445 ps and 50 ps of top buffer and wire
[[timing.port]]
name = ["x_disp_valid", "x_disp_ready", "x_disp_data", "x_disp_done", "x_ret_valid", "x_ret_ready", "x_ret_data"]
modes = ["func"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]

# Ports registered on both sides, 75% of the period outside
[[timing.port]]
name = ["slot_req_valid", "slot_req_key", "slot_gnt_valid", "slot_gnt_index", "slot_gnt_seq", "slot_gnt_tag",
        "flag_done_valid", "flag_done_tag", "flag_done_error",
        "acc_ce", "acc_we", "acc_addr", "acc_wdata", "acc_rdata",
        "ctl_disp_enable", "ctl_comb_enable", "ctl_run",
        "evt_msg", "evt_flit", "evt_elem", "evt_stall", "evt_range", "evt_flush", "evt_abort"]
modes = ["func"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]

# Core reset from the top's distribution register, half the period outside
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.444]

# Scan pins in func, 10% of the chain's period outside
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.089]
output_ns = [0.0, 0.089]

# Every other port in shift but the clocks and the port reset, 75% of the test period outside. The link-layer
# registers run on core_clk through the clock mux in shift, so those ports count from the mean core_clk arrival too.
[[timing.port]]
name = ["p_disp_valid", "p_disp_ready", "p_disp_data", "p_ret_valid", "p_ret_ready", "p_ret_data",
        "x_disp_valid", "x_disp_ready", "x_disp_data", "x_disp_done", "x_ret_valid", "x_ret_ready", "x_ret_data",
        "slot_req_valid", "slot_req_key", "slot_gnt_valid", "slot_gnt_index", "slot_gnt_seq", "slot_gnt_tag",
        "flag_done_valid", "flag_done_tag", "flag_done_error",
        "acc_ce", "acc_we", "acc_addr", "acc_wdata", "acc_rdata",
        "ctl_disp_enable", "ctl_comb_enable", "ctl_run",
        "evt_msg", "evt_flit", "evt_elem", "evt_stall", "evt_range", "evt_flush", "evt_abort",
        "core_rst_n", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# scan_en in shift, held at the scan flops rather than at its port, reaches the clock gates' test enables as a timed
# input through its own buffer tree to 7,300 pins, about 600 ps at SS, so it has 20% of the test period outside
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.0]

# FIFO Gray pointers
# Synthesis may merge the top bit of a Gray pointer with the binary one, so the pointers go by wr_* and rd_*.
[[crossing]]
scheme = "synchroniser"
from = ["u_disp_fifo.wr_*", "u_ret_fifo.wr_*", "u_disp_fifo.rd_*", "u_ret_fifo.rd_*"]
reason = "Gray-coded FIFO pointers change one bit per edge of their own clock and cross through two-flop synchronizers"

# Open, run and live levels of the flush handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_flush_port.live", "u_flush_ctrl.open", "core_run"]
reason = "levels held by the sending side until the other side answers, each through a two-flop synchronizer"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_disp_fifo.storage", "u_ret_fifo.storage"]
reason = "an entry is read only after its write pointer has passed the synchronizer, and it stays unchanged until the read pointer has come back"

# Raw port reset
[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
reason = "asynchronous port reset, sampled only by its two-flop reset synchronizer"

# Scan is stitched in the layout, after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; scan_mode is held too, so that the port tree's clock mux is compared in its functional position"

# Structure
[[allow]]
what = "constant_output"
names = ["evt_elem[1]"]
reason = "the event counts elements a cycle on two bits for every lane count, and with one lane at most one element is counted"

# Staging buffer gates: a push outside push_ahead must stop the bench on the queue's assertion
[[fault]]
patch = "tests/cases/gating/stage_push_ahead.patch"
fails = "bench"

# Power at the workload, 20% under release 1.0's 25.52 mW
[[goal]]
figure = "power_mw"
max = 20.4

# Coverage
[[coverage.exclude]]
module = "txe_combine"
text = ["if (add_valid[stage][other] && (add_addr[stage][other] == ent_addr[issue_slot[lane]])"]
reason = "with LANES = 1 the adder takes one element a cycle in stream order and two contributions to one word are at least eight elements apart, so an older sum of the same half has always left the adder before a following word issues; the check serves larger LANES"

