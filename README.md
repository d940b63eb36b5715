# Dezful-TXE

Dezful-TXE is the mixture-of-experts token exchange engine of a scale-up accelerator switch, for the decode-phase small-message class. One engine serves four ports. It gives each dispatch message a receive slot and a sequence number for its (rank, expert) key, sends it to the crossbar, releases the slot's flag once every data flit has been written at its destination, and multiplies the returned BF16 expert outputs by the gating weight into FP32 sums. It is built in ASAP7 at 1.125 GHz as a top level, `txe_top`, with four hardened port partitions (`txe_port`), 18 SRAM macros and its own slot allocator, flag sequencer, accumulator banks and register port.

![txe_top routed](doc/images/txe_top_routed.png)

The picture shows `txe_top` routed (run T17 of release 1.2, fill and power grid hidden), 444.9 x 222.8 um: the four `txe_port` partitions along the south edge with the link-layer and crossbar buses below them, each port's four accumulator banks in a row to the north, and the slot and order tables at the centre of the north strip. Partitions and SRAMs are outlined. `doc/images/txe_port_routed.png` shows one partition (run P14). The floorplan is described in doc/floorplan.rst.

## Status

Release 1.2, commit 70c024d with the documents and records after it, is signed off. A clean `make signoff` of that commit from a clean clone (runs P21 and T17) read **SIGNOFF PASS at `txe_port` and at `txe_top`**, with `lock`, `levels` and `record` passing, and every own sign-off script passed (`runs/release_1_2.rst`). `signoff/pending` is empty. Against release 1.1 it returns the old core's data for a register read acknowledged just after a core reset, times `scan_en` into the partitions' clock gates at the top in shift (500 ps outside), and counts the shift ECO's delay cells in the hold-buffer report.

Release 1.1 (commit b89e5c0, runs P19 and T15, `runs/release_1_1.rst`) added clock gating to the partition (Design specification, section Clock gating). Releases 1.1 and 1.0 (commit 7525259) stay buildable from their commits.

The thinnest margins: `scan_en` into the clock gates in shift, +11.5 ps at SS in the top's sign-off against the partition view's `port_clk` arc and +13.1 ps flat, with 500 ps outside. Its net is a 2.36 ns chain of buffers that the flow builds for slew and does not time, so its margin moves with placement (+22.9 ps in T16, from the same inputs). Then hold from the partitions into the top's bank stages at FF, +5.0 ps in sign-off and +4.3 ps in flat timing; the partition's clock-pin slew at TT, 56.2 ps against 60 ps; setup at SS in the partition, +6.2 ps; the top's flops at up to 341.6 ps against 350 ps.

The Release 1.2 column gives the figures of P21 and T17. The Release 1.1 column gives those of P19 and T15, and the Release 1.0 column those of P14 and T11 where the row existed then.

