Release 1.1
===========

Release 1.1 is the design of commit b89e5c0, with the documents and run records committed after it, which change no build input. It adds clock gating to the partition and brings the block's power at the workload from 25.52 to 18.15 mW per partition and from 204.79 to 175.21 mW at the top. It was signed off by one clean ``make signoff`` of that commit (runs P19 and T15), from a clean clone beside the project checkout, so ``lock`` ran.

The signing run
---------------

``make signoff`` ran on a clean clone of b89e5c0 at ``/work/rel12``, with an empty ``build/`` folder, from 02:18:22 to 06:40:52 on 2026-12-27 (about 262 minutes), at 8 flow threads and ``-j 8`` for sign-off. It built both levels to GDS with their ECO stages, ran the whole ``signoff run`` of each level, built the hand-off views and ran the own scripts. It exited 0. ``signoff/pending`` was empty, so nothing was excused. ``runs/signoff.csv`` held the figures that ``signoff run --record`` had written on the build of runs P18 and T14, whose inputs are the same, and ``record`` compared the run against them.

The verdicts and the summary, as the run printed them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s        (both levels)
   PASS  record       21 of 21 items passed, 0 s      (txe_port)
   SIGNOFF PASS txe_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  record       23 of 23 items passed, 0 s      (txe_top)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   txe_port: pass
   txe_top: pass
   views: pass
   own-signoff: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - txe_port (P19)
     - txe_top (T15)
   * - Power at the workload (goal)
     - 18.147 mW (20.4)
     - 175.21 mW (184.3)
   * - The top's own cells (goal)
     -
     - 13.527 mW (13.637)
   * - Setup at SS
     - +6.2 ps
     - +39.4 ps
   * - Hold, worst corner (FF)
     - +7.6 ps (shift)
     - +0.6 ps (func and shift)
   * - Cells placed, with clock and hold buffers
     - 37,988
     - 18,750
   * - Cell area
     - 5,642.3 um2
     - 2,937.3 um2
   * - Wire length
     - 341,451 um
     - 200,660 um

Every figure equals P18's and T14's (``runs/gated_signoff_3.rst``), which is what ``record`` compared: the partition's final stage before the ECO repeated P17's figures line for line, its ECO and Vt ECO logs repeated P18's, its three Liberty views and its abstract LEF came out byte for byte as P18's, and the top's final stage repeated T14's. Mutants: 26 of 30 (control 19 of 20) in the partition, 28 of 30 (19 of 20) at the top.

Power, release 1.0 and 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (mW, TT, workload)
     - 1.0 (P14, T11)
     - 1.1 (P19, T15)
   * - txe_port
     - 25.52
     - 18.147
   * - txe_port clock / sequential / combinational
     - 9.62 / 10.85 / 5.05
     - 6.07 / 7.20 / 4.88
   * - txe_top
     - 204.79
     - 175.21
   * - txe_top's own cells
     - 13.637
     - 13.527
   * - SRAM clock pins inside txe_top (estimate)
     - 63.09
     - 63.09

The SRAM clock-pin figure is an estimate from the kit's Liberty, which charges 1.345 pJ on every clock edge whether the macro is enabled or not. No SRAM clock is gated in 1.1, so it does not move, and none of the goals rests on it.

Own scripts
-----------

Every script also caught its spoiled input (``test ...: caught`` in the log). The figures equal those on P18 and T14.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - pass, 3 chains in the partition and 16 at the top, 2,652 shift cycles, 0 mismatches; a gate's test enable tied low is caught
   * - four-state simulation
     - pass at both levels
   * - flat timing
     - pass in func and shift at SS, TT and FF. Worst setup +20.9 ps (func, SS, core_clk), worst hold +0.9 ps (FF, core_clk, both modes)
   * - clock tree, func and shift
     - pass. core_clk insertion 340.3 ps at the top, 223.2 ps in the partition, 338.6 ps from the root to a partition flop; skew 36.9 ps within a partition and 62.9 ps across levels; port clocks 187.8 ps and 19.8 ps. A slow gate is caught
   * - utilization (floorplan)
     - pass, 52.48% and 52.41%, channels 6.0 um
   * - SLVT
     - pass, 6.53% and 8.03% of cells
   * - hold report
     - pass. Hold buffers 5.49% and 5.10% of cell area. TT hold +14.9 ps in the partition and +15.9 ps flat at the top
   * - IR over both levels
     - pass, VDD 1.857%, VSS 2.299%
   * - power breakdown
     - pass, 18.147 mW in the partition; 76.62 mW of the top's own cells and SRAMs

The clock tree script measured no clock-path slew, because no SDC sets a clock-path transition limit (``clock_slew: no SDC sets set_max_transition -clock_path`` in the log). Sign-off's clocks check reads clock-pin slew at TT: 56.2 ps in the partition and 29.9 ps at the top.

Thinnest margins
----------------

- Hold from the partitions into the top's bank write-data stages at FF: +0.6 ps in sign-off (``u_port2/acc_wdata[157]`` into ``u_acc2.g_bank[2].wdata_q[29]``) and +0.9 ps in flat timing. Release 1.0 had +4.3 ps there with the delay cell of row C-1, which release 1.1 no longer takes; these paths now rest on the top's post-route hold repair (8 ps margin on its estimate).
- The partition's clock-pin slew at TT: 56.2 ps against 60 ps, because a 16-flop gate drives its flops directly.
- Setup at SS in the partition: +6.2 ps, after the Vt ECO on two input buffers.
- The top's flops at up to 340.3 ps against the 350 ps insertion limit.

What changed from 1.0
---------------------

- 138 clock gates in each partition (``txe_clk_gate`` around the kit's ICGx4 with ``scan_en`` on its test enable) on the FIFO, staging and return buffer entries; the FIFO entries lost their hold multiplexers. Design specification, section Clock gating; design review rows G-1 to G-6.
- The partition's clock tree stage builds only root nets and whole-entry gate nets and balances gated against ungated registers; the shift stage balances on ungated registers; the shift SDC holds the scan flops' SE pins and gives ``scan_en`` its own budget.
- The partition's ECO splits wide nets before ``repair_design`` as well as after, and a Vt ECO stage mends the last setup misses without routing.
- At the top: stray clock sinks move to a nearer leaf, no delay cell ahead of the register tree's root (row C-1 derived again), no CTS dummy loads, more hold margin on the shift crossings and after routing. The top's RTL is unchanged and its registers are not gated (row G-4).
- Own scripts: the power breakdown by unit and class; the scan-shift and clock-tree scripts test a gate's test enable and a slow gate.

What the release does not contain
---------------------------------

The top's registers are not gated, and no SRAM clock is gated. The SRAMs have only a typical timing view, so every top-level timing, power and IR figure that rests on their arcs is an estimate. The locked bench holds ``scan_en`` low, so the gates' test enables are exercised by the scan-shift simulation only.
