# Dezful-TXE

Dezful-TXE is the mixture-of-experts token exchange engine of a scale-up accelerator switch, for the decode-phase small-message class. One engine serves four ports. It gives each dispatch message a receive slot and a sequence number for its (rank, expert) key, sends it to the crossbar, releases the slot's flag once every data flit has been written at its destination, and multiplies the returned BF16 expert outputs by the gating weight into FP32 sums. It is built in ASAP7 at 1.125 GHz as a top level, `txe_top`, with four hardened port partitions (`txe_port`), 18 SRAM macros and its own slot allocator, flag sequencer, accumulator banks and register port.

![txe_top routed](doc/images/txe_top_routed.png)

The picture shows `txe_top` routed (run T7, fill and power grid hidden), 444.9 x 222.8 um: the four `txe_port` partitions along the south edge with the link-layer and crossbar buses below them, each port's four accumulator banks in a row to the north, and the slot and order tables at the centre of the north strip. Partitions and SRAMs are outlined. `doc/images/txe_port_routed.png` shows one partition (run P9). The floorplan is described in doc/floorplan.rst.

## Status

The design is **not signed off**. Both levels are routed, streamed and judged by a whole `signoff run`, and neither reads SIGNOFF PASS.

All figures below come from one `make signoff` of commit faf9312, started on a clean checkout with an empty `build/` (runs P9 and T7; `runs/port_route3.rst` and `runs/release_1_0.rst`). Note that a make left over from an aborted start shared that `build/` folder for part of the run and rebuilt some of the top's stages beside it, as `runs/port_route3.rst` describes. The RTL is that of commit dc3c40d, which registers the combine unit's follow match one stage earlier than the frozen RTL of 28b2342 (doc/spec.rst, section RTL freeze).

- `txe_port` (P9): 24 checks pass, among them bench, coverage, mutants, gate-level simulation, equivalence, RTL matching, crossings, clocks, hold at every corner in both modes, IR, power, DRC and LVS. Setup at SS misses by 7.1 ps on 4 endpoints (bank read return into the adder input of the combine unit), and 41 pins exceed the slew limit by up to 24 ps on two high-fanout nets. The record check failed in the run because no row for this layout had been recorded yet.
- `txe_top` (T7): 26 checks pass, among them DRC, LVS, IR (1.70% VDD, 2.04% VSS), electrical, setup at every corner, hold in func at every corner, gate-level simulation and equivalence. Hold in shift at FF misses by 2.0 ps on one endpoint of the register port's handshake, the record check failed for the same reason as the partition's, and `levels` stays open while the partition fails.
- Own scripts: the scan shift simulation, the four-state simulation, clock tree, floorplan utilization, SLVT, hold-buffer share and the IR sum over both levels pass. Flat timing fails on the partition's setup paths (-7.1 ps) and on port-clock setup at SS (-4.8 to -5.8 ps, not traced), and on hold in shift (-66.8 ps at SS, -58.0 ps at TT), because in shift the top delivers `core_clk` to a partition 100 to 130 ps after `port_clk`, so the FIFO crossings inside each partition miss. `runs/shift_clock_mux.rst` records two trials; a clock multiplexer that runs the port tree from the core clock pin in shift met these crossings at every corner through hold repair and is the next change.

Every miss stands in `signoff/pending` with its figure and cause.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch latency, port edge to crossbar edge | at most 14 core cycles | 12 | bench `+test=latency`, faf9312 |
| Dispatch throughput, four ports, 8-flit messages | at least 0.98 flits per port clock | 1.000 | bench `+test=throughput`, faf9312 |
| Combine rate per lane (LANES = 1) | at least 0.95 | 0.999 | bench `+test=workload`, faf9312 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | P9, T7 |
| Mutants caught, all / control, txe_port and txe_top | 26 of 30 / 14 of 20 | 26 / 19 and 27 / 19 | P9, T7 |
| Setup at SS, txe_port / txe_top | WNS 0 | -7.1 ps (4 endpoints) / +14.2 ps | P9, T7, sign-off |
| Hold at SS, TT and FF, txe_port / txe_top | 0 | met in both modes / met except shift at FF, -2.0 ps (1 endpoint) | P9, T7, sign-off |
| Hold buffers, txe_port / txe_top | 8% / 10% of cell area | 2.73% / 5.45% | P9, T7, hold report |
| TT hold, func / shift (flat at the top) | 0 | +13.8 ps / -58.0 ps | P9, T7, hold report |
| Clock insertion, top root to top flops / partition pin to flops / root to partition flop | 350 / 350 / 595 ps | 319.3 / 179.3 / 313.5 ps at SS (core_clk; port clocks 197.8 ps in the partition) | T7 with P9, own script |
| Skew, within a partition / across levels | 80 ps / 100 ps | 24.3 ps / 61.3 ps at SS (core_clk; port clocks 23.0 ps) | T7 with P9, own script |
| Utilization (floorplan), txe_port / txe_top | 58% / 53% | 56.85% / 52.41% (routed 63.5% / 53.3%) | P9, T7, own script |
| Channels between partitions | at most 12 um | 6.0 um | T7 |
| SLVT share, txe_port / txe_top | at most 28% | 5.6% / 5.1% | P9, T7, flow |
| Static IR drop per rail, partition + top | 3% (0.5% + 2.5%) | VDD 0.39% + 1.70% = 2.09%, VSS 0.33% + 2.04% = 2.38% | P9, T7, sign-off |
| DRC, LVS | no error beyond a stock block's | pass, pass at both levels | P9, T7, sign-off |

The SRAMs have only a typical timing view, so every top-level timing, power and IR figure that rests on their arcs is an estimate. Cell counts: `txe_port` synthesizes to 36,820 cells with 7,150 flops (40,111 placed with clock and hold buffers), `txe_top` to 14,529 cells of its own (18,723 placed).

## Release 1.0

Release 1.0 is commit faf9312 with the records after it (`runs/release_1_0.rst`). Its `make signoff` from a clean checkout gave SIGNOFF FAIL at `txe_port` (electrical, record; setup open) and at `txe_top` (shift hold at FF, record; levels open), built every hand-off view, and the own scripts failed on flat timing and TT hold in shift as above. `signoff run --record` on the same databases then wrote their rows to `runs/signoff.csv` and read SIGNOFF OPEN at both levels. It is handed over as the best routed database, not signed off, with every open item in `signoff/pending`.

## Using it

The tools are the ones installed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur (for `make model`, installed with `apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the top and of the partition, the partition flow through global placement with its checks, the floorplan and pin-table checks, and `signoff --early` on both levels |
| `make port-place`, `make top-place` | synthesis and placement of one level |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each level, the hand-off views and the own scripts; it fails unless both levels read SIGNOFF PASS and every own script passes |
| `make views` | the hand-off views of both levels in `build/views/` (doc/integration.rst) |
| `make own-signoff` | the project's own sign-off scripts (scan shift, four-state simulation, flat timing, clock tree, utilization, hold report, IR over both levels) |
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
