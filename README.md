# Dezful-TXE

Dezful-TXE is the mixture-of-experts token exchange engine of a scale-up accelerator switch, for the decode-phase small-message class. One engine serves four ports. It gives each dispatch message a receive slot and a sequence number for its (rank, expert) key, sends it to the crossbar, releases the slot's flag once every data flit has been written at its destination, and multiplies the returned BF16 expert outputs by the gating weight into FP32 sums. It is built in ASAP7 at 1.125 GHz as a top level, `txe_top`, with four hardened port partitions (`txe_port`), 18 SRAM macros and its own slot allocator, flag sequencer, accumulator banks and register port.

![txe_port routed](doc/images/txe_port_routed.png)

The picture shows the port partition `txe_port` routed (run P7 in `runs/`, after its ECO, power grid hidden), 106.7 x 88.0 um, with the link-layer and crossbar buses on its south edge and the accumulator bus on its north edge. At the top, four of these stand side by side along the south edge of a 444.9 x 222.8 um outline, each with its row of four accumulator banks to the north, and the slot and order tables sit at the centre of the north strip (doc/floorplan.rst). 

## Status

The design is **not signed off**. The RTL is frozen at commit 28b2342 (doc/spec.rst, section RTL freeze), and both levels are routed to GDS at full size with the real clocks.

The partition's whole `signoff run` (run P7, after one ECO round) passes every check but setup at SS: 12 endpoints miss by up to 13.7 ps in the combine unit's address compares, and 2 `acc_wdata` outputs by up to 5.4 ps. Bench, coverage, mutants, gate-level simulation from every start, equivalence, RTL matching, structure, crossings, clocks, hold at every corner, slew, IR drop, power, DRC and LVS pass.

The top is routed and streamed with no global-route overflow and no router markers. Its latest build (run T6, the committed scripts of 00f5391, against the partition of P7) passes every sign-off check of placement, routing, grid, IR and timing: setup +12.7 ps at SS, hold met at SS, TT and FF in both modes, IR drop 1.69% on VDD and 2.01% on VSS, clock-pin slew 50.8 ps at TT. The rest of the sign-off (DRC, LVS, simulation, equivalence, power) has not run on T6. It ran on the earlier build T4 (flow of abf4a04), whose whole `signoff run` passed DRC, LVS, bench, coverage, mutants, gate-level simulation, equivalence, RTL matching, power and timing, and failed IR drop (3.46%), clock-pin slew at TT and one tie net's slew, which T6 fixes. The check `levels` stays open until the partition passes. `runs/top_route2.rst` has the top's record.

The project's own scripts (`make own-signoff`) ran on P7 and T4. The scan shift simulation passes through all 16 chains at the top and the 3 of the partition, and the four-state simulation leaves no control output unknown after reset. Flat timing across the hierarchy misses setup by 13.7 ps at SS (the partition's own paths), hold by 6.5 ps at FF on the partitions' accumulator write data into the bank stages, and hold by 82 ps in shift on the FIFO pointer synchronizers inside each partition, where the port clock arrives about 120 ps before the core clock. Routed utilization (62.8% and 53.2%) and the skew over every flop of both levels (119.9 ps) are over their targets.

Every miss stands in `signoff/pending` with its figure and cause. Bench, coverage and mutant figures come from commit 28b2342 (the frozen RTL). Layout figures name their run in `runs/runs.rst`: P7 is the partition with the flow of commit a716360, T4 the top with the flow of commit abf4a04, T6 the top with the flow of commit 00f5391.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch latency, port edge to crossbar edge | at most 14 core cycles | 12 | bench `+test=latency` |
| Dispatch throughput, four ports, 8-flit messages | at least 0.98 flits per port clock | 1.000 | bench `+test=throughput` |
| Combine rate per lane (LANES = 1) | at least 0.95 | 0.999 | bench `+test=workload` |
| Coverage, lines / branches, top | 90% / 90% | 99.8% / 99.8% | `signoff --only coverage` |
| Mutants caught, all modules / control logic, top | 26 of 30 / 14 of 20 | 27 / 19 | `signoff --only mutants` |
| Mutants caught, all modules / control logic, txe_port | 26 of 30 / 14 of 20 | 26 / 19 | `signoff --only mutants` |
| Setup at SS, txe_port | WNS 0 | -13.7 ps (12 endpoints), outputs -5.4 ps (2) | P7, sign-off |
| Hold at SS, TT and FF, txe_port | 0 | met | P7, sign-off |
| Setup and hold, txe_top | 0 | +12.7 ps setup at SS, hold met at SS, TT and FF in both modes | T6, sign-off |
| Hold buffers, txe_port / txe_top | 8% / 10% of cell area | 3.15% / 4.44% | P7, T6 |
| Clock insertion, top flops | 350 ps per level | 261 to 332 ps, mean 284 ps at SS | T6 |
| Skew, partition / across levels | 80 ps / 100 ps | 15 ps core_clk, 23 ps port_clk / 79.6 ps at SS, 55.3 ps at FF | P7, T6 |
| Utilization, txe_port / txe_top | 58% / 53% | 62.4% routed / 52.9% routed | P7, T4 |
| Channels between partitions | at most 12 um | 6.0 um | T4 |
| SLVT share, txe_port / txe_top | at most 28% | 5.9% / 5.3% | P7, T6 |
| Static IR drop, txe_port / txe_top | 0.5% / 2.5% | pass / 1.69% VDD, 2.01% VSS | P7, T6, sign-off |
| DRC, LVS, txe_port / txe_top | no error beyond a stock block's | pass, pass / pass, pass | P7, T4, sign-off |

Cell counts: `txe_port` synthesizes to 36,599 cells with 7,134 flops, 53% over the plan's estimate of 24,000 because it holds 7,134 flops against the 4,200 estimated; LANES was set to 1 to bring it nearest that estimate. `txe_top` has 17,818 standard cells of its own when routed.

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
