# Dezful-TXE

Dezful-TXE is the mixture-of-experts token exchange engine of a scale-up accelerator switch, for the decode-phase small-message class. One engine serves four ports. It gives each dispatch message a receive slot and a sequence number for its (rank, expert) key, sends it to the crossbar, releases the slot's flag once every data flit has been written at its destination, and multiplies the returned BF16 expert outputs by the gating weight into FP32 sums. It is built in ASAP7 at 1.125 GHz as a top level, `txe_top`, with four hardened port partitions (`txe_port`), 18 SRAM macros and its own slot allocator, flag sequencer, accumulator banks and register port.

![txe_top routed](doc/images/txe_top_routed.png)

The picture shows `txe_top` routed (run T9, fill and power grid hidden), 444.9 x 222.8 um: the four `txe_port` partitions along the south edge with the link-layer and crossbar buses below them, each port's four accumulator banks in a row to the north, and the slot and order tables at the centre of the north strip. Partitions and SRAMs are outlined. `doc/images/txe_port_routed.png` shows one partition (run P11). The floorplan is described in doc/floorplan.rst.

## Status

The design is **not signed off**. Both levels are routed, streamed and judged by a whole `signoff run`, and neither reads SIGNOFF PASS.

All figures below come from one `make signoff` of commit 0f18633, started on a clean checkout with an empty `build/` (runs P11 and T9, `runs/signoff_run_2.rst`). That commit adds a clock multiplexer that runs each partition's port tree from its `core_clk` pin in scan mode (doc/constraints.rst, section Shift-mode clock of the port tree; review rows M-1 to M-6 in doc/design_review.rst), a new ECO stage for the partition (`runs/port_eco.rst`), and the top's link-layer budgets counted from the pin.

- `txe_port` (P11): 26 checks pass, among them electrical, setup at every corner (+4.1 ps at SS), hold in func at every corner, bench, coverage, mutants, gate-level simulation, equivalence, crossings, clocks, IR, DRC, LVS and record. Hold in shift at FF misses by 6.5 ps on two FIFO pointer crossings, because the routed port and core trees drift 40 ps apart at FF after the shift stage balanced them on placement parasitics.
- `txe_top` (T9): 27 checks pass, among them slack in both modes at every corner (setup +6.1 ps, hold +7.0 ps), IR, DRC, LVS and record. 39 to 52 pins exceed the 320 ps slew limit by up to 47 ps, all loads of one placement buffer with 100 loads, and `levels` fails while the partition fails.
- Own scripts: scan shift simulation, four-state simulation, utilization, SLVT, hold report (TT hold met at both levels in both modes) and the IR sum over both levels pass. Flat timing fails on setup at SS by 3.5 ps (not traced) and on shift hold at FF by 6.9 ps (the partition's miss), and the clock script fails on shift skew across levels (111.0 ps against 100 ps).

Every miss stands in `signoff/pending` with its figure and cause. After that run, commit 03f20f3 adds a shift ECO stage that repairs the partition's tree crossings on the routed layout. Its first version (run P12) met shift hold but wired its delay cells wrongly, which sign-off caught. The corrected stage, run on P10's routed database from `17_final` on (run P13, not a clean run), gave **SIGNOFF PASS at `txe_port`** (setup +9.9 ps at SS, hold +5.6 ps at FF in both modes, no slew miss; `runs/signoff_run_2.rst`). A clean `make signoff` of that commit has not been run, and the top has not been rebuilt on P13's views. The top's slew miss needs the partition's wide-net split in a top ECO stage, which is not written yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Dispatch latency, port edge to crossbar edge | at most 14 core cycles | 12 | bench `+test=latency`, 0f18633 |
| Dispatch throughput, four ports, 8-flit messages | at least 0.98 flits per port clock | 1.000 | bench `+test=throughput`, 0f18633 |
| Combine rate per lane (LANES = 1) | at least 0.95 | 0.999 | bench `+test=workload`, 0f18633 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | P11, T9 |
| Mutants caught, all / control, txe_port and txe_top | 26 of 30 / 14 of 20 | 26 / 19 and 27 / 19 | P11, T9 |
| Setup at SS, txe_port / txe_top | WNS 0 | +4.1 ps / +6.1 ps | P11, T9, sign-off |
| Hold at SS, TT and FF, txe_port / txe_top | 0 | met except shift at FF, -6.5 ps (2 endpoints) / met in both modes | P11, T9, sign-off |
| Hold buffers, txe_port / txe_top | 8% / 10% of cell area | 3.14% / 3.91% | P11, T9, hold report |
| TT hold, func / shift (flat at the top) | 0 | +14.9 ps / +7.5 ps (partition), +7.8 ps (flat) | P11, T9, hold report |
| Clock insertion, top root to top flops / partition pin to flops / root to partition flop | 350 / 350 / 595 ps | 320.1 / 232.4 / 344.5 ps at SS in func (core_clk; port clocks 211.9 ps in the partition) | T9 with P11, own script |
| Skew, within a partition / across levels | 80 ps / 100 ps | func 18.5 / 90.2 ps, shift 39.7 / 111.0 ps at SS (core_clk; port clocks 39.7 ps in func) | T9 with P11, own script |
| Utilization (floorplan), txe_port / txe_top | 58% / 53% | 56.90% / 52.41% (routed 63.3% / 52.9%) | P11, T9, own script |
| Channels between partitions | at most 12 um | 6.0 um | T9 |
| SLVT share, txe_port / txe_top | at most 28% | 6.58% / 7.50% | P11, T9, own script |
| Static IR drop per rail, partition + top | 3% (0.5% + 2.5%) | VDD 0.466% + 1.786% = 2.252%, VSS 0.322% + 2.034% = 2.356% | P11, T9, sign-off |
| DRC, LVS | no error beyond a stock block's | pass, pass at both levels | P11, T9, sign-off |

The SRAMs have only a typical timing view, so every top-level timing, power and IR figure that rests on their arcs is an estimate. Cell counts: `txe_port` synthesizes to 36,837 cells with 7,150 flops (40,341 placed with clock and hold buffers), `txe_top` to 14,529 cells of its own (18,112 placed).

## Release 1.0

Release 1.0 is commit faf9312 with the records after it (`runs/release_1_0.rst`, runs P9 and T7). It is superseded by the run above, which is not a release either: neither level is signed off.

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
