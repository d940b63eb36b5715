Runs
====

Each row is one run of the flow. Timing is at SS (0.63 V, 100 C) with placement parasitics and ideal clocks unless the stage says otherwise. Hold is the worst hold slack at the same corner. Overflow and DRC count are empty before global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - P1
     - f51c5b4
     - txe_port, LANES 2
     - detailed placement
     - -55.7
     - -24.2
     -
     -
     -
     - 47,840
     - 6,728.5
   * - P2
     - 93b56b9 with the first combine, LANES 1
     - txe_port
     - detailed placement
     - -88.5
     - -11.4
     - 30.0
     -
     -
     - 37,539
     - 5,434.7
   * - P3
     - 93b56b9, LANES 1
     - txe_port
     - detailed placement
     - -87.0
     - -12.8
     - 29.8
     -
     -
     - 39,280
     - 5,754.6
   * - P4
     - 44b0ee0 (RTL of 5c8459b)
     - txe_port
     - detailed placement, setup repair, boundary registers at their pins
     - -9.1
     - -0.011
     -
     -
     -
     - 36,051
     - 5,329
   * - P5
     - 44b0ee0 (RTL of 5c8459b)
     - txe_port
     - routed, filled, extracted, whole signoff run (FAIL, 8 checks)
     - -32.6
     - -0.705
     - -5.2
     - 0
     - 0
     - 38,255 with clock and hold buffers
     - 5,648.5
   * - T1
     - 8226e19
     - txe_top
     - detailed placement, before the flag bus slice
     - -47.7
     - -3.8
     -
     -
     -
     - 16,369
     - 2,572.6
   * - T2
     - 8226e19 with the flag bus slice
     - txe_top
     - detailed placement
     - +15.8
     - 0
     -
     -
     -
     - 16,773
     - 2,640.0
   * - T3
     - 8226e19 with the flag bus slice, flow of flow/top.mk
     - txe_top
     - global route (detailed route stopped with 9,990 markers)
     - -62.6
     - -3.0
     - -77.3
     - 10,873
     -
     -
     - 2,941.6
   * - P6
     - 54540c5 (RTL of 5c8459b)
     - txe_port
     - routed, filled, extracted; link budgets from the pin, M5 at 4.32 um
     - -40.6
     - -0.577
     - -9.2 (FF)
     - 0
     - 0
     - 39,211 with clock and hold buffers
     - 5,753.7
   * - P7
     - a9cb3b6 (RTL of 28b2342, arrays mapped to flops)
     - txe_port
     - routed, filled, extracted, before the ECO
     - -23.6
     - -0.101
     - +3.7 (FF)
     - 0
     - 0
     - 39,483 with clock and hold buffers
     - 5,771.0
   * - P7 ECO
     - a716360 (RTL of 28b2342)
     - txe_port
     - one timing ECO round on the routed database, routed again, filled, extracted, whole signoff run
     - -13.7
     - -0.062
     - +1.8 (FF)
     - 0
     - 0
     - 39,646 with clock and hold buffers
     - 5,786.1
   * - T4
     - abf4a04 (RTL of 28b2342), partition views of P7 before its ECO
     - txe_top
     - routed, filled, extracted, streamed with the partition GDS of P7 after its ECO, whole signoff run
     - +15.9
     - 0
     - met
     - 0
     - 0
     - 17,818
     - 2,799.1
   * - T5
     - 00f5391 with M7 at 10.8 um (RTL of 28b2342), partition of P7 after its ECO
     - txe_top
     - routed, filled, streamed; sign-off of placement, routing, grid, IR and timing (VSS drop 2.59%)
     - +15.7
     - 0
     - +22.2
     - 0
     - 0
     - 18,266
     - 2,859.5
   * - T6
     - 00f5391 (RTL of 28b2342), partition of P7 after its ECO
     - txe_top
     - routed, filled, streamed; sign-off of placement, routing, grid, IR and timing all pass
     - +13.6
     - 0
     - +21.2
     - 0
     - 0
     - 18,252
     - 2,858.1
   * - P8
     - 6002821 (RTL of dc3c40d), clean checkout on an empty build
     - txe_port
     - global route, first repair round; the second round stopped with EST-0104, so the run ended there
     - -42.4
     -
     - -0.8
     - 0
     -
     -
     -
   * - P9
     - faf9312 (RTL of dc3c40d), clean checkout on an empty build
     - txe_port
     - routed, extracted, one ECO round, routed again, whole signoff run (FAIL: electrical, record; setup open)
     - -7.1
     - -0.014
     - +5.5 (FF)
     - 0
     - 0
     - 40,111 with clock and hold buffers
     - 5,855.0
   * - T7
     - faf9312 (RTL of dc3c40d), partition views of P9
     - txe_top
     - routed, filled, streamed, whole signoff run (FAIL: slack in shift at FF, record; levels open)
     - +14.2
     - 0
     - -2.0 (FF, shift)
     - 0
     - 0
     - 18,723
     - 2,896.7
   * - P10
     - partition inputs of 0f18633 (clock mux, ECO stage), 6 threads, clean build
     - txe_port
     - routed, ECO, routed again, whole signoff run (FAIL: slack, shift hold at FF)
     - +4.1
     - 0
     - -6.5 (FF, shift)
     - 0
     - 0
     - 40,341 with clock and hold buffers
     - 5,872.9
   * - P11
     - 0f18633, make signoff on a clean checkout and an empty build
     - txe_port
     - routed, ECO, routed again, whole signoff run (FAIL: slack, shift hold at FF -6.5 ps); figure for figure the same as P10
     - +4.1
     - 0
     - -6.5 (FF, shift)
     - 0
     - 0
     - 40,341 with clock and hold buffers
     - 5,872.9
   * - T9
     - 0f18633, same make signoff, partition views of P11
     - txe_top
     - routed, filled, streamed, whole signoff run (FAIL: electrical, levels)
     - +6.1
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 18,112
     - 2,869.3
   * - P12
     - 28cbc09, P10's database from ``17_final`` on, with the shift ECO stage
     - txe_port
     - routed again, partial signoff run (FAIL: structure and equiv on the 6 shift delay cells, setup -3.6 ps at SS, slew 5 pins by 0.7 ps); stopped
     - -3.6
     - -0.004
     - +5.4 (FF)
     - 0
     - 0
     - 40,347 with clock and hold buffers
     - 5,873.2
   * - P13
     - 03f20f3, P10's database from ``17_final`` on, with the corrected shift ECO stage
     - txe_port
     - shift ECO, ECO, routed again, whole signoff run: SIGNOFF PASS (after the stale pending row was removed)
     - +9.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 40,348 with clock and hold buffers
     - 5,873.3
   * - T10
     - 78a6275 (top stages), partition views of P13
     - txe_top
     - routed, filled, streamed; signoff parasitics, slack, electrical, clocks and record, flat timing and clock script
     - +24.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 18,458
     - 2,915.8
   * - P14
     - 7525259, clean ``make signoff``
     - txe_port
     - routed, shift ECO, ECO, routed again, streamed, whole signoff run: SIGNOFF PASS
     - +9.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 40,348 with clock and hold buffers
     - 5,873.3
   * - T11
     - 7525259, same make signoff, partition views of P14
     - txe_top
     - routed, filled, streamed, whole signoff run: SIGNOFF PASS; own scripts pass
     - +22.9
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 18,460
     - 2,923.9
   * - Release 1.0 check
     - 1254ddb (build inputs of 7525259), clean ``make signoff`` with the locked files beside the checkout
     - txe_port and txe_top
     - both levels to GDS, whole signoff run of each: SIGNOFF PASS with ``lock`` passed, own scripts pass, figures as in P14 and T11
     - +9.9 / +22.9
     - 0
     - +5.6 / +4.3 (FF)
     - 0
     - 0
     - 40,348 / 18,460
     - 5,873.3 / 2,923.9
   * - P15
     - gated RTL, working tree before 5deef3e, six trials of the clock tree stage
     - txe_port
     - hold stage (``14_hold``), placement parasitics, ``runs/clock_gating.rst``
     - +13.3 (trial f)
     - 0
     - +8.6
     -
     -
     -
     -
   * - P16
     - 5deef3e, clean ``make signoff`` beside the checkout (f904580 pulled before sign-off)
     - txe_port
     - routed, shift ECO, ECO, routed again, whole signoff run: SIGNOFF FAIL (slack, electrical, record), power 18.40 mW
     - -51.5
     - 1.684
     - -2.4 (FF, shift)
     - 0
     - 0
     - 36,489
     - 5,556.7
   * - T12
     - 5deef3e, same make signoff, partition views of P16
     - txe_top
     - stopped in detailed routing, so that P17 had the machine
     -
     -
     -
     -
     -
     -
     -
   * - P17
     - 23c0440, clean ``make signoff`` beside the checkout
     - txe_port
     - routed, shift ECO, ECO, routed again, whole signoff run: slack and electrical fail (``runs/gated_signoff_2.rst``), power 18.14 mW
     - -70.2
     - 1.917
     - met in both modes
     - 0
     - 0
     -
     -
   * - T13
     - 23c0440, same make signoff, partition views of P17
     - txe_top
     - routed, whole signoff run: slack, clocks, levels, goals and record fail (``runs/gated_signoff_2.rst``), power 175.36 mW
     - -40.2
     - 0.117
     - -11.0 (FF, shift)
     - 0
     - 0
     -
     - 2,960.1
   * - P18
     - d725bc1 and f9653f0, P17's build restarted at the ECO (``18_eco_edit``)
     - txe_port
     - wide nets split before the ECO's repair, ECO route, Vt ECO, whole signoff run with ``--record``: SIGNOFF PASS (``runs/gated_signoff_3.rst``), power 18.147 mW
     - +6.2
     - 0
     - +7.6 (FF, shift)
     - 0
     - 0
     - 37,988
     - 5,642.3
   * - T14
     - f9653f0, the top from synthesis on P18's views
     - txe_top
     - stray clock sinks moved, no register-tree delay cell, routed, whole signoff run with ``--record``: SIGNOFF PASS (``runs/gated_signoff_3.rst``), power 175.21 mW, own cells 13.527 mW
     - +39.4
     - 0
     - +0.6 (FF, func and shift)
     - 0
     - 0
     - 18,750
     - 2,937.3
   * - P19
     - b89e5c0, clean ``make signoff`` from a clean clone beside the checkout (release 1.1)
     - txe_port
     - routed, ECO, Vt ECO, whole signoff run: SIGNOFF PASS with lock and record (``runs/release_1_1.rst``), power 18.147 mW
     - +6.2
     - 0
     - +7.6 (FF, shift)
     - 0
     - 0
     - 37,988
     - 5,642.3
   * - T15
     - b89e5c0, same make signoff, partition views of P19
     - txe_top
     - routed, whole signoff run: SIGNOFF PASS with lock, levels and record (``runs/release_1_1.rst``), power 175.21 mW, own cells 13.527 mW
     - +39.4
     - 0
     - +0.6 (FF, func and shift)
     - 0
     - 0
     - 18,750
     - 2,937.3
   * - P20
     - flow inputs of fca5769 (the partition's are release 1.1's), empty build folder
     - txe_port
     - routed, ECO, Vt ECO, whole signoff run with ``--record``: SIGNOFF PASS with lock (``runs/read_reset_scan_en.rst``), repeats every recorded figure of P18
     - +6.2
     - 0
     - +7.6 (FF, shift)
     - 0
     - 0
     - 37,987
     - 5,642.3
   * - T16
     - flow inputs of fca5769, from synthesis, partition views of P20 with the scan_en arcs
     - txe_top
     - routed, whole signoff run with ``--record``: SIGNOFF PASS with lock and levels (``runs/read_reset_scan_en.rst``), power 175.15 mW, own cells 13.471 mW, shift setup +22.9 ps on scan_en
     - +20.3
     - 0
     - +3.5 (FF, func and shift)
     - 0
     - 0
     - 18,694
     - 2,944.7
   * - P21
     - 70c024d, clean ``make signoff`` from a clean clone beside the checkout (release 1.2)
     - txe_port
     - routed, ECO, Vt ECO, whole signoff run: SIGNOFF PASS with lock and record (``runs/release_1_2.rst``), repeats every figure and database of P20
     - +6.2
     - 0
     - +7.6 (FF, shift)
     - 0
     - 0
     - 37,987
     - 5,642.3
   * - T17
     - 70c024d, same make signoff, partition views of P21
     - txe_top
     - routed, whole signoff run: SIGNOFF PASS with lock, levels and record (``runs/release_1_2.rst``), power 175.15 mW, own cells 13.467 mW, shift setup +11.5 ps on scan_en; differs from T16 from the placement timing stage on
     - +23.1
     - 0
     - +5.0 (FF, func and shift)
     - 0
     - 0
     - 18,676
     - 2,941.2

Records of the runs that decided something are in this folder, one file a decision.

.. toctree::
   :maxdepth: 1

   lanes
   port_route
   port_rtl_check
   port_route2
   top_route
   top_route2
   port_grt_correlation
   shift_clock_mux
   port_route3
   release_candidate_faf9312
   port_eco
   port_clock_mux_run
   signoff_run_2
   top_tree_delay
   signoff_run_3
   release_1_0
   power_breakdown_1_0
   clock_gating
   gated_signoff_1
   gated_signoff_2
   gated_signoff_3
   release_1_1
   read_reset_scan_en
   release_1_2