| Target | Limit | Release 1.2 (P21, T17) | Release 1.1 (P19, T15) | Release 1.0 (P14, T11) |
|---|---|---|---|---|
| Power at the workload, txe_port | 20.4 mW (release 1.1 goal) | 18.147 mW | 18.147 mW | 25.52 mW |
| Power at the workload, txe_top, and its own cells | 184.3 mW and 13.637 mW (release 1.1 goals) | 175.15 mW and 13.467 mW | 175.21 mW and 13.527 mW | 204.79 mW and 13.637 mW |
| SRAM power inside txe_top's figure (estimate, from the kit's Liberty, which charges every clock edge) | none | 63.09 mW, no SRAM clock is gated (power breakdown) | 63.09 mW | 63.09 mW |
| Dispatch latency, port edge to crossbar edge (bench `+test=latency`) | at most 14 core cycles | 12 | 12 | 12 |
| Dispatch throughput, four ports, 8-flit messages | at least 0.98 flits per port clock | 1.000 | 1.000 | 1.000 |
| Combine rate per lane (LANES = 1) | at least 0.95 | 0.999 | 0.999 | 0.999 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | not listed | 100% / 100% |
| Mutants caught, all / control, txe_port and txe_top | 26 of 30 / 14 of 20 | 26 / 19 and 28 / 19 | 26 / 19 and 28 / 19 | 26 / 19 and 27 / 19 |
| Setup at SS, txe_port / txe_top | WNS 0 | +6.2 ps / +23.1 ps | +6.2 ps / +39.4 ps | +9.9 ps / +22.9 ps |
| Setup at SS in shift, `scan_en` into the partitions' clock gates (500 ps outside) | 0 | +11.5 ps (top sign-off), +13.1 ps worst flat shift setup | not timed | not timed |
| Hold at SS, TT and FF, both modes, txe_port / txe_top | 0 | +7.6 ps / +5.0 ps (worst, at FF) | +7.6 ps / +0.6 ps | +5.6 ps / +4.3 ps |
| Flat timing across the hierarchy, both modes, SS, TT and FF | 0 | setup +13.1 ps (shift, `scan_en`), +20.9 ps (func), hold +4.3 ps (worst) | setup +20.9 ps, hold +0.9 ps | setup +11.7 ps, hold +5.1 ps |
| Hold buffers, txe_port / txe_top | 8% / 10% of cell area | 5.73% / 5.58% (shift ECO cells counted) | 5.49% / 5.10% (without them) | 3.14% / 4.58% |
| TT hold, func / shift (flat at the top) | 0 | +16.1 / +14.9 ps (partition), +13.5 / +15.6 ps (flat) | +16.1 / +14.9 ps, +15.9 / +15.9 ps | +14.9 / +14.9 ps, +14.7 / +14.7 ps |
| Clock insertion, top root to top flops / partition pin to flops / root to partition flop | 350 / 350 / 595 ps | 341.6 / 223.2 / 349.0 ps at SS, both modes (core_clk; port clocks 187.8 ps) | 340.3 / 223.2 / 338.6 ps | func 341.2 / 233.5 / 342.8 ps, shift 341.2 / 243.6 / 352.7 ps |
| Skew, within a partition / across levels | 80 ps / 100 ps | 36.9 / 66.0 ps at SS, both modes (port clocks 19.8 ps) | 36.9 / 62.9 ps | func 18.5 / 66.4 ps, shift 39.6 / 76.3 ps |
| Utilization (floorplan), txe_port / txe_top | 58% / 53% | 52.48% / 52.41% | 52.48% / 52.41% | 56.90% / 52.41% |
| Channels between partitions | at most 12 um | 6.0 um | not listed | 6.0 um |
| SLVT share, txe_port / txe_top | at most 28% | 6.53% / 8.72% | 6.53% / 8.03% | 6.58% / 7.13% |
| Static IR drop per rail, partition + top | 3% (0.5% + 2.5%) | VDD 2.241%, VSS 2.289% over both levels | VDD 1.857%, VSS 2.299% | VDD 2.245%, VSS 2.356% |
| DRC, LVS | no error beyond a stock block's | pass, pass at both levels | pass, pass | pass, pass |

Figures of the Release 1.2 column come from sign-off and the own scripts of that `make signoff` (sign-off for setup, hold, power, coverage, mutants, IR at each level, DRC and LVS; own scripts for flat timing, the hold report, clocks, utilization, SLVT and IR over both levels). The bench figures are from the same sign-off runs. The SRAMs have only a typical timing view, so every top-level timing, power and IR figure that rests on their arcs is an estimate. Cell counts: `txe_top` synthesizes to 14,506 cells of its own and places 18,676 with clock and hold buffers in T17, and `txe_port` places 37,987 in P21.

In release 1.0 the margins that were thinnest are written down with their causes in `runs/release_1_0.rst` and the Design review, row C-1. The committed copies under `signoff/` are the locked files, and `lock` passed at both levels in P21 and T17.

## Release 1.2

Release 1.2 is commit 70c024d with the documents and records after it. It was signed off by runs P21 and T17, a clean `make signoff` from a clean clone beside the checkout, with `lock` and `record` passing at both levels. The release record is `runs/release_1_2.rst`. The partition repeated P20's figures and final database. The top's databases equal T16's up to detailed placement and differ after it, within what `record` accepts. `runs/signoff.csv` holds the figures of P20 and T16.

## Release 1.1

Release 1.1 is commit b89e5c0 with the documents and records after it. It was signed off by runs P19 and T15, a clean `make signoff` from a clean clone beside the checkout, with `lock` and `record` passing at both levels. The release record is `runs/release_1_1.rst`. P19 and T15 repeated the figures that P18 and T14 had written to `runs/signoff.csv`.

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
