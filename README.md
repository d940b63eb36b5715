# Dezful-TXE

Dezful-TXE is the mixture-of-experts token exchange engine of a scale-up accelerator switch, for the decode-phase small-message class. One engine serves four ports. It gives each dispatch message a receive slot and a sequence number for its (rank, expert) key, sends it to the crossbar, releases the slot's flag once every data flit has been written at its destination, and multiplies the returned BF16 expert outputs by the gating weight into FP32 sums. It is built in ASAP7 at 1.125 GHz as a top level, `txe_top`, with four hardened port partitions (`txe_port`), 18 SRAM macros and its own slot allocator, flag sequencer, accumulator banks and register port.

![txe_port routed](doc/images/txe_port_routed.png)

The picture shows the port partition `txe_port` routed (run P5 in `runs/`, power grid hidden), 106.7 x 88.0 um, with the link-layer and crossbar buses on its south edge and the accumulator bus on its north edge. At the top, four of these stand side by side along the south edge of a 444.9 x 222.8 um outline, each with its row of four accumulator banks to the north, and the slot and order tables sit at the centre of the north strip (doc/floorplan.rst).

## Status

The design is **not signed off**. The RTL of both levels is complete at full size, the testbench passes with its mutants, and both levels are synthesized and placed at the real clock. The partition is routed and streamed, and its whole `signoff run` fails 8 checks (setup by 32.6 ps and hold by 5.3 ps at SS and FF, slew on 351 long scan links, IR drop 0.569% against 0.5%, two structure items, gate-level simulation, where RTL assertions of the top's units fire on the first clock edge before the reset synchronizers have acted, and RTL matching of the synthesized netlist, not traced yet). The top has been taken through a trial clock tree and routing against partition models from the clock-tree stage, and has no sign-off run yet. Every miss stands in `signoff/pending` with its figure and cause.

Bench and mutant figures come from commit 5c8459b (RTL unchanged since). Layout figures name their run in `runs/runs.rst`: P4 and P5 are the partition with the flow of commit 44b0ee0, T2 the top placed at commit 8226e19 with the flag bus slice.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch latency, port edge to crossbar edge | at most 14 core cycles | 12 | bench `+test=latency` |
| Dispatch throughput, four ports, 8-flit messages | at least 0.98 flits per port clock | 1.000 | bench `+test=throughput` |
| Combine rate per lane (LANES = 1) | at least 0.95 | 0.999 | bench `+test=workload` |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 / 19 | `signoff --only mutants` |
| Setup at SS, core_clk, txe_port | WNS 0 | -9.1 ps placed, -32.6 ps routed | P4, P5 |
| Setup at SS, core_clk, txe_top placed | WNS 0 | +15.8 ps | T2 |
| Hold at SS, TT and FF, txe_port | 0 | -5.3 ps at FF, -1.1 ps at TT | P5 |
| Hold buffers, txe_port | under 8% of cell area | 1.10% | P5 |
| Clock insertion and skew, txe_port | 350 ps per level, 80 ps skew | 171 ps, 18 ps (core_clk) and 35 ps (port_clk) | P5 |
| Utilization, txe_port / txe_top | 58% / 53% | 57.6% placed, 60.9% routed / 52.7% placed | P4, P5, T2 |
| Channels between partitions | at most 12 um | 6.0 um | T2 |
| SLVT share, txe_port / txe_top | at most 28% | 6.8% routed / 4.6% placed | P5, T2 |
| Static IR drop, txe_port | 0.5% | 0.569% | P5 |
| DRC, LVS, txe_port | no error beyond a stock block's | pass, pass (router: 0 markers) | P5 |
| Top: hold, hold buffers, insertion, skew, IR, DRC, LVS | 10% hold buffers, 350/595/100 ps, 2.5% | trial route only, not signed off | `runs/top_route.rst` |

Cell counts: `txe_port` synthesizes to 36,680 cells (placed 36,051 with 7,148 flops), 53% over the plan's estimate of 24,000 because it holds 7,148 flops against the 4,200 estimated; LANES was set to 1 to bring it nearest that estimate. `txe_top` has 14,180 cells of its own at synthesis.

## Using it

The tools are the ones installed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur (for `make model`, installed with `apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the top and of the partition, the partition flow through global placement with its checks, the floorplan and pin-table checks, and `signoff --early` on both levels |
| `make port-place`, `make top-place` | synthesis and placement of one level |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run` of each level |
| `make own-signoff` | the project's own sign-off scripts (scan shift, four-state simulation, flat timing, targets) |
| `make model` | the two protocol models, outside CI |

`build/` holds every result and is rebuilt by make from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, synchronizers), `port/` (the partition), `top/` (the top and its units), `macros/` (our own SRAM simulation models) |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | unit benches, scan and four-state simulation benches |
| `flow/` | synthesis settings, floorplan settings, OpenROAD stage scripts, SDC by level and mode, the south-edge pin table |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `scripts/` | the floorplan check and the project's own sign-off scripts |
| `model/` | Murphi models of the message protocol and the grant pipeline |
| `doc/` | specification, interface, floorplan, constraints, verification plan, review table, integration notes |
| `runs/` | the run table and a record of each run that decided something |
