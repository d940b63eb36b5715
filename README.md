# Dezful-TXE

Dezful-TXE is the mixture-of-experts token exchange engine of a scale-up accelerator switch, for the decode-phase small-message class. One engine serves four ports. It gives each dispatch message a receive slot and a sequence number for its (rank, expert) key, sends it to the crossbar, releases the slot's flag once every data flit has been written at its destination, and multiplies the returned BF16 expert outputs by the gating weight into FP32 sums. It is built in ASAP7 at 1.125 GHz as a top level, `txe_top`, with four hardened port partitions (`txe_port`), 18 SRAM macros and its own slot allocator, flag sequencer, accumulator banks and register port.

![txe_top routed](doc/images/txe_top_routed.png)

The picture shows `txe_top` routed (run T11, fill and power grid hidden), 444.9 x 222.8 um: the four `txe_port` partitions along the south edge with the link-layer and crossbar buses below them, each port's four accumulator banks in a row to the north, and the slot and order tables at the centre of the north strip. Partitions and SRAMs are outlined. `doc/images/txe_port_routed.png` shows one partition (run P14). The floorplan is described in doc/floorplan.rst.

## Status

Release 1.1 (commit b89e5c0) is **signed off**: one clean `make signoff` of that commit, from a clean clone beside the checkout with `lock` included, reads **SIGNOFF PASS at `txe_port` and at `txe_top`**, built every hand-off view and passed every own script (runs P19 and T15, `runs/release_1_1.rst`). It adds clock gating to the partition: the FIFO, staging and return buffer entries are clocked through 138 gates, and the top's RTL is unchanged (Design specification, section Clock gating). Power at the workload is 18.147 mW per partition against the goal of 20.4 mW (25.52 mW in release 1.0), 175.21 mW at the top against 184.3 mW (204.79 mW), and 13.527 mW for the top's own cells against 13.637 mW. `signoff/pending` is empty. Release 1.0 (commit 7525259) stays buildable from its commit.

The thinnest margins of release 1.1: hold from the partitions into the top's bank stages at FF, +0.6 ps in sign-off and +0.9 ps in flat timing (the delay cell of row C-1 is gone, so these paths rest on the top's post-route hold repair alone); the partition's clock-pin slew at TT, 56.2 ps against 60 ps (a 16-flop gate drives its flops directly); setup at SS in the partition, +6.2 ps; the top's flops at up to 340.3 ps against 350 ps.

The figures below are release 1.0's (runs P14 and T11) unless the Run column says otherwise. Figures of the gated build come from P18 and T14, which release 1.1's run (P19, T15) repeated figure for figure.

