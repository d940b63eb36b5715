Release 1.0
===========

Release 1.0 is the design of commit 7525259, with the documents and run records committed after it. The commits from 7525259 to 1254ddb change documents and run records only. It was signed off by the clean ``make signoff`` of that commit (runs P14 and T11, ``runs/signoff_run_3.rst``). A second clean ``make signoff``, of commit 1254ddb, whose build inputs are those of 7525259, repeated the run with the lock check included (see Release check below).

The first candidate, commit faf9312, failed sign-off at both levels and was not released. Its record is ``runs/release_candidate_faf9312.rst``.

The signing run
---------------

``make signoff`` ran on a clean checkout of 7525259 with an empty ``build/`` folder, from 07:55:40 to 11:10:18 on 2026-12-26 (``real 194m37.962s``), at 8 flow threads and ``-j 8`` for sign-off. It built both levels to GDS with their ECO stages, ran the whole ``signoff run`` of each level, built the hand-off views and ran the own scripts. It exited 0. ``signoff/pending`` was empty, so nothing was excused.

The verdicts and the summary, as the run printed them:

.. code-block:: text

   SIGNOFF PASS txe_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS txe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   txe_port: pass
   txe_top: pass
   views: pass
   own-signoff: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - txe_port (P14)
     - txe_top (T11)
   * - Setup at SS
     - +9.9 ps
     - +22.9 ps
   * - Hold, worst corner (FF)
     - +5.6 ps
     - +4.3 ps
   * - Power
     - 25.52 mW
     - 204.79 mW
   * - Cells placed, with clock and hold buffers
     - 40,348
     - 18,460
   * - Cell area
     - 5,873.3 um2
     - 2,923.9 um2
   * - Wire length
     - 368,878 um
     - 203,657 um

``lock`` read not applicable at both levels, because the run's checkout had no locked copy beside it. The release check below ran it.

Own scripts
-----------

Every script also caught its spoiled input (``test ...: caught`` in the log).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - pass, 3 chains in the partition and 16 at the top, 2,652 shift cycles, 0 mismatches
   * - four-state simulation
     - pass at both levels, register read acknowledged with data 00000003
   * - flat timing
     - pass in func and shift at SS, TT and FF. Worst setup +11.7 ps (func, SS, core_clk), worst hold +5.1 ps (FF, core_clk, both modes)
   * - clock tree, func
     - pass. core_clk insertion 341.2 ps at the top, 233.5 ps in the partition, 342.8 ps from the root to a partition flop. Skew 18.5 ps within a partition, 66.4 ps across levels
   * - clock tree, shift
     - pass. core_clk insertion 341.2 ps at the top, 243.6 ps in the partition, 352.7 ps from the root to a partition flop. Skew 39.6 ps within a partition, 76.3 ps across levels
   * - utilization (floorplan)
     - pass, 56.90% and 52.41% (routed 63.72% and 53.32%), channels 6.0 um
   * - SLVT
     - pass, 6.58% and 7.13% of cells
   * - hold report
     - pass. Hold buffers 3.14% and 4.58% of cell area. TT hold +14.9 ps in the partition and +14.7 ps flat at the top, in both modes
   * - IR over both levels
     - pass, VDD 0.467% + 1.778% = 2.245%, VSS 0.322% + 2.034% = 2.356%

The clock tree script measured no clock-path slew, because no SDC sets a clock-path transition limit (``clock_slew: no SDC sets set_max_transition -clock_path`` in the log).

Thinnest margins
----------------

Two margins are small, and both come from the delay cell ahead of the top's register tree root (Design review, row C-1, and ``runs/top_tree_delay.rst``). The cell moves the top's flops about 20 ps later, which brought shift skew across the levels from 111.0 ps (T9) down to 76.3 ps. The cost is the top's clock insertion, 341.2 ps against the 350 ps limit, and hold on partition-to-top paths at FF, +4.3 ps.

What the release does not contain
---------------------------------

The release has no clock gating. Every flop is clocked on every edge (Design specification, section Clock gating).

The SRAMs have only a typical timing view. Every top-level timing, power and IR figure that rests on their arcs is therefore an estimate.

Release check
-------------

``make signoff`` ran again on a clean checkout of commit 1254ddb, with the locked files beside the checkout. The build inputs of 1254ddb are those of 7525259. The run went from 11:32 to 15:26 on 2026-12-26 at 8 flow threads and repeated P14 and T11 figure for figure. Its ``lock`` line, verdicts and summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s        (both levels)
   SIGNOFF PASS txe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   txe_port: pass
   txe_top: pass
   views: pass
   own-signoff: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - txe_port
     - txe_top
   * - Setup at SS
     - +9.9 ps
     - +22.9 ps
   * - Hold, worst corner (FF)
     - +5.6 ps
     - +4.3 ps
   * - Power
     - 25.52 mW
     - 204.79 mW
   * - Hold buffers
     - 3.14%
     - 4.58%
   * - TT hold
     - +14.9 ps
     - +14.7 ps (flat)

Flat timing read +11.7 ps of core_clk setup at SS, and the IR drop over both levels was 2.245% on VDD and 2.356% on VSS. The clock tree figures were the same as above: insertion 341.2 / 233.5 / 342.8 ps in func and 341.2 / 243.6 / 352.7 ps in shift, skew 18.5 / 66.4 ps in func and 39.6 / 76.3 ps in shift.

The verdicts count one check more than P14 and T11 at each level, because ``lock`` ran and passed. In P14 and T11 it read not applicable, since that run's checkout had no locked copy beside it.

From this release on, every release run starts from a clean clone that sits beside the project checkout, so that ``lock`` runs. Its record says whether ``lock`` ran.

Sign-off record
---------------

``runs/signoff.csv`` still held the figures of P9 and T7. It was renewed from the signed-off run's build, which was still at hand, with ``signoff run --record`` of each level on the checkout of 7525259 (``-j 4``, the partition from 15:36 to 15:59 and the top from 15:36 to 16:29 on 2026-12-26). These runs wrote their reports to a folder of their own and left the build's sign-off reports as they were. Every check that ran passed again:

.. code-block:: text

   SIGNOFF PASS txe_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` reads not applicable in such a run, because it writes the figures and compares none. ``lock`` is not applicable for the same reason as in P14 and T11.

.. list-table::
   :header-rows: 1

   * - Figure
     - P9 / T7 (before)
     - P14 / T11 (now)
   * - Setup slack at SS, txe_port / txe_top
     - -7.1 / +14.2 ps
     - +9.9 / +22.9 ps
   * - Hold slack, txe_port / txe_top
     - +5.5 / -2.0 ps
     - +5.6 / +4.3 ps
   * - Power, txe_port / txe_top
     - 25.65 / 205.35 mW
     - 25.52 / 204.79 mW
   * - Cell area, txe_port / txe_top
     - 5,855.1 / 2,896.7 um2
     - 5,873.3 / 2,923.9 um2
   * - Wire length, txe_port / txe_top
     - 374,354 / 199,980 um
     - 368,878 / 203,657 um
   * - Synthesized cells, txe_port
     - 36,820
     - 36,837

The other figures of both levels (bench rates, latency, die and core area, endpoints and exceptions) were unchanged.
