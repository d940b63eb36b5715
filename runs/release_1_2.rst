Release 1.2
===========

Release 1.2 is the design of commit 70c024d, with the documents and run records committed after it, which change no build input. Against release 1.1 it returns the old core's data for a register read acknowledged just after a core reset, times ``scan_en`` into the partitions' clock gates at the top in shift with 500 ps outside, and counts the shift ECO's delay cells in the hold-buffer report (``runs/read_reset_scan_en.rst``). It was signed off by one clean ``make signoff`` of that commit (runs P21 and T17), from a clean clone beside the project checkout, so ``lock`` ran.

The signing run
---------------

``make signoff`` ran on a clean clone of 70c024d at ``/work/rel13``, with an empty ``build/`` folder, from 19:24:12 to 23:24:51 on 2026-12-27 (about 241 minutes), at 8 flow threads and ``-j 8`` for sign-off. It built both levels to GDS with their ECO stages, ran the whole ``signoff run`` of each level (the top's after the partition's), built the hand-off views and ran the own scripts. It exited 0. ``signoff/pending`` was empty, so nothing was excused. ``runs/signoff.csv`` held the figures that ``signoff run --record`` had written on P20 and T16, and ``record`` compared the run against them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s        (both levels)
   PASS  record       21 of 21 items passed, 0 s      (txe_port)
   SIGNOFF PASS txe_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s      (txe_top)
   SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   txe_port: pass
   txe_top: pass
   views: pass
   own-signoff: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - txe_port (P21)
     - txe_top (T17)
     - txe_top (T16, same inputs)
   * - Power at the workload (goal)
     - 18.147 mW (20.4)
     - 175.15 mW (184.3)
     - 175.15 mW
   * - The top's own cells (goal)
     -
     - 13.467 mW (13.637)
     - 13.471 mW
   * - Setup at SS, func
     - +6.2 ps
     - +23.1 ps (``xf_ready`` into ``u_flag_slice.out_data[29]``)
     - +20.3 ps
   * - Setup at SS, shift
     -
     - +11.5 ps (``scan_en`` to ``u_port0/scan_en``, against the view's ``port_clk`` arc)
     - +22.9 ps
   * - Hold, worst corner (FF)
     - +7.6 ps (shift)
     - +5.0 ps (``u_port2/acc_wdata[32]`` into ``u_acc2.g_bank[0].wdata_q[32]``, func and shift)
     - +3.5 ps
   * - Cells placed, with clock and hold buffers
     - 37,987
     - 18,676
     - 18,694
   * - Cell area
     - 5,642.3 um2
     - 2,941.2 um2
     - 2,944.7 um2
   * - Wire length
     - 341,451 um
     - 200,960 um
     - 200,940 um

The partition repeats P20 exactly. Every signoff figure is equal. Every stage database from synthesis to the final one is byte for byte that of P20, except the first global-route pass (``15_grt1.odb``, 36 bytes shorter, not traced), whose next pass is equal again. The three Liberty views and the abstract LEF are byte for byte P20's. Mutants: 26 of 30 (control 19 of 20) in the partition, 28 of 30 (19 of 20) at the top, with the same survivors as in T16.

The top did not repeat T16. Its databases are equal up to and including detailed placement (``10_report.odb``), and the partition views it reads are equal too. The next stage, the placement timing repair, found no setup violation in either run, but its detailed placement mirrored a different number of cells:

.. code-block:: text

   T16  [INFO DPL-0020] Mirrored 7578 instances
   T17  [INFO DPL-0020] Mirrored 7579 instances

From there the tree, the repairs and the routing diverge a little. The top's setup in func gained 2.8 ps and its hold 1.5 ps, while ``scan_en`` in shift lost 11.4 ps. That path is the one most exposed to such changes, because the flow leaves ``scan_en`` untimed and ``repair_design`` builds its net as a chain of 47 ``BUFx16f`` buffers for slew alone, 2.36 ns from the pin to ``u_port0/scan_en`` at SS. Its margin is therefore set by placement and not by any repair. The stage was not run a third time to find which step of the mirroring differs between runs.

Own scripts
-----------

Every script also caught its spoiled input (``test ...: caught`` in the log).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - pass, 3 chains in the partition and 16 at the top, 2,652 shift cycles, 0 mismatches; a gate's test enable tied low is caught
   * - four-state simulation
     - pass at both levels, register read acknowledged
   * - flat timing
     - pass in func and shift at SS, TT and FF. Worst setup +13.1 ps (shift, SS, ``scan_en`` into the test enable of ``u_port0/u_ret_fifo.g_entry[7].g_gate[6]``, read in a separate flat session), +20.9 ps in func. Worst hold +4.3 ps (FF, ``core_clk``, both modes)
   * - clock tree, func and shift
     - pass. ``core_clk`` insertion 341.6 ps at the top, 223.2 ps in the partition, 349.0 ps from the root to a partition flop; skew 36.9 ps within a partition and 66.0 ps across levels; port clocks 187.8 ps and 19.8 ps
   * - utilization (floorplan)
     - pass, 52.48% and 52.41%, channels 6.0 um
   * - SLVT
     - pass, 6.53% and 8.72% of cells
   * - hold report
     - pass. Hold buffers 5.73% and 5.58% of cell area. TT hold +16.1 / +14.9 ps (func / shift) in the partition and +13.5 / +15.6 ps flat at the top
   * - IR over both levels
     - pass, VDD 0.354% + 1.887% = 2.241%, VSS 0.299% + 1.990% = 2.289%
   * - power breakdown
     - pass, 18.147 mW in the partition; 76.56 mW of the top's own cells and SRAMs

Thinnest margins
----------------

- ``scan_en`` into the partitions' clock gates in shift: +11.5 ps at SS in sign-off and +13.1 ps in flat timing, with 500 ps outside. The net is a buffer chain that no repair times (above).
- Hold from the partitions into the top's bank write-data stages at FF: +5.0 ps in sign-off and +4.3 ps flat.
- The partition's clock-pin slew at TT: 56.2 ps against 60 ps.
- Setup at SS in the partition: +6.2 ps.
- The top's flops at up to 341.6 ps against the 350 ps insertion limit.

What the release does not contain
---------------------------------

The top's registers are not gated, and no SRAM clock is gated. The SRAMs have only a typical timing view, so every top-level timing, power and IR figure that rests on their arcs is an estimate. The locked bench holds ``scan_en`` low, so the gates' test enables are exercised by the scan-shift simulation only. ``runs/signoff.csv`` still holds the figures of P20 and T16, which ``record`` accepted for this run.