Release 1.0 is commit 7525259. One `make signoff` of that commit, started on a clean checkout with an empty `build/`, built both levels to GDS with their ECO stages, and reads **SIGNOFF PASS at `txe_port` and at `txe_top`**. It built every hand-off view, and every own script passes (runs P14 and T11, `runs/signoff_run_3.rst`, 194 minutes at 8 threads). `signoff/pending` is empty. A second clean `make signoff`, of commit 1254ddb with the same build inputs, repeated those runs figure for figure and also passed the lock check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power at the workload, txe_port | 20.4 mW (release 1.1 goal) | 25.52 mW (release 1.0), 18.147 mW (gated) | P14, P18 |
| Power at the workload, txe_top, and its own cells | 184.3 mW and 13.637 mW (release 1.1 goals) | 204.79 mW and 13.637 mW (release 1.0), 175.21 mW and 13.527 mW (gated) | T11, T14 |
| SRAM clock-pin power inside txe_top's figure (estimate, from the kit's Liberty, which charges every edge) | none | 63.09 mW (release 1.0); no SRAM clock is gated in 1.1 | T11 |
| Dispatch latency, port edge to crossbar edge | at most 14 core cycles | 12 | bench `+test=latency`, P14, T11 |
| Dispatch throughput, four ports, 8-flit messages | at least 0.98 flits per port clock | 1.000 | bench `+test=throughput`, P14, T11 |
| Combine rate per lane (LANES = 1) | at least 0.95 | 0.999 | bench `+test=workload`, P14, T11 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | P14, T11 |
| Mutants caught, all / control, txe_port and txe_top | 26 of 30 / 14 of 20 | 26 / 19 and 27 / 19; gated 26 / 19 and 28 / 19 | P14, T11; P18, T14 |
| Setup at SS, txe_port / txe_top | WNS 0 | +9.9 ps / +22.9 ps; gated +6.2 ps / +39.4 ps | P14, T11; P18, T14, sign-off |
| Hold at SS, TT and FF, both modes, txe_port / txe_top | 0 | +5.6 ps / +4.3 ps (worst, at FF); gated +7.6 ps / +0.6 ps | P14, T11; P18, T14, sign-off |
| Flat timing across the hierarchy, both modes, SS, TT and FF | 0 | setup +11.7 ps, hold +5.1 ps (worst); gated setup +20.9 ps, hold +0.9 ps | T11 with P14; T14 with P18, own script |
| Hold buffers, txe_port / txe_top | 8% / 10% of cell area | 3.14% / 4.58%; gated 5.49% / 5.10% | P14, T11; P18, T14, hold report |
| TT hold, func / shift (flat at the top) | 0 | +14.9 / +14.9 ps (partition), +14.7 / +14.7 ps (flat); gated +16.1 / +14.9 ps and +15.9 / +15.9 ps | P14, T11; P18, T14, hold report |
| Clock insertion, top root to top flops / partition pin to flops / root to partition flop | 350 / 350 / 595 ps | func 341.2 / 233.5 / 342.8 ps, shift 341.2 / 243.6 / 352.7 ps at SS (core_clk; port clocks 212.5 ps in the partition); gated func and shift 340.3 / 223.2 / 338.6 ps (port clocks 187.8 ps) | T11 with P14; T14 with P18, own script |
| Skew, within a partition / across levels | 80 ps / 100 ps | func 18.5 / 66.4 ps, shift 39.6 / 76.3 ps at SS (core_clk; port clocks 39.6 ps in func); gated func and shift 36.9 / 62.9 ps (port clocks 19.8 ps) | T11 with P14; T14 with P18, own script |
| Utilization (floorplan), txe_port / txe_top | 58% / 53% | 56.90% / 52.41% (routed 63.72% / 53.32%); gated 52.48% / 52.41% | P14, T11; P18, T14, own script |
| Channels between partitions | at most 12 um | 6.0 um | T11, own script |
| SLVT share, txe_port / txe_top | at most 28% | 6.58% / 7.13%; gated 6.53% / 8.03% | P14, T11; P18, T14, own script |
| Static IR drop per rail, partition + top | 3% (0.5% + 2.5%) | VDD 0.467% + 1.778% = 2.245%, VSS 0.322% + 2.034% = 2.356%; gated VDD 1.857%, VSS 2.299% over both levels | P14, T11; P18, T14, sign-off and own script |
| DRC, LVS | no error beyond a stock block's | pass, pass at both levels (also gated) | P14, T11; P18, T14, sign-off |

The SRAMs have only a typical timing view, so every top-level timing, power and IR figure that rests on their arcs is an estimate. Cell counts: `txe_port` synthesizes to 36,837 cells with 7,150 flops (40,348 placed with clock and hold buffers), `txe_top` to 14,529 cells of its own (18,460 placed).

In release 1.0 the margins that were thinnest are written down with their causes: the top's clock insertion stands 8.8 ps under its limit and partition-to-top hold at FF has 4.3 ps, both from the delay cell ahead of the top's register tree root that brought shift skew across the levels from 111.0 ps down to 76.3 ps (Design review, row C-1, and `runs/top_tree_delay.rst`). `lock` read N/A in P14 and T11, because that checkout had no locked copy beside it. The release check of 1254ddb ran it, and it passed at both levels. The committed copies under `signoff/` are the locked files.

## Release 1.1

Release 1.1 is commit b89e5c0 with the documents and records after it. It was signed off by runs P19 and T15, a clean `make signoff` from a clean clone beside the checkout, with `lock` and `record` passing at both levels. The release record is `runs/release_1_1.rst`. `runs/signoff.csv` holds the figures of P18 and T14, which P19 and T15 repeated.

## Release 1.0

Release 1.0 is commit 7525259 with the documents and records after it. It was signed off by runs P14 and T11, and the release check, a clean `make signoff` of commit 1254ddb with `lock` included, passed at both levels. The release record is `runs/release_1_0.rst`. It gives the verdicts, the own scripts' results, the thinnest margins and what the release does not contain. `runs/signoff.csv` holds the figures of P14 and T11.

The first candidate, commit faf9312 (runs P9 and T7), failed sign-off at both levels and was not released. Its record is `runs/release_candidate_faf9312.rst`.

## Using it

The tools are the ones installed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur (for `make model`, installed with `apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the top and of the partition, the partition flow through global placement with its checks, the floorplan and pin-table checks, and `signoff --early` on both levels |
| `make port-place`, `make top-place` | synthesis and placement of one level |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each level, the hand-off views and the own scripts; it fails unless both levels read SIGNOFF PASS and every own script passes |
| `make views` | the hand-off views of both levels in `build/views/` (doc/integration.rst) |
| `make own-signoff` | the project's own sign-off scripts (scan shift, four-state simulation, flat timing, clock tree, utilization, hold report, IR over both levels, power breakdown by unit) |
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
