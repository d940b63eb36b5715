Third clean make signoff (P14, T11)
===================================

``make signoff`` ran on a clean checkout of commit 7525259 with an empty ``build/`` folder, from 07:55 to 11:10 at 8 threads (194 min). It built both levels to GDS, ECO stages included, ran the whole ``signoff run`` of each level, built every hand-off view and ran the own scripts. It exited 0. Both levels read SIGNOFF PASS and every own script passes, so the design is signed off from this run.

The commit holds, beyond 0f18633 of the second clean run (``runs/signoff_run_2.rst``), the partition's shift ECO stage, the top's wide-net split at detailed route, the delay cell ahead of the top's register tree root, and the flat timing script's budget reference (``runs/top_tree_delay.rst``).

Summary from ``build/signoff/summary.txt``:

::

   txe_port: pass
   txe_top: pass
   views: pass
   own-signoff: pass

Partition (P14)
---------------

Its stages repeat run P13 figure for figure, and its ECO database is byte-identical to P13's (the wide-net split moved into ``wide_nets.tcl`` without a change of behaviour).

::

   PASS  slack        30 of 30 items passed, 358 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... cell_area_um2=5873.3 wire_length_um=3.6888e+05 power_mw=25.516 period_ns=0.888 setup_slack_ns=0.009908 hold_slack_ns=0.00558 ...
   SIGNOFF PASS txe_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top (T11)
---------

Its stages ran at 8 threads against P14's views and came out within a few cells of run T10 (18,460 cells against 18,458, setup at SS +22.9 ps against +24.1 ps).

::

   PASS  electrical   13 of 13 items passed, 1245 s
   PASS  slack        36 of 36 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  clocks       16 of 16 items passed, 1716 s
   PASS  ir           2 of 2 items passed, 1908 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=2923.9 wire_length_um=2.0366e+05 power_mw=204.79 period_ns=0.888 setup_slack_ns=0.022934 hold_slack_ns=0.00432 ...
   SIGNOFF PASS txe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` reads N/A at both levels, because the run's checkout had no locked copy beside it. The release check of 1254ddb ran it, and it passed (``runs/release_1_0.rst``).

Own scripts
-----------

Each step also rejected its spoiled input (``test ...: caught`` in the log).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - pass, 3 chains in the partition and 16 at the top, 2,652 shift cycles, port clock pins held low
   * - four-state simulation
     - pass at both levels
   * - flat timing
     - pass in both modes at SS, TT and FF. Worst setup +11.7 ps (func, SS, core_clk), worst hold +5.1 ps (func and shift, FF, core_clk)
   * - clock tree, func
     - pass. core_clk top 341.2 ps, partition 233.5 ps, root to partition flop 342.8 ps, skew 18.5 ps within a partition and 66.4 ps across levels. Port clocks 212.5 ps in the partition, 39.6 ps of skew
   * - clock tree, shift
     - pass. core_clk top 341.2 ps, partition 243.6 ps, root to partition flop 352.7 ps, skew 39.6 ps within a partition and 76.3 ps across levels (111.0 ps in T9)
   * - utilization (floorplan)
     - pass, 56.90% and 52.41% (routed 63.72% and 53.32%), channels 6.0 um
   * - SLVT
     - pass, 6.58% and 7.13% of cells
   * - hold report
     - pass. Hold buffers 3.14% and 4.58% of cell area. TT hold +14.9 ps (func and shift) in the partition, +14.7 ps flat at the top in both modes
   * - IR over both levels
     - pass, VDD 0.467% + 1.778% = 2.245%, VSS 0.322% + 2.034% = 2.356%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P11 and T9 (0f18633)
     - P14 and T11 (7525259)
   * - Verdict, txe_port / txe_top
     - FAIL (shift hold) / FAIL (slew, levels)
     - PASS / PASS
   * - Setup at SS, txe_port / txe_top
     - +4.1 / +6.1 ps
     - +9.9 / +22.9 ps
   * - Hold, worst corner, txe_port / txe_top
     - -6.5 ps (shift FF) / +7.0 ps
     - +5.6 / +4.3 ps (FF)
   * - Slew misses at the top
     - 39 to 52 pins
     - 0
   * - Flat timing, worst setup / hold
     - -3.5 / -6.9 ps
     - +11.7 / +5.1 ps
   * - Skew across levels, func / shift
     - 90.2 / 111.0 ps
     - 66.4 / 76.3 ps
   * - Top insertion at SS
     - 320.1 ps
     - 341.2 ps
   * - Hold buffers, txe_port / txe_top
     - 3.14% / 3.91%
     - 3.14% / 4.58%

What was not checked: the SRAMs have only a typical timing view, so every top-level figure that rests on their arcs is an estimate, as ``signoff`` notes. The top's insertion stands 8.8 ps under its 350 ps limit, and partition-to-top hold at FF has the least room (+4.3 ps), both costs of the register tree delay (design review, row C-1).
